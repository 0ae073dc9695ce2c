# ============================================================
# recover.tcl    SLVT to LVT swaps for leakage after routing
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
load_stage route

set start_time [clock seconds]
set flow_dir   [file dirname [info script]]
set route_dir  $build_dir/route
set report_dir $build_dir/recover
file mkdir $report_dir
foreach suffix {odb def v spef failed.odb} {
    file delete $report_dir/$design.$suffix
}

if {![file exists $route_dir/$design.spef]} {
    error "recover: $route_dir/$design.spef is missing"
}

set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) [list read_spef $route_dir/$design.spef]

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------

# The setup goal is sign-off's, in functional mode at SS. A kept swap leaves
# every path through its cell at least the guard above that goal, because
# the swaps along one path add up. The hold goal defaults to the release's
# HOLD_TARGET, the flow's reading that lands sign-off's hold goal.
proc limit_ps {name default} {
    set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![string is double -strict $value]} {
        error "recover: $name must be a number of ps, not '$value'"
    }
    return $value
}

set setup_goal  [limit_ps RECOVER_SETUP_GOAL 50]
set setup_guard [limit_ps RECOVER_SETUP_GUARD 15]
set hold_goal   [limit_ps RECOVER_HOLD_GOAL [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : ""}]]
set setup_limit [expr {$setup_goal + $setup_guard}]

if {[sta::unit_scale time] != 1e-12} {
    error "recover: the libraries' time unit is not 1 ps"
}

set scenes {ss ff shift_ss shift_ff}
set defined [lmap scene [get_scenes] {get_name $scene}]
foreach scene $scenes {
    if {$scene ni $defined} {
        error "recover: scene $scene is not defined (scenes: $defined)"
    }
}

# ------------------------------------------------------------
# Figures before and after
# ------------------------------------------------------------

proc scene_slacks {} {
    set slacks [dict create]
    foreach scene $::scenes {
        foreach {kind limit} {setup -max hold -min} {
            set slack [worst_slack $limit -scene $scene]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                error "recover: no $kind slack in scene $scene"
            }
            dict set slacks $scene $kind $slack
        }
    }
    return $slacks
}

# A weaker twin can also break a slew or capacitance limit of the kit
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# As scripts/slvt_share.tcl counts, from the stage's netlist. It exits 1
# above the design limit, which is for the SLVT check to judge, not this
# stage.
proc slvt_share {netlist} {
    set script [file normalize $::flow_dir/../scripts/slvt_share.tcl]
    if {[catch {exec tclsh $script $netlist} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
            error "recover: the SLVT count of $netlist failed: $output"
        }
    }
    if {![regexp -line {^SL\s+(\d+)$} $output -> slvt]
            || ![regexp -line {^total\s+(\d+)$} $output -> total]
            || ![regexp -line {^SLVT share ([0-9.]+)%} $output -> share]} {
        error "recover: no SLVT share in the count of $netlist"
    }
    list $slvt $total $share
}

# Leakage runs in a session of its own, since only the typical libraries
# may be read for it.
proc leakage_tt {layout} {
    set output [exec env LAYOUT=$layout [info nameofexecutable] -exit $::flow_dir/leakage_tt.tcl 2>@1]
    if {![regexp -line {^leakage: standard cells (\d+)\s+([0-9.]+) uW} $output -> cells microwatt]} {
        error "recover: no leakage figure for $layout"
    }
    list $cells $microwatt
}

set slacks_before  [scene_slacks]
set limits_before  [electrical_violations]
set slew_before    [sta::max_slew_check_slack]
set share_before   [slvt_share $route_dir/$design.v]
set leakage_before [leakage_tt $route_dir/$design.odb]

# ------------------------------------------------------------
# Cells on the clock network
# ------------------------------------------------------------

# A cell is on the clock network when a clock of either mode reaches one of
# its pins: tree buffers, clock gates and the registers. A
# register is left out because its clock pin load moves the arrival at
# every register on the same leaf.
set clock_cells [dict create]
foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins *] {
        if {[llength [get_property $pin clocks]]} {
            dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
set_mode func

foreach gate [get_cells -quiet -filter "is_clock_gate == true" *] {
    dict set clock_cells [get_full_name $gate] 1
}
if {![dict size $clock_cells]} {
    error "recover: the clock network query found no cell"
}

# ------------------------------------------------------------
# Candidates
# ------------------------------------------------------------

# A twin must have the footprint, pin shapes and routing obstructions of
# the SLVT cell, so that the routing stays valid as it is. Only the implant
# layers differ between the two.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
        lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $shapes
}

proc lvt_twin {name} {
    set twin [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
    set master [[ord::get_db] findMaster $name]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || $twin_master eq ""
            || ![llength [get_lib_cells -quiet */$twin]]
            || [master_shapes $master] ne [master_shapes $twin_master]} {
        return ""
    }
    return $twin
}

set dont_touch [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set dont_touch [$inst getName] 1
    }
}

