# ============================================================
# cts.tcl    Clock trees, SRAM clock taps and timing repair
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl
load_stage place

read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/cts
file mkdir $report_dir

# ------------------------------------------------------------
# Clock network queries
# ------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Nets of a clock from its port through the tree's buffers. With gates,
# the nets behind clock gates are taken in as well.
proc clock_nets {port {gates 0}} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {$gates && [string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean late arrival over every step-th register of a clock, macros and
# clock gates left out
proc register_arrival {clock scene {step 1}} {
    set pins [lsort [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "name == CLK"]]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [clock_arrival [lindex $pins $index] $scene]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}

# ------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------

# Placement buffers every port but an output that case analysis holds
# constant, as the scan_en gate ahead of each scan_out is in functional
# mode. Such outputs get their buffer here, so that no port meets logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx3_ASAP7_75t_L \
        -buffer_name output_buffer -net_name output_buffer
    incr port_buffers
}
puts "cts: $port_buffers output ports buffered"

# ------------------------------------------------------------
# Clock wires and cells
# ------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the tree routes on
# M4 to M7. M5 is the slowest of those layers.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer   BUFx24_ASAP7_75t_L

# ------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, apart
# from the registers that capture their read data. Their clock pins are
# taken off clk_core here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "clk_core"} {
            error "cts: [$inst getName] is not clocked straight from clk_core"
        }
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_core"

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# clk_core runs one trunk from its pin at the southwest corner to the
# middle of its sinks, then balanced branches. Non-default rules follow
# below, once the SRAM taps and the clk_cfg delay are in. A bound on the
# tree's skew, where the router takes one, comes with its options.
clock_tree_synthesis \
    -buf_list   $clock_buffers \
    -root_buf   $root_buffer \
    -apply_ndr  none \
    {*}[tool_args CTS_ARGS]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_cts -out_file $report_dir/tree.rpt

# The trunk, from the port through single buffers to the first branch
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk    [open $report_dir/trunk.rpt w]
puts $trunk [format "%-28s %-22s %8s %8s %10s %6s" cell master x_um y_um centre_um loads]
set net [[$block findBTerm clk_core] getNet]
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set inst [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} break
    lassign [$inst getLocation] x y
    set next [[$inst findITerm Y] getNet]
    puts $trunk [format "%-28s %-22s %8.1f %8.1f %10.1f %6d" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}] [expr {[llength [$next getITerms]] - 1}]]
    set net $next
}
close $trunk

# ------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------

# Each SRAM clock pin gets a tap buffer of its own at the mouth of its pin
# channel, fed from the ungated clk_core net nearest to it whose arrival
# comes closest to the registers' mean at ss. A late tap costs the read
# cycle twice what an early one costs write setup, so lateness weighs
# double. An SRAM clock pin loads 25 fF, and taps that leave it a slew
# over the leaves' own at ss are passed over.
set tap_radius 40.0
set tap_cells  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_slew   40.0
set tap_target [register_arrival clk_core ss 20]
puts [format "cts: SRAM clock target %.1f ps at ss" $tap_target]

set middle_y $centre_y
set tree     [clock_nets clk_core]
set taps     [open $report_dir/sram_taps.rpt w]
puts $taps [format "%-18s %-32s %-30s %-20s %8s %8s %8s" tap sram net cell ss_ps slew_ps um]

