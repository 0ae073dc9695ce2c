# ============================================================
# metal_load.tcl    Checks and views of a spliced metal change
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl

set eco_dir $build_dir/eco
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Every fault is counted before the stage fails, so that one run shows
# them all.
set faults {}

if {[catch {check_placement -verbose -report_file_name $eco_dir/placement.rpt} message]} {
    lappend faults "placement: $message"
}

file delete $eco_dir/drc.rpt
drt::check_drc -output_file $eco_dir/drc.rpt
if {![file exists $eco_dir/drc.rpt]} {
    error "metal_load: the router's checker wrote no report"
}
set drc_file [open $eco_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
if {$markers > 0} {
    lappend faults "router: $markers violations in $eco_dir/drc.rpt"
}

set wiring_faults [hook wiring_faults]
if {$wiring_faults ne "" && $wiring_faults > 0} {
    lappend faults "wiring: $wiring_faults faults"
}

# The spares have no diodes, so every new net must meet the antenna
# rules by its layers alone.
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
if {$antenna_nets > 0} {
    lappend faults "antenna: $antenna_nets nets in $eco_dir/antenna.rpt"
}
puts "metal_load: router violations $markers, wiring faults [expr {$wiring_faults eq "" ? 0 : $wiring_faults}],\
      antenna nets $antenna_nets"

if {[llength $faults]} {
    foreach fault $faults {
        puts "metal_load: FAIL $fault"
    }
    error "metal_load: [llength $faults] checks failed"
}

# ------------------------------------------------------------
# Views and parasitics
# ------------------------------------------------------------

# OpenRCX extracts the change as sign-off does (flow/extract.tcl).
save_stage eco
exec env DEF=$eco_dir/$design.def SPEF_OUT=$eco_dir/$design.spef \
    openroad -no_splash -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) [list read_spef $eco_dir/$design.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
