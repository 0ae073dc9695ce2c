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
proc route_repair {report_dir rules {extract ""}} {
    if {$extract eq ""} {
        repair_routed_timing \
            -setup_margin $::env(SETUP_MARGIN) \
            -hold_margin  $::env(HOLD_MARGIN) \
            -hold_args    [concat -hold_missed_only [hold_guard]] \
            -extract_args [list -ext_model_file $rules -exact] \
            -route_args   [list -output_drc $report_dir/violations.rpt]
        return
    }

    # repair_routed_timing extracts with the router's engine, which reads
    # about 9% more capacitance than sign-off's OpenRCX. With the flow's
    # extraction command given, each round is priced on it instead and is
    # taken back, wiring and all, unless the shortfall against the margins
    # shrinks.
    set shortfall [route_shortfall $extract]
    for {set round 1} {$round <= 3 && $shortfall > 0} {incr round} {
        begin_trial
        global_route -start_incremental
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
        repair_hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only {*}[hold_guard]
        detailed_placement
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $report_dir/violations.rpt -verbose 1
        route_finish $report_dir
        set after [route_shortfall $extract]
        if {$after < $shortfall} {
            end_trial -keep
            puts [format "route hook: round %d kept, shortfall %.1f -> %.1f ps" $round $shortfall $after]
            set shortfall $after
        } else {
            end_trial -undo
            puts [format "route hook: round %d taken back, shortfall %.1f -> %.1f ps" $round $shortfall $after]
            break
        }
    }
}

# Setup and hold missing from the margins, in ps, after a new extraction
proc route_shortfall {extract} {
    $extract
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "route hook: worst setup %.1f ps, hold %.1f ps" $setup $hold]
    expr {max(0.0, $::env(SETUP_MARGIN) - $setup) + max(0.0, $::env(HOLD_MARGIN) - $hold)}
}

# ------------------------------------------------------------
# Final checks
# ------------------------------------------------------------

# Opens, dead ends, rings and joints by metal alone
proc wiring_faults {} {
    check_wiring
}
