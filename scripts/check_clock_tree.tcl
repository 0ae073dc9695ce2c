# ============================================================
# check_clock_tree.tcl    Insertion delay, skew and offsets per corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tag      [string toupper $corner]

# Limits in ps, each of which a test may tighten from the environment
proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set insertion_limit [limit INSERTION_LIMIT_PS 350.0]
set skew_limit      [limit SKEW_LIMIT_PS 80.0]
set match_limit     [limit MATCH_LIMIT_PS 30.0]
set offset_limit    [limit OFFSET_LIMIT_PS 150.0]
set offset_band     [limit OFFSET_BAND_PS 10.0]

# ------------------------------------------------------------
# Layout, one corner and parasitics
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)

# The port budgets count from the registers' mean clock arrival, so the
# parasitics come before the constraints.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    # Clock wires as the flow estimates them before routing
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures 0
set lines {}

proc report_item {passed item detail} {
    global failures lines corner mode
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    set line [format "%-4s  %-24s %s %s: %s" $word $item $mode $corner $detail]
    puts $line
    lappend lines $line
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# ------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------

# A clock-path slew limit in the constraints binds every pin of the trees:
# buffers, clock gates and the clock pins of registers and SRAMs.
set slew_limit ""
set sdc_file [open $::env(SDC)]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]
        && [regexp {\s([0-9]+(\.[0-9]+)?)(\s|$)} $line -> value]} {
        set slew_limit $value
    }
}
close $sdc_file

set clock_pins [get_pins -hierarchical -filter "is_clock" *]
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
    }
}
if {$slew_limit eq ""} {
    lappend lines [format "info  clock_slew               %s %s: no clock-path limit in %s; largest %.1f ps at %s of %d clock pins" \
        $mode $corner $::env(SDC) $worst_slew $worst_slew_pin [llength $clock_pins]]
    puts [lindex $lines end]
} else {
    report_item [expr {$over == 0}] clock_slew [format "%d of %d clock pins over %.1f ps, largest %.1f ps at %s" \
        $over [llength $clock_pins] $slew_limit $worst_slew $worst_slew_pin]
}

# ------------------------------------------------------------
# Insertion delay and skew per domain
# ------------------------------------------------------------

# Every register clock pin and every SRAM clock pin is a sink. Arrivals are
# the late ones at the rising edge, so the skew is the spread of one
# derate and on-chip variation stays with the timing checks.
set source_file [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "flow/skew_schedule.tcl"}]
source $source_file

set table {}
if {$mode eq "func"} {
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins [get_pins [$inst getName]/clk]
        }
    }

    foreach clock {clk_core clk_cfg clk_pix} {
        set sinks {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"] {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend sinks [list [get_full_name $pin] $time register]
            }
        }
        foreach pin $sram_pins {
            if {[get_name [get_property $pin clocks]] eq $clock} {
                set time [arrival $pin]
                if {$time ne ""} {
                    lappend sinks [list [get_full_name $pin] $time sram]
                }
            }
        }
        if {![llength $sinks]} {
            report_item 0 insertion_$clock "no clocked sink found"
            continue
        }

        set scheduled {}
        foreach entry $skew_schedule {
            if {[dict get $entry clock] eq $clock} {
                lappend scheduled [dict get $entry sinks]
            }
        }

        set sorted    [lsort -real -index 1 $sinks]
        set earliest  [lindex $sorted 0]
        set latest    [lindex $sorted end]
        set sum 0.0
        set registers 0
        set srams 0
        set register_sum 0.0
        foreach sink $sinks {
            lassign $sink name time kind
            set sum [expr {$sum + $time}]
            if {$kind eq "sram"} {
                incr srams
            } else {
                incr registers
                set register_sum [expr {$register_sum + $time}]
            }
        }
        set mean [expr {$sum / [llength $sinks]}]
        set register_mean [expr {$register_sum / max(1, $registers)}]

        # Sinks under a scheduled offset leave the domain's skew.
        set free {}
        foreach sink $sorted {
            set moved 0
            foreach pattern $scheduled {
                if {[string match $pattern [lindex $sink 0]]} {
                    set moved 1
                }
            }
            if {!$moved} {
                lappend free $sink
            }
        }
        set skew [expr {[lindex $free end 1] - [lindex $free 0 1]}]

        dict set table $clock [list [llength $sinks] $registers $srams \
            [lindex $earliest 1] $mean [lindex $latest 1] $skew $register_mean [lindex $earliest 0] [lindex $latest 0]]

        report_item [expr {[lindex $latest 1] <= $insertion_limit}] insertion_$clock \
            [format "%.1f ps at %s, limit %.1f ps" [lindex $latest 1] [lindex $latest 0] $insertion_limit]
        report_item [expr {$skew <= $skew_limit}] skew_$clock \
            [format "%.1f ps from %s to %s, limit %.1f ps" $skew [lindex $free 0 0] [lindex $free end 0] $skew_limit]
    }

    # clk_cfg is timed against clk_core both ways, so their registers'
    # mean arrivals must match.
    if {[dict exists $table clk_core] && [dict exists $table clk_cfg]} {
        set core_mean [lindex [dict get $table clk_core] 7]
        set cfg_mean  [lindex [dict get $table clk_cfg] 7]
        set gap [expr {$cfg_mean - $core_mean}]
        report_item [expr {abs($gap) <= $match_limit}] match_clk_cfg \
            [format "clk_cfg %.1f ps against clk_core %.1f ps, %+.1f ps, limit %.1f ps" $cfg_mean $core_mean $gap $match_limit]
    }
}

