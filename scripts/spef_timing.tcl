# ============================================================
# spef_timing.tcl    Worst slack of a netlist on given parasitics
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]

proc knob {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
    puts "FAIL  spef_timing: $message"
    exit 1
}

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The flow's views (flow/setup.tcl): LVT and SLVT cells, the RVT buffers
# that model the chip's drivers, and the SRAM's typical view last.
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design swiftlet_dpe

# SPEF_READ=once reads one file for every corner in one command, as the
# flow's final stage does; SPEF_READ=corner reads it for each corner alone.
set spef_read [knob SPEF_READ corner]
if {$spef_read eq "once"} {
    read_spef $::env(SPEF)
} elseif {$spef_read eq "corner"} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    fail "SPEF_READ must be once or corner, not $spef_read"
}

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation summary"
}

# ------------------------------------------------------------
# Constraints and slack
# ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
puts $report "corner  check  slack_ps  endpoint"
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            fail "no $check path at $corner"
        }
        set path [lindex $paths 0]
        set line [format "%-6s  %-5s  %8.3f  %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        puts $report $line
        puts $line
    }
}
puts $report "unannotated drivers: $unannotated"
close $report