set tap_index 0
foreach pin $sram_clock_pins {
    lassign [iterm_centre $pin] x y
    set sram_pin [pin_name $pin]
    set tap_y [expr {$y < $middle_y ? $y + 3 * $dbu : $y - 3 * $dbu}]

    set candidates {}
    foreach net $tree {
        set nearest 1e12
        foreach iterm [$net getITerms] {
            lassign [iterm_centre $iterm] pin_x pin_y
            set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $tap_y))}]
        }
        set nearest [expr {$nearest / double($dbu)}]
        if {$nearest <= $tap_radius} {
            lappend candidates [list $nearest $net]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 7]
    if {![llength $candidates]} {
        error "cts: no clk_core net within $tap_radius um of $sram_pin"
    }

    set name   sram_clock_tap_$tap_index
    set tap    [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_cells 0]] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$tap findITerm Y] connect $output
    $pin connect $output
    $tap setLocation $x $tap_y
    $tap setPlacementStatus PLACED

    set best {}
    set best_cost 1e12
    foreach candidate $candidates {
        lassign $candidate distance net
        foreach cell $tap_cells {
            $tap swapMaster [[ord::get_db] findMaster $cell]
            [$tap findITerm A] connect $net
            estimate_parasitics -placement
            set arrival [clock_arrival $sram_pin ss]
            set slew    [get_property [get_pins $sram_pin] slew_max]
            set error [expr {$arrival - $tap_target}]
            set cost  [expr {$error > 0 ? 2 * $error : -$error}]
            if {$slew > $tap_slew} {
                set cost [expr {$cost + 1000}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $cell $arrival $distance $slew]
            }
            [$tap findITerm A] disconnect
        }
    }
    lassign $best net cell arrival distance slew
    $tap swapMaster [[ord::get_db] findMaster $cell]
    [$tap findITerm A] connect $net
    puts $taps [format "%-18s %-32s %-30s %-20s %8.1f %8.1f %8.1f" $name [[$pin getInst] getName] [$net getName] $cell $arrival $slew $distance]
    incr tap_index
}
close $taps
estimate_parasitics -placement

# ------------------------------------------------------------
# clk_cfg to clk_core's insertion delay
# ------------------------------------------------------------

# Paths between clk_core and clk_cfg are timed both ways, so clk_cfg's
# short western tree is delayed at its root by a chain of buffers laid
# along the way to its first branch, which keeps some wire in each stage
# as clk_core's trunk has. Stages are added while the chain stays within
# half a stage of clk_core's mean arrival at ss.
set pad_cell  BUFx4_ASAP7_75t_L
set pad_limit 16

set root ""
foreach iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
    }
}
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set branch_x 0
set branch_y 0
set loads 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr branch_x $load_x
    incr branch_y $load_y
    incr loads
}
set branch_x [expr {$branch_x / $loads}]
set branch_y [expr {$branch_y / $loads}]

set core_ss [register_arrival clk_core ss 20]
set core_ff [register_arrival clk_core ff 20]
set pads 0
set pad_log [open $report_dir/clk_cfg_delay.rpt w]
puts $pad_log [format "%6s %10s %10s %10s %10s" stages cfg_ss core_ss cfg_ff core_ff]
while 1 {
    set cfg_ss [register_arrival clk_cfg ss]
    set cfg_ff [register_arrival clk_cfg ff]
    puts $pad_log [format "%6d %10.1f %10.1f %10.1f %10.1f" $pads $cfg_ss $core_ss $cfg_ff $core_ff]
    if {$pads > 0 && $cfg_ss + $last_stage / 2 >= $core_ss} break
    if {$pads >= $pad_limit} {
        puts "cts: warning, clk_cfg is still [format %.1f [expr {$core_ss - $cfg_ss}]] ps short after $pads stages"
        break
    }
    set share [expr {max(0.1, 1.0 - ($pads + 1) / double($pad_limit))}]
    set pad_x [expr {round(($root_x + $share * ($branch_x - $root_x)) / double($dbu))}]
    set pad_y [expr {round(($root_y + $share * ($branch_y - $root_y)) / double($dbu))}]
    insert_buffer -net [$root_net getName] -buffer_cell $pad_cell \
        -buffer_name clk_cfg_delay -net_name clk_cfg_delay -location [list $pad_x $pad_y]
    estimate_parasitics -placement
    set last_stage [expr {[register_arrival clk_cfg ss] - $cfg_ss}]
    incr pads
}
close $pad_log
puts "cts: clk_cfg delayed by $pads stages of $pad_cell"

# ------------------------------------------------------------
# Non-default rules on trunks and branches
# ------------------------------------------------------------

# Double spacing on every clock net that feeds further clock cells. Nets
# at register and SRAM clock pins keep the default rule. The width stays
# at the minimum because the width tables of M2 to M7 allow no double
# width (M4 goes from 0.024 to 0.120 um). The router writes a double-width
# rule as taper without its spacing, and the next legal width left 40
# violations where the tree joins the registers.
create_ndr -name clock_double_spacing -spacing *2

