# ============================================================
# read_cycle.tcl    One SRAM read cycle, one factor at a time
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set report   [open $::env(REPORT) w]

proc knob {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
    puts "FAIL  read_cycle: $message"
    exit 1
}

# ------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

suppress_message STA 1212
set flavours [expr {[knob LIBRARIES project] eq "signoff" ? {RVT LVT SLVT} : {LVT SLVT}}]
foreach vt $flavours {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {"RVT" ni $flavours} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design swiftlet_dpe
} else {
    read_def $::env(DEF)
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Factors
# ------------------------------------------------------------

# Each knob changes one factor against the committed constraints.
if {[knob SRAM_DERATE sdc] ne "sdc"} {
    lassign [split $::env(SRAM_DERATE) /] early late
    set_timing_derate -early $early -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  $late  -cell_delay [get_lib_cells */fakeram_256x64]
}
if {[knob CRPR on] eq "off"} {
    set ::sta_crpr_enabled 0
}

# ------------------------------------------------------------
# The read cycle on fixed paths
# ------------------------------------------------------------

set lane1 u_accum_lane1
set cases [list \
    odd1_word9   [list -from $lane1.u_odd1.u_macro/clk  -to "$lane1.read_word\[9\]\$_DFF_P_/D"] \
    even1_word35 [list -from $lane1.u_even1.u_macro/clk -to "$lane1.read_word\[35\]\$_DFF_P_/D"] \
    any_word9    [list -to "$lane1.read_word\[9\]\$_DFF_P_/D"] \
    any_word35   [list -to "$lane1.read_word\[35\]\$_DFF_P_/D"]]

foreach {name arguments} $cases {
    set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
    if {$path eq ""} {
        fail "no path for $name"
    }
    puts $report [format "path   %-13s %8.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    with_output_to_variable text [list report_checks -path_delay max {*}$arguments \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "no path report for $name"
    }
    puts $report $text
}

# ------------------------------------------------------------
# Least read slack, two ways
# ------------------------------------------------------------

# The skew schedule takes the worst path from each SRAM clock pin. The
# class table takes each endpoint's worst path and keeps it only if it
# starts at an SRAM.
set least_from_sram {1e9 -}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set path [lindex [find_timing_paths -path_delay max -from [get_pins [get_full_name $macro]/clk]] 0]
    if {$path eq ""} {
        fail "no read path from [get_full_name $macro]"
    }
    set slack [get_property $path slack]
    if {$slack < [lindex $least_from_sram 0]} {
        set least_from_sram [list $slack [get_full_name [get_property $path endpoint]] [get_full_name $macro]]
    }
}

set least_by_endpoint {1e9 -}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 400] {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match *u_macro/* $start]} continue
    set slack [get_property $path slack]
    if {$slack < [lindex $least_by_endpoint 0]} {
        set least_by_endpoint [list $slack [get_full_name [get_property $path endpoint]] $start]
    }
}

if {[lindex $least_by_endpoint 0] == 1e9} {
    fail "no endpoint within 400 ps has a read as its worst path"
}
puts $report [format "least  from_sram_clk %8.1f  %s -> %s" [lindex $least_from_sram 0] \
    [lindex $least_from_sram 2] [lindex $least_from_sram 1]]
puts $report [format "least  by_endpoint   %8.1f  %s -> %s" [lindex $least_by_endpoint 0] \
    [lindex $least_by_endpoint 2] [lindex $least_by_endpoint 1]]
close $report
puts "read_cycle: $::env(REPORT)"
