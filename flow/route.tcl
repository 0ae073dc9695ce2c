# ============================================================
# route.tcl    Global and detailed routing with timing repair
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl
load_stage cts

set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) {estimate_parasitics -placement}

set report_dir $build_dir/route
file mkdir $report_dir
set hold_args [tool_args HOLD_ARGS]

# Every repair works to the release's margins (flow/config.mk).

proc report_slack {label} {
    puts "$label:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# ------------------------------------------------------------
# Layers
# ------------------------------------------------------------

# Signals stay below M8, which carries only the supply mesh. Clock trunks
# and branches keep to M4 and above, where their double spacing costs least.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

# Without -allow_congestion the route stops here on any overflow.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "after global route"

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------

global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_args {*}[hold_guard]
detailed_placement
check_placement
global_connect

global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack "after repair on global routes"

write_db $report_dir/$design.global.odb

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route \
    -output_drc      $report_dir/violations.rpt \
    -droute_end_iter 64 \
    -verbose         1

hook route_finish $report_dir

# ------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------

# The timer reads the extraction back from its SPEF, which reaches the
# scenes of both modes.
set rules     $platform/rcx_patterns.rules
set spef_file $report_dir/$design.spef

# With SPEF_EXTRACTOR=openroad each extraction here is OpenRCX's, made by
# openroad from a DEF of the layout, so that the rounds below repair on the
# capacitance that sign-off reads. The router's own extraction reads more,
# which makes short paths slower and hold look better than it is.
if {[info exists ::env(SPEF_EXTRACTOR)] && $::env(SPEF_EXTRACTOR) ni {router openroad}} {
    error "route: SPEF_EXTRACTOR must be router or openroad, not $::env(SPEF_EXTRACTOR)"
}
set flow_dir [file dirname [info script]]

proc extract_for_timing {} {
    global rules spef_file flow_dir report_dir design
    if {[info exists ::env(SPEF_EXTRACTOR)] && $::env(SPEF_EXTRACTOR) eq "openroad"} {
        write_def $report_dir/$design.extract.def
        exec env DEF=$report_dir/$design.extract.def SPEF_OUT=$spef_file \
            openroad -no_splash -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
    } else {
        extract_parasitics -ext_model_file $rules
        write_spef $spef_file
    }
    read_spef $spef_file
}

extract_for_timing
report_slack "after detailed route"

# With ROUTE_HOOK_EXTRACTOR=flow the hook prices its rounds on the
# extraction above rather than on the router's own.
if {[tool_args ROUTE_HOOK_EXTRACTOR] eq "flow"} {
    hook route_repair $report_dir $rules extract_for_timing
} else {
    hook route_repair $report_dir $rules
}

# An end left under the margins gets a round of repair, placed and routed
# incrementally, and the wires are extracted again. The rounds stop once
# setup and hold reach the release's targets (flow/config.mk).
for {set round 0} {$round < 2} {incr round} {
    extract_for_timing
    with_output_to_variable setup_text {report_worst_slack -max -digits 3}
    with_output_to_variable hold_text  {report_worst_slack -min -digits 3}
    regexp {([-0-9.]+)\s*$} $setup_text -> setup_slack
    regexp {([-0-9.]+)\s*$} $hold_text  -> hold_slack
    puts "route: worst setup slack $setup_slack ps, hold slack $hold_slack ps"
    if {$setup_slack >= $::env(SETUP_TARGET) && $hold_slack >= $::env(HOLD_TARGET)} break

    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_args {*}[hold_guard]
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $report_dir/violations.rpt -verbose 1
    hook route_finish $report_dir
}

extract_for_timing
report_slack "after repair on extracted parasitics"

save_stage route
