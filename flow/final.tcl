# ============================================================
# final.tcl    Fill, route checks, final views and parasitics
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl
load_stage eco

set report_dir $build_dir/final
file mkdir $report_dir

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# Plain fillers only, since decap cells added after routing can break the
# spacing to the wires. Each threshold flavor fills beside its own cells.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# ------------------------------------------------------------
# Route checks
# ------------------------------------------------------------

# The router's own checker
drt::check_drc -output_file $report_dir/drc.rpt
set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set drc_file [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

# Faults of the wiring by metal alone, where the router can tell them
set wiring_faults [hook wiring_faults]
if {$wiring_faults eq ""} {
    set wiring_faults 0
}
puts "router checker markers: $markers, wiring faults: $wiring_faults"
if {$markers > 0 || $wiring_faults > 0} {
    error "final: the routed layout has $markers checker markers and $wiring_faults wiring faults"
}

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------

# The DEF and database are written ahead of extraction, which drops the
# router's patches. Taps and fillers have no timing view, so the netlist
# leaves them out.
write_db  $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $report_dir/$design.v

# ------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------

# The timer reads the SPEF back once the scenes of both modes exist, so
# that it reaches them all, and the port budgets follow its arrivals.
#
# With SPEF_EXTRACTOR=openroad the SPEF is OpenRCX's extraction of the final
# DEF, the one that sign-off makes. The router's own extraction reads more
# capacitance than the rules file gives for wires with metal both above and
# below, about 9% in all on the released layouts.
if {[info exists ::env(SPEF_EXTRACTOR)] && $::env(SPEF_EXTRACTOR) ni {router openroad}} {
    error "final: SPEF_EXTRACTOR must be router or openroad, not $::env(SPEF_EXTRACTOR)"
}
if {[info exists ::env(SPEF_EXTRACTOR)] && $::env(SPEF_EXTRACTOR) eq "openroad"} {
    exec env DEF=$report_dir/$design.def SPEF_OUT=$report_dir/$design.spef \
        openroad -no_splash -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $report_dir/$design.spef
}

set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) [list read_spef $report_dir/$design.spef]
write_sdc $report_dir/$design.sdc

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
    report_clock_latency -scenes $scene -digits 1 > $report_dir/latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 > $report_dir/skew_$scene.rpt
}
foreach scene {ss ff shift_ss shift_ff} {
    report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
}
