# ============================================================
# pnr_hooks.tcl    Router steps beyond OpenROAD's commands
# ============================================================

# The layout flow calls these where it names them (flow/hooks.tcl).

# ------------------------------------------------------------
# After each detailed route
# ------------------------------------------------------------

# finish_route opens rings of wire and mends markers left behind. A ring
# that stays is cut out by routing its net again from its guides.
proc route_finish {report_dir} {
    finish_route
    set block [ord::get_db_block]
    for {set round 0} {$round < 3} {incr round} {
        with_output_to_variable wiring {check_wiring -verbose}
        set looped [lsort -unique [regexp -all -inline -line {^Loop (\S+) } $wiring]]
        set looped [lsearch -all -inline -not -glob $looped Loop*]
        if {![llength $looped]} break
        puts "route: rerouting $looped"
        foreach net_name $looped {
            odb::dbWire_destroy [[$block findNet $net_name] getWire]
        }
        detailed_route -output_drc $report_dir/violations.rpt -verbose 1
    }
}

# ------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------

# Rounds of repair, routing and extraction, each kept only if it gains.
# Hold repair pads only the ends that miss the margin, which would
# otherwise take thousands of cells. The margins are the release's
# (flow/config.mk).
proc route_repair {report_dir rules} {
    repair_routed_timing \
        -setup_margin $::env(SETUP_MARGIN) \
        -hold_margin  $::env(HOLD_MARGIN) \
        -hold_args    [concat -hold_missed_only [hold_guard]] \
        -extract_args [list -ext_model_file $rules -exact] \
        -route_args   [list -output_drc $report_dir/violations.rpt]
}

# ------------------------------------------------------------
# Final checks
# ------------------------------------------------------------

# Opens, dead ends, rings and joints by metal alone
proc wiring_faults {} {
    check_wiring
}
