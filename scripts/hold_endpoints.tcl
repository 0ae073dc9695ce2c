# ============================================================
# hold_endpoints.tcl    Hold slack of every near endpoint
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set mode     $::env(MODE)
set corner   $::env(CORNER)
set tag      [string toupper $corner]
set layout   $::env(LAYOUT)
set window   [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 40.0}]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# One corner, the flow's parasitics
# ------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

# A database of the router is read as it is, a DEF with the kit's LEFs, so
# that the script also runs in openroad. Note that openroad, from the DEF
# and the same SPEF, read 1,785 endpoints of release 1.0 (func, FF) more
# than 0.5 ps higher than the router's session, by up to 27 ps, so the
# flow's own figures come from the router's session.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $layout
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Worst hold path of every endpoint within the window
# ------------------------------------------------------------

# The window is given in ps and the search takes the libraries' time unit.
set unit  [sta::unit_scale time]
set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max [expr {$window * 1e-12 / $unit}] -sort_by_slack]
if {[llength $paths] == 0} {
    error "hold endpoints: no hold path within $window ps in $mode $tag"
}

set report $::env(REPORT)
set file   [open $report.part w]
puts $file "# hold endpoints\tmode $mode\tcorner $tag\twindow_ps $window\tlayout $layout\tspef $::env(SPEF)"
puts $file "# slack_ps\trole\tendpoint\tstartpoint\tlaunch\tcapture"
foreach path $paths {
    puts $file [join [list \
        [format %.3f [expr {[$path slack] * 1e12}]] \
        [$path check_role] \
        [get_full_name [$path pin]] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint_clock]]] \t]
}
puts $file "# end\t[llength $paths] endpoints\tworst_ps [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $file
file rename -force $report.part $report
puts "hold endpoints: $mode $tag, [llength $paths] endpoints within $window ps, $report"