set twins       [dict create]
set candidates  {}
set slvt_clock  0
set slvt_fixed  0
set slvt_single 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name]} {
        incr slvt_clock
        continue
    }
    if {[dict exists $dont_touch $name]} {
        incr slvt_fixed
        continue
    }
    if {![dict exists $twins $master]} {
        dict set twins $master [lvt_twin $master]
    }
    if {[dict get $twins $master] eq ""} {
        incr slvt_single
        continue
    }
    lappend candidates $inst
}

# ------------------------------------------------------------
# Swaps
# ------------------------------------------------------------

# A swap changes the delay of its cell and, through the input capacitance,
# that of the drivers of its input nets. Their pins carry every path through
# the cell and its input nets, and each of these paths must keep the limits.
# The timer also passes the worst slew at a cell output on, whichever input
# sets it, so a swap reaches paths that only share a cell with it. Every
# endpoint in the fanout of the input nets must therefore keep the limits
# too, or be no worse than before the swap. The slack of a pin is the worst
# of the four scenes, which is stricter than the rule for setup at FF and
# for hold at SS.
proc input_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc judged_pins {inst} {
    set pins [get_pins -of_objects $inst]
    foreach net [input_nets $inst] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers]} {
            lappend pins {*}$drivers
        } else {
            lappend pins {*}[get_pins -of_objects $net]
        }
    }
    return $pins
}

proc slack_of {pin kind} {
    set slack [get_property $pin $kind]
    expr {[string is double -strict $slack] ? $slack : 1e30}
}

proc worst_of {pins} {
    set setup 1e30
    set hold  1e30
    foreach pin $pins {
        set setup [expr {min($setup, [slack_of $pin slack_max])}]
        set hold  [expr {min($hold, [slack_of $pin slack_min])}]
    }
    list $setup $hold
}

proc endpoint_slacks {endpoints} {
    lmap pin $endpoints {list [slack_of $pin slack_max] [slack_of $pin slack_min]}
}

proc endpoints_kept {before after} {
    foreach old $before new $after {
        lassign $old setup hold
        lassign $new setup_after hold_after
        if {($setup_after < $::setup_limit && $setup_after < $setup)
                || ($hold_after < $::hold_goal && $hold_after < $hold)} {
            return 0
        }
    }
    return 1
}

# Most setup slack first, as read before the first swap
set order {}
foreach inst $candidates {
    lappend order [list $inst [lindex [worst_of [judged_pins $inst]] 0]]
}
set order [lsort -real -decreasing -index 1 $order]

set log [open $report_dir/swaps.rpt w]
puts $log [format "%-60s %-22s %9s %9s %9s %9s %9s  %s" \
    instance cell setup_ps after_ps hold_ps after_ps endpoints result]

set swapped       {}
set left          0
set tried         0
set kept          0
set undone_paths  0
set undone_fanout 0
set undone_limits 0
set violations    $limits_before
foreach entry $order {
    set inst   [lindex $entry 0]
    set name   [get_full_name $inst]
    set master [get_property $inst ref_name]
    set twin   [dict get $twins $master]
    set pins   [judged_pins $inst]
    lassign [worst_of $pins] setup hold

    # A cell whose paths are already under a limit stays as it is
    if {$setup < $setup_limit || $hold < $hold_goal} {
        incr left
        puts $log [format "%-60s %-22s %9.2f %9s %9.2f %9s %9s  left" $name $master $setup - $hold - -]
        continue
    }

    # Reading a slack brings the timing up to date after the last swap
    set nets      [input_nets $inst]
    set endpoints [expr {[llength $nets] ? [get_fanout -from $nets -endpoints_only -flat -trace_arcs all] : {}}]
    set before    [endpoint_slacks $endpoints]

    replace_cell $inst $twin
    incr tried
    lassign [worst_of $pins] setup_after hold_after
    if {$setup_after < $setup_limit || $hold_after < $hold_goal} {
        replace_cell $inst $master
        incr undone_paths
        set result undone
    } elseif {![endpoints_kept $before [endpoint_slacks $endpoints]]} {
        replace_cell $inst $master
        incr undone_fanout
        set result undone_fanout
    } elseif {[electrical_violations] > $violations} {
        replace_cell $inst $master
        incr undone_limits
        set result undone_limits
    } else {
        incr kept
        dict set swapped $name $twin
        set result kept
    }
    puts $log [format "%-60s %-22s %9.2f %9.2f %9.2f %9.2f %9d  %s" \
        $name $master $setup $setup_after $hold $hold_after [llength $endpoints] $result]
    if {$tried % 500 == 0} {
        puts "recover: $tried swaps tried, $kept kept"
    }
}
close $log

# ------------------------------------------------------------
# Stage views
# ------------------------------------------------------------

set slacks_after [scene_slacks]
set limits_after [electrical_violations]
set slew_after   [sta::max_slew_check_slack]

