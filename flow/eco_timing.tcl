# ============================================================
# eco_timing.tcl    Setup and hold of one mode and corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set mode     $::env(MODE)
set corner   $::env(CORNER)
set tag      [string toupper $corner]
set report   $::env(REPORT)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# One corner, extracted parasitics
# ------------------------------------------------------------

# Only this corner's libraries are read, as in sign-off, so that no
# figure mixes two corners.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

read_db   $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

proc slack_ps {kind} {
    set slack [sta::worst_slack_cmd $kind]
    if {$slack eq "" || abs($slack) > 1e-6} {
        error "eco timing: no $kind slack in $::mode $::corner"
    }
    format %+.1f [expr {$slack * 1e12}]
}

proc tns_ps {kind} {
    format %.1f [expr {[sta::total_negative_slack_cmd $kind] * 1e12}]
}

set line [format "%-6s %-3s setup %8s ps  tns %7s ps  hold %8s ps  tns %7s ps" \
    $mode $corner [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
puts "eco timing: $line"

set file [open $report w]
puts $file $line
close $file

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
