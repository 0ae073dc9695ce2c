# ============================================================
# worst_paths.tcl    Worst-path excerpts and SRAM read cycles
# ============================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set timing    $::env(SIGNOFF_DIR)/timing
set out_dir   $::env(OUT)
set count     [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]

file mkdir $out_dir

proc give_up {message} {
    puts "FAIL  paths  $message"
    exit 1
}

# ------------------------------------------------------------
# Excerpts from the sign-off timing reports
# ------------------------------------------------------------

# The sign-off run keeps the worst paths of each path group. Those of all
# groups are ranked together by slack, so the first ones are the worst of
# the mode and corner.
proc cut_paths {file} {
    if {![file exists $file] || [file size $file] == 0} {
        give_up "$file is missing or empty"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle

    set blocks {}
    set block {}
    foreach line [split $text "\n"] {
        if {[string match "Startpoint:*" $line]} {
            if {[llength $block]} {
                give_up "a path in $file ends without a slack line"
            }
            set block [list $line]
            continue
        }
        if {![llength $block]} continue
        lappend block $line
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend blocks [list $slack [join $block "\n"]]
            set block {}
        }
    }
    if {[llength $block]} {
        give_up "the last path in $file ends without a slack line"
    }
    if {![llength $blocks]} {
        give_up "no path found in $file"
    }
    lsort -real -index 0 $blocks
}

proc field {block pattern} {
    if {![regexp -line $pattern $block -> value]} {
        give_up "no line matching {$pattern} in a path"
    }
    return $value
}

proc write_excerpt {name title report} {
    global count out_dir timing
    set ranked [lrange [cut_paths $timing/$report] 0 [expr {$count - 1}]]
    set handle [open $out_dir/$name w]
    puts $handle $title
    puts $handle "Cut by scripts/worst_paths.tcl from the sign-off report timing/$report"
    puts $handle ""
    puts $handle [format "%-4s %10s  %-14s %s" rank slack_ps group "startpoint, endpoint"]
    set rank 0
    foreach entry $ranked {
        lassign $entry slack block
        set group [field $block {^Path Group: (\S.*)$}]
        set start [field $block {^Startpoint: (\S+)}]
        set end   [field $block {^Endpoint: (\S+)}]
        puts $handle [format "%-4d %10.1f  %-14s %s, %s" [incr rank] [expr {$slack * 1000.0}] $group $start $end]
    }
    foreach entry $ranked {
        puts $handle ""
        puts $handle [lindex $entry 1]
    }
    close $handle
    puts "wrote $out_dir/$name, [llength $ranked] paths"
}

write_excerpt setup_func_ss.rpt "Worst setup paths, func mode, SS" func/SS/setup.rpt
write_excerpt hold_func_ff.rpt  "Worst hold paths, func mode, FF"  func/FF/hold.rpt
write_excerpt hold_shift_ff.rpt "Worst hold paths, shift mode, FF" shift/FF/hold.rpt

# ------------------------------------------------------------
# Layout at SS with its parasitics
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)
source $platform/setRC.tcl
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# SRAM read cycles
# ------------------------------------------------------------

# Each read starts at the SRAM's clock pin and ends at the register that
# takes rd_out. The SRAM clock is the late launch and the register clock
# the early capture, as the setup check uses them.
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
        give_up "[get_full_name $pin] has no clock arrival"
    }
    return $value
}

set rows {}
set worst_by_lane {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_(accum_lane|background|fusion)([01])\.} $name -> unit lane]} {
        give_up "SRAM $name belongs to no lane"
    }
    set clock_pin [get_pins $name/clk]
    set path [lindex [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        give_up "no read path from $name/clk"
    }
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set register_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"]
    if {[llength $register_clock] != 1} {
        give_up "the read path of $name ends at [get_full_name $end], which has no single clock pin"
    }
    lappend rows [list $lane $name [arrival $clock_pin max] [get_full_name $end] [arrival $register_clock min] $slack]
    if {![dict exists $worst_by_lane $lane] || $slack < [lindex [dict get $worst_by_lane $lane] 0]} {
        dict set worst_by_lane $lane [list $slack $clock_pin $end]
    }
}
if {[llength $rows] != 24} {
    give_up "[llength $rows] SRAMs found, 24 expected"
}

set handle [open $out_dir/read_cycle_ss.rpt w]
puts $handle "SRAM read cycles, func mode, SS"
puts $handle "Timed by scripts/worst_paths.tcl on $::env(DEF) with $::env(SPEF)"
puts $handle ""
puts $handle [format "%-4s %-30s %10s %10s %9s  %s" lane sram sram_ps reg_ps slack_ps "read register"]
foreach row [lsort -index 1 [lsort -integer -index 0 $rows]] {
    lassign $row lane name sram_clock register register_clock slack
    puts $handle [format "%-4s %-30s %10.1f %10.1f %9.1f  %s" $lane $name $sram_clock $register_clock $slack $register]
}
dict for {lane worst} [lsort -stride 2 -index 0 $worst_by_lane] {
    lassign $worst slack clock_pin end
    with_output_to_variable text [list report_checks -from $clock_pin -to $end -path_delay max \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        give_up "no path report for the read cycle of lane $lane"
    }
    puts $handle ""
    puts $handle "Worst read cycle of lane $lane"
    puts $handle ""
    puts $handle $text
}
close $handle
puts "wrote $out_dir/read_cycle_ss.rpt, [llength $rows] SRAMs"
