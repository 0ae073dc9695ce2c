# ============================================================
# 01_range_mask.tcl    Range forced to 0 for saturated pixels
# ============================================================

# Each lane's confidence unit registers {range, place} in stage1_meta as it
# registers the saturation flag in stage1_sat. Place is 14 bits wide, so
# range bit k sits in stage1_meta[14 + k]. Every range register gets an
# AND2 in front of its D pin, whose other input is the complement of the
# flag's D net. One buffer per lane drives the 16 gates.
set block  [ord::get_db_block]
set db     [ord::get_db]
set and2   [$db findMaster AND2x2_ASAP7_75t_L]
set buffer BUFx4_ASAP7_75t_L
set place_bits 14

# Register names keep the escapes of the netlist before their brackets,
# so they are matched without them.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc register {pattern} {
    set found [dict filter $::instances key $pattern]
    if {[dict size $found] != 1} {
        error "range mask: [dict size $found] registers match $pattern"
    }
    return [lindex [dict values $found] 0]
}

proc data_net {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        error "range mask: [$inst getName] has no net on D"
    }
    return $net
}

# The driver of a net and the input pin of a single-input driver
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "range mask: [$net getName] has no driver"
}

foreach lane {0 1} {
    # Complement of the saturation flag
    set flag [register "u_confidence$lane.stage1_sat*"]
    set flag_net [data_net $flag]
    set flag_driver [driver $flag_net]
    if {![string match INV* [[$flag_driver getMaster] getName]]} {
        error "range mask: [$flag_driver getName] driving the flag of lane $lane is not an inverter"
    }
    set keep_net [[$flag_driver findITerm A] getNet]
    puts "range mask: lane $lane flag [$flag getName], keep net [$keep_net getName]"

    # Mask gates beside their registers
    set gate_pins {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set meta [expr {$place_bits + $bit}]
        set flop [register "u_confidence$lane.stage1_meta\\\[$meta\\\]*"]
        set range_net [data_net $flop]

        set gate [odb::dbInst_create $block $and2 range_mask${lane}_$bit]
        set kept_net [odb::dbNet_create $block range_kept${lane}_$bit]
        $kept_net setSigType SIGNAL

        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $kept_net
        [$gate findITerm A] connect $range_net
        [$gate findITerm B] connect $keep_net
        [$gate findITerm Y] connect $kept_net

        $gate setLocation {*}[$flop getLocation]
        $gate setPlacementStatus PLACED
        lappend gate_pins range_mask${lane}_$bit/B
    }

    # One buffer for the 16 gates, at the middle of their registers
    set xs [lmap name $gate_pins {lindex [[$block findInst [lindex [split $name /] 0]] getLocation] 0}]
    set ys [lmap name $gate_pins {lindex [[$block findInst [lindex [split $name /] 0]] getLocation] 1}]
    set dbu [$block getDefUnits]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer -load_pins $gate_pins -location [list $x $y] \
        -buffer_name range_keep$lane -net_name range_keep$lane
}