# ------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------

# Each offset is measured as its sinks' mean arrival against the domain's
# mean. Its gain is the setup slack that the offset adds to its path: a
# capture moved late gains the offset, a launch moved early gains its size.
set schedule_lines {}
if {$mode eq "func"} {
    if {![llength $skew_schedule]} {
        lappend schedule_lines "No offset is scheduled."
    }
    foreach entry $skew_schedule {
        set clock   [dict get $entry clock]
        set pattern [dict get $entry sinks]
        set planned [dict get $entry offset]
        set pins [get_pins -quiet $pattern]
        if {![llength $pins] || ![dict exists $table $clock]} {
            report_item 0 offset_$pattern "no sink matches $pattern on $clock"
            continue
        }
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [arrival $pin]}]
        }
        set offset [expr {$sum / [llength $pins] - [lindex [dict get $table $clock] 4]}]
        set path [find_timing_paths -from [dict get $entry from] -to [dict get $entry to] -path_delay max]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        set capture [expr {[llength [get_pins -quiet [dict get $entry to]]] && [string match $pattern [dict get $entry to]]}]
        set gain [expr {$capture ? $offset : -$offset}]
        lappend schedule_lines [format "%-40s %+8.1f ps planned %+8.1f ps, path %s to %s slack %s ps, gain %+.1f ps: %s" \
            $pattern $offset $planned [dict get $entry from] [dict get $entry to] $slack $gain [dict get $entry reason]]
        report_item [expr {abs($offset - $planned) <= $offset_band && abs($offset) <= $offset_limit}] offset_$pattern \
            [format "%+.1f ps against %+.1f ps planned, limit %.1f ps" $offset $planned $offset_limit]
    }

    # The read cycle of each SRAM, which an earlier tap would serve
    set read_lines {}
    foreach pin $sram_pins {
        set path [find_timing_paths -from $pin -path_delay max]
        if {[llength $path]} {
            lappend read_lines [format "%-40s %8.1f ps to %s" [get_full_name $pin] \
                [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
        }
    }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set report [open $::env(REPORT) a]
puts $report "Clock trees, $mode mode, $corner corner, parasitics $parasitics"
puts $report ""
if {$mode eq "func"} {
    puts $report [format "%-9s %6s %9s %5s %9s %9s %9s %9s %13s" \
        clock sinks registers srams min_ps mean_ps max_ps skew_ps register_mean]
    dict for {clock row} $table {
        lassign $row count registers srams earliest mean latest skew register_mean
        puts $report [format "%-9s %6d %9d %5d %9.1f %9.1f %9.1f %9.1f %13.1f" \
            $clock $count $registers $srams $earliest $mean $latest $skew $register_mean]
    }
    puts $report ""
    puts $report "Skew schedule"
    foreach line $schedule_lines {
        puts $report "  $line"
    }
    puts $report ""
    puts $report "Read cycle, setup slack from each SRAM clock pin"
    foreach line $read_lines {
        puts $report "  $line"
    }
    puts $report ""
}
foreach line $lines {
    puts $report $line
}
puts $report ""
close $report

if {$failures} {
    exit 1
}