set ruled 0
foreach port {clk_core clk_cfg clk_pix} {
    foreach net [clock_nets $port 1] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_double_spacing -net [$net getName]
            incr ruled
        }
    }
}
puts "cts: $ruled trunk and branch nets at double spacing"

# ------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------

# Off unless SCAN_REORDER is set, so that the releases stitched at
# placement alone rebuild unchanged
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
    source [file dirname [info script]]/scan_reorder.tcl
}

# ------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------

# scan_en is held by case analysis, and repair passes over such a net, so
# it is released for the repair and its buffer tree kept to the limits.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement

foreach scene {ss ff} {
    report_clock_latency -scenes $scene -digits 1 > $report_dir/latency_tree_$scene.rpt
}

# ------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------

# The constraints place the port delays at the registers' mean clock
# arrival once the tree stands. From here on shift mode is timed too.
set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) {estimate_parasitics -placement}

# The tree alone, kept to restart timing repair from
write_db $report_dir/$design.tree.odb

puts "after the tree:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------
# Setup repair at ss and ff
# ------------------------------------------------------------

repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + 5}]

# ------------------------------------------------------------
# Hold on the SRAM input trunks
# ------------------------------------------------------------

# Address, write data and controls reach the five SRAMs of a bank from one
# driver. Hold at their pins is fixed by delay cells ahead of that trunk's
# driver, one chain per net, not one at each pin, so the trunk keeps a
# strong driver of its own. Where the driver is logic or serves other
# loads too, a buffer is put in for the SRAM pins first. The delay cell
# is barred from repair with the other fractional drives and freed here.
# The trunks keep 5 ps more than the release's hold margin (flow/config.mk).
set hold_cell    HB2xp67_ASAP7_75t_L
set trunk_driver BUFx8_ASAP7_75t_L
set hold_margin  [expr {$::env(HOLD_MARGIN) + 5.0}]
set hold_limit   6
unset_dont_use $hold_cell

proc worst_hold {pins} {
    set worst 1e12
    foreach pin $pins {
        set worst [expr {min($worst, [get_property [get_pins [pin_name $pin]] slack_min])}]
    }
    return $worst
}

set trunks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend trunks [$net getName] $iterm
    }
}

set trunk_cells 0
set trunk_drivers 0
set trunks_fixed 0
dict for {net_name pins} $trunks {
    if {[worst_hold $pins] >= $hold_margin} continue
    incr trunks_fixed
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq ""} continue

    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || $loads != [llength $pins]} {
        set driver_inst [insert_buffer -buffer_cell $trunk_driver -load_pins [lmap pin $pins {pin_name $pin}] \
            -buffer_name hold_trunk_driver -net_name hold_trunk]
        incr trunk_drivers
    } else {
        set driver_inst [$driver getInst]
    }

    for {set round 0} {$round < $hold_limit && [worst_hold $pins] < $hold_margin} {incr round} {
        insert_buffer -buffer_cell $hold_cell -load_pins [list [$driver_inst getName]/A] \
            -buffer_name hold_trunk -net_name hold_trunk
        incr trunk_cells
    }
}
set_dont_use $hold_cell
puts "cts: $trunk_cells delay cells on $trunks_fixed SRAM input trunks, $trunk_drivers of them with a driver of their own"
estimate_parasitics -placement

# ------------------------------------------------------------
# Hold repair in both modes
# ------------------------------------------------------------

# The repair names its cells hold<N>, which the hold-buffer check counts.
# scan_en keeps its case in functional mode, where releasing it would
# change the clock gates' arcs and hide functional misses. Shift mode
# times it as a test input. The margins are the release's (flow/config.mk).
repair_hold -hold_margin $::env(HOLD_MARGIN) {*}[tool_args HOLD_ARGS] {*}[hold_guard]

detailed_placement
check_placement
global_connect

save_stage cts

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
    report_clock_latency -scenes $scene -digits 1 > $report_dir/latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 > $report_dir/skew_$scene.rpt
}
foreach scene {ss ff shift_ss shift_ff} {
    report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
}
