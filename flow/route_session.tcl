# ============================================================
# route_session.tcl    Repair of the routed database, fresh session
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl
load_stage route

set report_dir $build_dir/route
set rules      $platform/rcx_patterns.rules
set spef_file  $report_dir/$design.spef
set flow_dir   [file dirname [info script]]

# The route stage placed the port budgets from clock arrivals on estimated
# wires, since a session reads the modes once. Sign-off places them on
# extracted wires, where a port path in shift mode read 4 ps less hold
# (the first 1.5 layout with the reorder: s_axil_arvalid into
# u_csr.s_axil_rdata[0] at +6.2 ps). This session reads the modes with the
# route stage's extraction, as sign-off does, and repairs what that shows.
set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) [list read_spef $spef_file]

proc report_slack {label} {
    puts "$label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

proc extract_for_timing {} {
    global spef_file flow_dir report_dir design
    write_def $report_dir/$design.extract.def
    exec env DEF=$report_dir/$design.extract.def SPEF_OUT=$spef_file \
        openroad -no_splash -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef_file
}

report_slack "with the modes read on extracted wires"

hook route_repair $report_dir $rules extract_for_timing

extract_for_timing
report_slack "after repair in a session of its own"

save_stage route