# A miss, or a step that fails once the views are written, leaves no
# database for the next stage.
proc fail_stage {message} {
    global report_dir design
    file rename -force $report_dir/$design.odb $report_dir/$design.failed.odb
    foreach suffix {def v spef} {
        file delete $report_dir/$design.$suffix
    }
    error $message
}

# The wiring is that of the route stage, so its extraction holds. Only the
# cell names (*D) of the swapped cells' pins are brought up to date.
proc copy_spef {from to swapped} {
    set input   [open $from]
    set output  [open $to w]
    set names   [dict create]
    set renamed [dict create]
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {[string match {\*I *} $line]
                    && [regexp {^(\*I (\S+):\S+ .*\*D )\S+$} $line -> head index]} {
                if {[dict exists $names $index]} {
                    lassign [dict get $names $index] name twin
                    set line "$head$twin"
                    dict set renamed $name 1
                }
            } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                set name [string map {\\ {}} $name]
                if {[dict exists $swapped $name]} {
                    dict set names *$index [list $name [dict get $swapped $name]]
                }
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {[dict size $renamed] != [dict size $swapped]} {
        error "recover: [dict size $renamed] of [dict size $swapped] swapped cells renamed in the SPEF"
    }
}

save_stage recover

if {[catch {
    copy_spef $route_dir/$design.spef $report_dir/$design.spef $swapped
    set share_after   [slvt_share $report_dir/$design.v]
    set leakage_after [leakage_tt $report_dir/$design.odb]
} message]} {
    fail_stage $message
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set misses {}
if {$limits_after > 0} {
    lappend misses "$limits_after slew or capacitance violations"
}
foreach scene $scenes {
    set setup [dict get $slacks_after $scene setup]
    set hold  [dict get $slacks_after $scene hold]
    set floor [expr {$scene eq "ss" ? $setup_goal : 0.0}]
    if {$setup < $floor} {
        lappend misses [format "setup %.2f ps in %s, under %.2f ps" $setup $scene $floor]
    }
    if {$hold < $hold_goal} {
        lappend misses [format "hold %.2f ps in %s, under %.2f ps" $hold $scene $hold_goal]
    }
}

set report [open $report_dir/recover.rpt w]
puts $report "Leakage recovery of $design"
puts $report ""
puts $report [format "%-44s %8.2f ps" "setup goal, functional mode at SS" $setup_goal]
puts $report [format "%-44s %8.2f ps" "setup slack that a kept swap leaves" $setup_limit]
puts $report [format "%-44s %8.2f ps" "hold goal, every scene" $hold_goal]
puts $report ""
puts $report [format "%-44s %8d" "cells on the clock network" [dict size $clock_cells]]
puts $report [format "%-44s %8d" "SLVT cells on the clock network" $slvt_clock]
puts $report [format "%-44s %8d" "SLVT cells fixed (dont_touch)" $slvt_fixed]
puts $report [format "%-44s %8d" "SLVT cells without an LVT twin" $slvt_single]
puts $report [format "%-44s %8d" "candidates" [llength $candidates]]
puts $report [format "%-44s %8d" "left, under a limit before the swap" $left]
puts $report [format "%-44s %8d" "swaps tried" $tried]
puts $report [format "%-44s %8d" "swaps kept" $kept]
puts $report [format "%-44s %8d" "undone, a path through the cell" $undone_paths]
puts $report [format "%-44s %8d" "undone, an endpoint in the fanout" $undone_fanout]
puts $report [format "%-44s %8d" "undone, a slew or capacitance limit" $undone_limits]
puts $report ""
puts $report [format "%-10s %12s %12s %12s %12s" scene "setup (ps)" after "hold (ps)" after]
foreach scene $scenes {
    puts $report [format "%-10s %12.2f %12.2f %12.2f %12.2f" $scene \
        [dict get $slacks_before $scene setup] [dict get $slacks_after $scene setup] \
        [dict get $slacks_before $scene hold] [dict get $slacks_after $scene hold]]
}
puts $report ""
puts $report [format "%-34s %12s %12s" "" before after]
puts $report [format "%-34s %12d %12d" "SLVT cells" [lindex $share_before 0] [lindex $share_after 0]]
puts $report [format "%-34s %12d %12d" "cells" [lindex $share_before 1] [lindex $share_after 1]]
puts $report [format "%-34s %11.2f%% %11.2f%%" "SLVT share" [lindex $share_before 2] [lindex $share_after 2]]
puts $report [format "%-34s %12.3f %12.3f" "standard-cell leakage at TT (uW)" \
    [lindex $leakage_before 1] [lindex $leakage_after 1]]
puts $report [format "%-34s %12d %12d" "slew and capacitance violations" $limits_before $limits_after]
puts $report [format "%-34s %12.2f %12.2f" "worst slew slack (ps)" $slew_before $slew_after]
puts $report ""
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
foreach miss $misses {
    puts $report "miss: $miss"
}
close $report

set file [open $report_dir/recover.rpt]
puts [read $file]
close $file

if {[llength $misses]} {
    fail_stage "recover: FAIL [join $misses {; }]"
}
