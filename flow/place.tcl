# ============================================================
# place.tcl    Taps, global and detailed placement
# ============================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage pdn

# The messages are kept to find constraints that match nothing.
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts $sdc_messages

# Signals below M8, which carries only the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2
global_connect

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The stitch adds the scan_out gates, whose supply pins join the grid here
stitch_scan_chains
global_connect

# ------------------------------------------------------------
# Checks after global placement
# ------------------------------------------------------------

set block [ord::get_db_block]

with_output_to_variable setup_messages {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_messages -> unconstrained

set unmatched [regexp -all {not found|does nothing} $sdc_messages]

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal_macros 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "illegal macro: [$macro getName]"
        incr illegal_macros
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "overlapping macros: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            incr illegal_macros
        }
    }
}

# Every supply pin on a net, and each supply net one connected grid
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected_supply
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "supply $net: $message"
        incr unconnected_supply
    }
}

file mkdir $build_dir/global
set report [open $build_dir/global/checks.txt w]
puts $report "unconstrained_endpoints $unconstrained"
puts $report "unmatched_constraints   $unmatched"
puts $report "illegal_macros          $illegal_macros"
puts $report "unconnected_supply      $unconnected_supply"
close $report

save_stage global

# ------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------

estimate_parasitics -placement

buffer_ports

# Repair passes over nets held by case analysis, which would leave
# scan_en driving every scan flop from its port. It is released for the
# repair and held again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Spare-cell groups of release 1.3 (flow/spares.tcl), placed from the legal
# positions of the registers and fixed from here on. The chains were
# stitched before, so no spare flop joins one.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) > 0} {
    source [file dirname [info script]]/spares.tcl
    place_spare_groups
}

# ------------------------------------------------------------
# Setup repair on the legal placement
# ------------------------------------------------------------

# Timing-driven placement leaves long nets buffered as chains of small
# buffers, and scan flops of the smallest drive on wide fanouts. Repair
# here rebuilds those, so the clock tree starts from paths that meet at ss.
set report_dir $build_dir/place
file mkdir $report_dir

estimate_parasitics -placement
puts "before setup repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_ss_unrepaired.rpt

repair_timing -setup
global_connect

detailed_placement
improve_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement

report_design_area
# Setup is worst at ss and hold at ff, so the design totals are theirs.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 200 \
    -format end -digits 1 > $report_dir/setup_ss_ends.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 5 -digits 1 > $report_dir/hold_ff.rpt

# Congestion at a first global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
