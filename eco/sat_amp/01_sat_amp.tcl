# ============================================================
# 01_sat_amp.tcl    Saturated amplitude and ID on 1.3 spares
# ============================================================

# Sourced by the change stage on the 1.3 final database. Every pin is
# found by query from a register's name, and every new gate is a named
# spare whose inputs leave their tie nets. No cell is added, moved or
# resized.

set block [ord::get_db_block]

# ------------------------------------------------------------
# Queries
# ------------------------------------------------------------

proc only_one {what objects} {
    if {[llength $objects] != 1} {
        error "sat_amp: $what matched [llength $objects] objects, not one"
    }
    lindex $objects 0
}

# Instance names keep the netlist's escapes (u_csr.s_axil_rdata\[0\]$_...),
# so queries are regular expressions.
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sat_amp: [$inst getName]/$pin is missing or unconnected"
    }
    $iterm getNet
}

proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    only_one "the driver of [$net getName]" $drivers
}

proc input_nets {inst} {
    lsort -unique [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
}

proc load_pins {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Nets of a register's combinational fan-in, up to other registers
proc fanin_nets {net} {
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set drivers [lmap iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        foreach inst $drivers {
            if {[[$inst getMaster] isSequential]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    dict keys $seen
}

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

# Spare gates and their tie nets are dont_touch since 1.3: the mark is
# lifted for the edit and set again afterwards.
proc take_spare {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "sat_amp: no spare $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "sat_amp: $name is [[$inst getMaster] getName], not $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "sat_amp: spare $name is in use already (output on [$net getName])"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_* [$net getName]])} {
            error "sat_amp: spare $name has [[$iterm getMTerm] getName] off its tie"
        }
    }
    $inst setDoNotTouch 0
    return $inst
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } elseif {$old ne "NULL"} {
        $iterm disconnect
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "sat_amp: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc spare_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "sat_amp: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Distance in microns from a spare to each cell it joins, for the table
# of the change
proc report_reach {spare insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach inst $insts {
        set other [$inst getBBox]
        set distance [expr {hypot(($x - ([$other xMin] + [$other xMax]) / 2.0),
                                  ($y - ([$other yMin] + [$other yMax]) / 2.0)) / $dbu}]
        puts [format "sat_amp: %-20s to %-40s %6.1f um" [$spare getName] [$inst getName] $distance]
    }
}

# ------------------------------------------------------------
# Saturated amplitude, one confidence unit a call
# ------------------------------------------------------------

# The overflow term of the amplitude clamp is the one net that reaches
# the gate in front of every out_amp D input. The new term is
# overflow | stage1_sat = NAND(!overflow, stage1_sat's QN), so the spare
# inverter and NAND2 take over all loads of the old term.
proc mark_saturated_amplitude {unit inverter nand} {
    set registers [insts_matching [format {^%s\.out_amp\\\[[0-9]+\\\]} $unit]]
    if {[llength $registers] != 8} {
        error "sat_amp: ${unit}.out_amp matched [llength $registers] registers, not 8"
    }

    set gates {}
    set common {}
    foreach register $registers {
        set gate [driver_of [pin_net $register D]]
        lappend gates $gate
        set nets [input_nets $gate]
        set common [expr {[llength $gates] == 1 ? $nets : [lmap name $common {
            if {$name ni $nets} continue
            set name
        }]}]
    }
    set block [ord::get_db_block]
    set overflow [$block findNet [only_one "the overflow term of $unit" $common]]
    set loads [load_pins $overflow]
    foreach iterm $loads {
        if {[$iterm getInst] ni $gates} {
            error "sat_amp: [$overflow getName] also reaches [[$iterm getInst] getName]"
        }
    }

    set saturated [only_one "${unit}.stage1_sat" [insts_matching [format {^%s\.stage1_sat\$} $unit]]]
    set saturated_n [pin_net $saturated QN]
    set overflow_driver [driver_of $overflow]

    set inverter [take_spare $inverter INVx1_ASAP7_75t_L]
    set nand     [take_spare $nand NAND2x1_ASAP7_75t_L]
    set overflow_n [new_net ${unit}_sat_amp_overflow_n]
    set marked     [new_net ${unit}_sat_amp_overflow]

    reconnect [spare_pin $inverter A] $overflow
    reconnect [spare_pin $inverter Y] $overflow_n
    reconnect [spare_pin $nand A] $overflow_n
    reconnect [spare_pin $nand B] $saturated_n
    reconnect [spare_pin $nand Y] $marked
    foreach iterm $loads {
        reconnect $iterm $marked
    }
    $inverter setDoNotTouch 1
    $nand setDoNotTouch 1

    puts "sat_amp: $unit overflow [$overflow getName] ([llength $loads] pins) from [$overflow_driver getName],\
          saturation [$saturated_n getName]"
    report_reach $inverter [list $overflow_driver]
    report_reach $nand [concat [list $saturated] [lsort -unique $gates]]
}

mark_saturated_amplitude u_confidence0 spare_g31_inv_0 spare_g31_nand2_0
mark_saturated_amplitude u_confidence1 spare_g17_inv_0 spare_g17_nand2_0

# ------------------------------------------------------------
# ID 0x44504532
# ------------------------------------------------------------

# The ID select is the one net in the read-data fan-in of every bit that
# ID 0x44504531 sets and of no other bit. Bit 0 loses it: the pin where it
# enters bit 0's fan-in goes to a spare tie-low. Bit 1 gains it: the read
# value on A1 of the AO32 in front of its D input becomes
# !(NOR(read value, select)).
set old_id 0x44504531
set cones {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register [only_one "u_csr.s_axil_rdata\[$bit\]" [insts_matching [format {^u_csr\.s_axil_rdata\\\[%d\\\]} $bit]]]
    lappend cones [fanin_nets [pin_net $register D]]
}
set in_set {}
set in_clear [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    if {($old_id >> $bit) & 1} {
        set in_set [expr {[llength $in_set] == 0 ? [lindex $cones $bit] : [lmap name $in_set {
            if {$name ni [lindex $cones $bit]} continue
            set name
        }]}]
    } else {
        foreach name [lindex $cones $bit] {
            dict set in_clear $name 1
        }
    }
}
set id_select [$block findNet [only_one "the ID select" [lmap name $in_set {
    if {[dict exists $in_clear $name]} continue
    set name
}]]]
set id_driver [driver_of $id_select]

set bit0_pin [only_one "the ID select's pin in bit 0" [lmap iterm [load_pins $id_select] {
    set output [lindex [lmap pin [[$iterm getInst] getITerms] {
        if {![$pin isOutputSignal]} continue
        $pin getNet
    }] 0]
    if {$output eq "NULL" || [$output getName] ni [lindex $cones 0]} continue
    set iterm
}]]
set tie_low [[ord::get_db_block] findNet spare_g08_low]
if {$tie_low eq "NULL" || [[driver_of $tie_low] getName] ne "spare_g08_tielo"} {
    error "sat_amp: spare_g08_low is not the tie-low net of group 08"
}
reconnect $bit0_pin $tie_low

set rdata1 [only_one "u_csr.s_axil_rdata\[1\]" [insts_matching {^u_csr\.s_axil_rdata\\\[1\\\]}]]
set rdata1_gate [driver_of [pin_net $rdata1 D]]
if {[[$rdata1_gate getMaster] getName] ne "AO32x1_ASAP7_75t_L"
    || [pin_net $rdata1_gate A2] ne [pin_net $rdata1_gate A3]
    || [pin_net $rdata1_gate A1] eq [pin_net $rdata1_gate A2]} {
    error "sat_amp: [$rdata1_gate getName] is not the AO32 of read value and load enable"
}
set read_value [pin_net $rdata1_gate A1]
set read_driver [driver_of $read_value]

set nor      [take_spare spare_g08_nor2_0 NOR2x1_ASAP7_75t_L]
set inverter [take_spare spare_g08_inv_0 INVx1_ASAP7_75t_L]
set with_id_n [new_net u_csr_id_word1_n]
set with_id   [new_net u_csr_id_word1]

reconnect [spare_pin $nor A] $read_value
reconnect [spare_pin $nor B] $id_select
reconnect [spare_pin $nor Y] $with_id_n
reconnect [spare_pin $inverter A] $with_id_n
reconnect [spare_pin $inverter Y] $with_id
reconnect [$rdata1_gate findITerm A1] $with_id
$nor setDoNotTouch 1
$inverter setDoNotTouch 1

puts "sat_amp: ID select [$id_select getName] from [$id_driver getName];\
      bit 0 cut at [[$bit0_pin getInst] getName]/[[$bit0_pin getMTerm] getName];\
      bit 1 read value [$read_value getName] on [$rdata1_gate getName]/A1"
report_reach [$block findInst spare_g08_tielo] [list [$bit0_pin getInst]]
report_reach $nor [list $read_driver $id_driver]
report_reach $inverter [list $rdata1_gate]
