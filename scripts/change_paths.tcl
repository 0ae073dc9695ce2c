# ============================================================
# change_paths.tcl    Worst paths through an ECO's new cells
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set tag      [string toupper $corner]
set report   $::env(REPORT)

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

read_def  $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Paths through the new cells, or to named endpoints
# ------------------------------------------------------------

# Every output pin of the cells in CELLS is a through point, or each
# pattern in ENDPOINTS a group of end points (start points with from:),
# timed on its own, which also times the layout before a change. A pattern that names nothing fails the
# run rather than reporting nothing.
set handle [open $report w]
puts $handle "corner $tag, $::env(SDC)"
close $handle

if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    foreach pattern $::env(ENDPOINTS) {
        set point -to
        if {[string match from:* $pattern]} {
            set point -from
            set pattern [string range $pattern 5 end]
        }
        set pins [get_pins $pattern]
        if {![llength $pins]} {
            puts "FAIL  change_paths  no pin matches $pattern"
            exit 1
        }
        set handle [open $report a]
        puts $handle "group $pattern: [llength $pins] endpoints"
        close $handle
        foreach kind {max min} {
            report_checks -path_delay $kind $point $pins -group_path_count 1 -fields {slew cap fanout} \
                -digits 1 >> $report
        }
    }
    puts "PASS  change_paths  [llength $::env(ENDPOINTS)] endpoint groups, report $report"
    exit 0
}

set pins [get_pins -of_objects [get_cells $::env(CELLS)] -filter "direction == output"]
if {![llength $pins]} {
    puts "FAIL  change_paths  no output pin of a cell named $::env(CELLS)"
    exit 1
}
set handle [open $report a]
puts $handle "[llength $pins] output pins of $::env(CELLS)"
close $handle
foreach kind {max min} {
    report_checks -path_delay $kind -through $pins -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 >> $report
}
puts "PASS  change_paths  [llength $pins] pins, report $report"
