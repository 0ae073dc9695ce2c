# ============================================================
# timing_classes.tcl    Endpoints by path class, one corner
# ============================================================

# Times a final layout at one corner with the committed constraints of a
# mode (and grade, from DPE_GRADE) and sorts the worst path of every
# endpoint into the classes of the speed-grade plan, by its start and end
# points. For each class it gives the endpoints that fail, those within
# MARGIN ps of failing, and the worst slack. Every endpoint with a path
# falls into some class; a class that holds no endpoint is printed as such.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set tag      [string toupper $corner]
set kind     $::env(KIND)
set report   $::env(REPORT)
set margin   [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 50.0}]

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
# Classes, first match wins
# ------------------------------------------------------------

# Each rule is a class name and a test on the start and end point names.
set classes {
    crossing        {[string match *u_sync_*stage1* $end] || [string match *u_cdc_fifo.entry* $start]
                     || [string match *u_sync_*_pointer.stage1* $end] || [string match rst_*_n $start]}
    sram_read       {[string match *u_macro/* $start]}
    sram_write      {[string match *u_macro/* $end]}
    axil_ports      {[string match s_axil_* $start] || [string match s_axil_* $end]}
    tready_fanout   {[string match m_axis_tready $start]}
    output_ports    {[string match zs_* $end] || [string match m_axis_* $end]}
    pixel_ports     {[string match pix_* $start]}
    scan            {[string match scan_* $start] || [string match scan_* $end]}
    scan_stitch     {[string match */SI $end]}
    background      {[string match u_background* $end] || [string match u_background* $start]}
    cordic          {[string match u_cordic* $end]}
}

proc classify {start end} {
    foreach {name test} $::classes {
        if $test { return $name }
    }
    set unit [lindex [split $end ./] 0]
    return "other:[expr {$unit eq $end ? {(top)} : $unit}]"
}

# ------------------------------------------------------------
# Worst path of every endpoint within the margin
# ------------------------------------------------------------

set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set totals [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [classify $start $end]
    if {![dict exists $totals $class]} {
        dict set totals $class [list 0 0 1e9 "" ""]
    }
    lassign [dict get $totals $class] failing near worst worst_start worst_end
    if {$slack < 0} { incr failing } else { incr near }
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
    }
    dict set totals $class [list $failing $near $worst $worst_start $worst_end]
}

set handle [open $report w]
puts $handle "# $::env(DEF)"
puts $handle "# mode $::env(MODE), corner $tag, [expr {$kind eq {max} ? {setup} : {hold}}], grade [expr {[info exists ::env(DPE_GRADE)] ? $::env(DPE_GRADE) : 1125}], endpoints within $margin ps"
puts $handle [format "%-22s %7s %7s %9s  %s" class failing near worst_ps "worst path"]
foreach name [concat [lmap {name test} $classes {set name}] [lsort [lsearch -all -inline [dict keys $totals] other:*]]] {
    if {[dict exists $totals $name]} {
        lassign [dict get $totals $name] failing near worst start end
        puts $handle [format "%-22s %7d %7d %9.1f  %s -> %s" $name $failing $near $worst $start $end]
    } else {
        puts $handle [format "%-22s %7d %7d %9s  %s" $name 0 0 - "none within $margin ps"]
    }
}
close $handle
puts "PASS  timing_classes  [llength $paths] endpoints within $margin ps, report $report"
