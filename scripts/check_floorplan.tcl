# ============================================================
# check_floorplan.tcl    Floorplan and scan targets of the layout
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# Items named in CHECK_SKIP are printed but not judged.
set skipped [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : {}}]

# A miss listed in signoff/pending under floorplan_ITEM is printed as OPEN
# and does not fail the check, as the sign-off command treats its own rows.
set pending_items {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^floorplan_(\S+)\s} $line -> pending_item]} {
            lappend pending_items $pending_item
        }
    }
    close $pending_file
}
set open_items 0

proc report_item {passed item detail} {
    global failures skipped pending_items open_items
    if {$item in $skipped} {
        puts [format "SKIP  %-22s %s" $item $detail]
    } elseif {$passed} {
        puts [format "PASS  %-22s %s" $item $detail]
    } elseif {$item in $pending_items} {
        puts [format "OPEN  %-22s %s" $item $detail]
        incr open_items
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc near {a b {tolerance 0.01}} {
    expr {abs($a - $b) <= $tolerance}
}

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set utilization_target 54.0
set utilization_band    1.0
set aspect_target       2.0
set frozen_die          {0 0 308.88 154.44}
set frozen_core         {4.32 2.16 304.56 152.28}
set channel_width       6.0
set joint_width         2.0
set macro_halo          2.0
set max_chain_length    1000
set chains_per_domain   {clk_core 13 clk_pix 2 clk_cfg 1}

# Planned orientation of each SRAM: pins face across the channels and
# every clock pin faces the spine.
set planned {}
foreach lane {0 1} edge {north south} even {R180 MY} odd {MX R0} fusion {MX R0} background {R180 MY} {
    for {set pair 0} {$pair < 5} {incr pair} {
        dict set planned "u_accum_lane$lane\\W+u_even$pair\\W+u_macro" [list $edge $even  [expr {2 * $pair}]]
        dict set planned "u_accum_lane$lane\\W+u_odd$pair\\W+u_macro"  [list $edge $odd   [expr {2 * $pair + 1}]]
    }
    dict set planned "u_fusion$lane\\W+u_sram\\W+u_macro"     [list $edge $fusion     10]
    dict set planned "u_background$lane\\W+u_sram\\W+u_macro" [list $edge $background west]
}

# ------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set frozen 1
foreach actual [concat $die_box $core_box] wanted [concat $frozen_die $frozen_core] {
    if {![near $actual $wanted 0.0005]} {
        set frozen 0
    }
}
report_item $frozen outline_frozen \
    [format "die %s, core %s um (frozen die %s, core %s)" [lmap v $die_box {format %.3f $v}] \
        [lmap v $core_box {format %.3f $v}] $frozen_die $frozen_core]

set ratio [expr {$die_width / $die_height}]
report_item [near $ratio $aspect_target 0.004] outline_die \
    [format "%.3f x %.3f um, %.4f:1" $die_width $die_height $ratio]
set ratio [expr {$core_width / $core_height}]
report_item [near $ratio $aspect_target 0.004] outline_core \
    [format "%.3f x %.3f um, %.4f:1" $core_width $core_height $ratio]

# Cells of the synthesized netlist, as the floorplan stage saved them
# before the scan swap, with the macros, over the core
set start_area 0.0
set start_def [open $::env(START_DEF)]
set in_components 0
while {[gets $start_def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL"} {
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $start_def
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
report_item [expr {abs($utilization - $utilization_target) <= $utilization_band}] start_utilization \
    [format "%.2f%% (target %.0f%% +- %.0f)" $utilization $utilization_target $utilization_band]

# ------------------------------------------------------------
# Macro positions, orientations and channels
# ------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
report_item [expr {[llength $macros] == 24}] macro_count "[llength $macros] SRAMs"

set rows {north {} south {}}
set background {}
dict for {pattern plan} $planned {
    lassign $plan edge orientation slot
    set found {}
    foreach inst $macros {
        if {[regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        report_item 0 macro_found "[llength $found] instances match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box  [$inst getBBox]

    report_item [expr {[$inst getOrient] eq $orientation}] orientation \
        "$name [$inst getOrient] (planned $orientation)"

    if {$edge eq "north"} {
        set flush [near [um [$box yMax]] [um [$core yMax]]]
    } else {
        set flush [near [um [$box yMin]] [um [$core yMin]]]
    }
    report_item $flush edge "$name flush with the $edge core edge"

    if {$slot ne "west"} {
        dict lappend rows $edge [list $slot $inst]
    } else {
        dict set background $edge $inst
    }
}

# Each row from the west: even, odd, even, ... odd, fusion. Channels of
# 6 um between facing pins, 2 um joints between backs, the fusion SRAM
# against the east core edge.
set channels {}
foreach edge {north south} {
    set by_x [lsort -integer -index 2 [lmap unit [dict get $rows $edge] {
        linsert $unit end [[[lindex $unit 1] getBBox] xMin]
    }]]
    set slots [lmap unit $by_x {lindex $unit 0}]
    report_item [expr {$slots eq {0 1 2 3 4 5 6 7 8 9 10}}] row_order \
        "$edge row west to east: even and odd of pairs 0 to 4, then the fusion SRAM"

    set spacing_ok 1
    set detail {}
    for {set index 0} {$index < [llength $by_x] - 1} {incr index} {
        set left  [[lindex $by_x $index 1] getBBox]
        set right [[lindex $by_x [expr {$index + 1}] 1] getBBox]
        set gap [expr {[um [$right xMin]] - [um [$left xMax]]}]
        set wanted [expr {$index % 2 == 0 || $index == 9 ? $channel_width : $joint_width}]
        if {![near $gap $wanted]} {
            set spacing_ok 0
            lappend detail [format "gap %d is %.3f um, planned %.1f" $index $gap $wanted]
        }
        if {$wanted == $channel_width} {
            lappend channels [list [$left xMax] [$right xMin] [$left yMin] [$left yMax]]
        }
    }
    report_item $spacing_ok channels "$edge row [expr {$spacing_ok ? {6 um channels, 2 um joints} : [join $detail {, }]}]"

    set east [[lindex $by_x end 1] getBBox]
    report_item [near [um [$east xMax]] [um [$core xMax]]] east_end "$edge row ends at the east core edge"

    if {[dict exists $background $edge]} {
        set box [[dict get $background $edge] getBBox]
        set first [[lindex $by_x 0 1] getBBox]
        report_item [expr {[um [$box xMax]] + $macro_halo < [um [$first xMin]] - $macro_halo}] background \
            "$edge background SRAM stands in the west part, west of the lane row"
    }
}

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}

set halo [expr {round(($macro_halo - 0.001) * $dbu)}]
set in_halo 0
foreach cell $cells {
    set box [$cell getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr in_halo
            break
        }
    }
}
report_item [expr {$in_halo == 0}] halo "$in_halo cells within $macro_halo um of an SRAM"

set blocked 0
set in_channel 0
foreach channel $channels {
    lassign $channel left right bottom top
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right
            && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            incr blocked
            break
        }
    }
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            incr in_channel
        }
    }
}
report_item [expr {$blocked == [llength $channels] && $blocked == 12}] channel_blockages \
    "$blocked of [llength $channels] pin channels under a placement blockage"
report_item [expr {$in_channel == 0}] channel_cells "$in_channel cells in pin channels"

# ------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------

set sides {
    pix_*        west   zs_*        west   clk_pix   west   rst_pix_n  west
    m_axis_*     east   s_axil_*    north
    clk_core     south  clk_cfg     south  rst_core_n south rst_cfg_n  south
    scan_*       south  test_mode   south
}
set corner_ports {clk_core clk_cfg rst_core_n rst_cfg_n}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern planned_side} $sides {
        if {[string match $pattern $name]} {
            set side $planned_side
            break
        }
    }
    if {$side eq ""} {
        lappend unplanned $name
        continue
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set actual [expr {$x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east"
        : $y <= 0.5 ? "south" : $y >= $die_height - 0.5 ? "north" : "inside"}]
    if {$actual ne $side} {
        lappend misplaced "$name ($actual)"
    } elseif {$name in $corner_ports && $x > 0.25 * $die_width} {
        lappend misplaced "$name (not at the west end)"
    }
}
report_item [expr {[llength $misplaced] == 0}] pin_sides \
    "[llength [$block getBTerms]] ports and supplies, [llength $misplaced] off their side [lrange $misplaced 0 4]"
report_item [expr {[llength $unplanned] == 0}] pin_plan "[llength $unplanned] ports outside the plan $unplanned"

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set tech [$db getTech]
proc layer_number {name} {
    regexp {^M([0-9]+)$} $name -> number
    return $number
}

set place_script [open [file dirname [info script]]/../flow/place.tcl]
set settings [read $place_script]
close $place_script
set layers_ok [regexp {set_routing_layers\s+-signal\s+(M[0-9])-(M[0-9])\s+-clock\s+(M[0-9])-(M[0-9])} \
    $settings -> signal_low signal_high clock_low clock_high]
if {$layers_ok} {
    set layers_ok [expr {[layer_number $signal_high] <= 7 && [layer_number $clock_high] <= 7
        && [layer_number $signal_low] >= 1 && [layer_number $clock_low] >= 1}]
    report_item $layers_ok routing_layers "signals $signal_low-$signal_high, clocks $clock_low-$clock_high"
} else {
    report_item 0 routing_layers "no set_routing_layers in flow/place.tcl"
}

# Signal wires are read from the NETS section of the DEF, where each
# routed segment names its layer after ROUTED or NEW.
set signal_on_mesh 0
set def_file [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {(ROUTED|NEW) M[89] } $line]} {
        incr signal_on_mesh
    }
}
close $def_file
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
                incr signal_on_mesh
            }
        }
    }
}
report_item [expr {$signal_on_mesh == 0}] mesh_layers_signals "$signal_on_mesh signal shapes on M8 or M9"

set mesh_layers {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set mesh_layers $net [[$box getTechLayer] getName] 1
        }
    }
}
set mesh_ok 1
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $mesh_layers $net $layer]} {
            set mesh_ok 0
        }
    }
}
report_item $mesh_ok mesh_layers_power "VDD and VSS meshes on M8 and M9"

# ------------------------------------------------------------
# Scan flops and chains
# ------------------------------------------------------------

set plain_flops 0
set scan_flops {}
set other_flops {}
foreach cell $cells {
    # A spare flop is on no chain by design, so it is left out here and
    # judged by the spare items below (QN open, CLK, D, SE and SI tied low).
    if {[string match spare_* [$cell getName]]} continue
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $cell
    } elseif {[string match DFFASRHQN* $master]} {
        lappend other_flops $cell
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr plain_flops
    }
}
report_item [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] scan_swap \
    "[llength $scan_flops] scan flops, $plain_flops flops without scan, [llength $other_flops] asynchronous reset stages"

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and scan_out ports that a net reaches, through the buffers
# and inverters that repair and port buffering put in, and the gate that
# scan_en opens at each chain's end
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
                      || [string match scan_out_gate_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Port k serves the domain that the planned order gives it.
set port_domains {}
dict for {domain count} $chains_per_domain {
    lappend port_domains {*}[lrepeat $count $domain]
}

set visited {}
set chain_counts {}
for {set chain 0} {$chain < [llength $port_domains]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        report_item 0 chain "$chain has no scan_in port"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 2 * $max_chain_length} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        set flop $load
        incr length
        dict set visited [$flop getName] 1
        dict set domains [clock_port [$flop findITerm CLK]] 1
        set last [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    set domain [lindex [dict keys $domains] 0]
    set problems {}
    if {$end ne "scan_out\[$chain\]"} { lappend problems "ends at '$end'" }
    if {[dict size $domains] != 1} { lappend problems "clocks [dict keys $domains]" }
    if {$domain ne [lindex $port_domains $chain]} { lappend problems "port planned for [lindex $port_domains $chain]" }
    if {[regexp {u_sync\w*\W+stage1\M} $last]} { lappend problems "ends on a synchronizer's first stage" }
    report_item [expr {[llength $problems] == 0}] chain \
        [format "%2d %-8s %4d flops %s" $chain $domain $length [join $problems {, }]]
    report_item [expr {$length <= $max_chain_length}] chain_length \
        [format "%2d %-8s %4d flops, limit %d" $chain $domain $length $max_chain_length]
    dict incr chain_counts $domain
}

set counts_ok 1
dict for {domain wanted} $chains_per_domain {
    if {![dict exists $chain_counts $domain] || [dict get $chain_counts $domain] != $wanted} {
        set counts_ok 0
    }
}
report_item $counts_ok chains_per_domain "$chain_counts (planned $chains_per_domain)"

set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
report_item [expr {$unchained == 0}] chain_coverage "$unchained scan flops outside the chains"

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# SPARE_GROUPS is the number of spare-cell groups that the layout must
# carry, 0 where it carries none. Group NN is the cells spare_gNN_SUFFIX
# on the tie nets spare_gNN_low and spare_gNN_high.
set spare_kinds {
    tielo   TIELOx1_ASAP7_75t_L  {L low}
    inv_0   INVx1_ASAP7_75t_L    {A low}
    inv_1   INVx2_ASAP7_75t_L    {A low}
    buf     BUFx2_ASAP7_75t_L    {A low}
    nor2_0  NOR2x1_ASAP7_75t_L   {A low B low}
    nor2_1  NOR2x1_ASAP7_75t_L   {A low B low}
    aoi21   AOI21x1_ASAP7_75t_L  {A1 high A2 high B low}
    flop    SDFHx1_ASAP7_75t_L   {CLK low D low SE low SI low}
    nand2_0 NAND2x1_ASAP7_75t_L  {A high B high}
    nand2_1 NAND2x1_ASAP7_75t_L  {A high B high}
    oai21   OAI21x1_ASAP7_75t_L  {A1 low A2 low B high}
    tiehi   TIEHIx1_ASAP7_75t_L  {H high}
}
set spare_reach_max  30.0

set spare_plan [dict create]
foreach {suffix cell tie} $spare_kinds {
    dict set spare_plan $suffix [list $cell $tie]
}

# The first few problems of an item, for its line
proc listed {problems} {
    if {[llength $problems] == 0} {
        return ""
    }
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    return ": [join $shown {; }]"
}

# Area-weighted centre of a group's cells, the middle of an abutted row.
# One cell moved away shifts it by that cell's share of the area only.
proc group_centre {insts} {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set cell_area [expr {double([$box getDX]) * [$box getDY]}]
        set area  [expr {$area + $cell_area}]
        set sum_x [expr {$sum_x + $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sum_x / $area}] [expr {$sum_y / $area}]
}

# Row slots that a box covers, counted from the core's south edge
proc row_slots {box} {
    global core row_height
    set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set last  [expr {([$box yMax] - 1 - [$core yMin]) / $row_height}]
    set slots {}
    for {set slot $first} {$slot <= $last} {incr slot} {
        lappend slots $slot
    }
    return $slots
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}

# SPARE_USED names the list of spares that a metal-only change took into
# use (instance, cell, group and use, one spare a line). The listed spares
# are judged against the list by spare_used, and every other spare by the
# items below as on a layout whose spares are all unused.
set used_list [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used [dict create]
set used_problems {}
if {$used_list ne ""} {
    if {[catch {open $used_list} list_file]} {
        lappend used_problems "cannot read $used_list"
    } else {
        set line_number 0
        foreach line [split [read $list_file] "\n"] {
            incr line_number
            if {[regexp {^\s*(#.*)?$} $line]} continue
            if {![regexp {^(spare_g([0-9]{2,})_\w+)\s+(\S+)\s+([0-9]{2,})\s+\S} $line \
                    -> name name_group cell group]} {
                lappend used_problems "$used_list:$line_number unparsed: [string trim $line]"
            } elseif {[dict exists $used $name]} {
                lappend used_problems "$name listed twice"
            } elseif {[scan $name_group %d] != [scan $group %d]} {
                lappend used_problems "$name listed in group $group"
            } else {
                dict set used $name $cell
            }
        }
        close $list_file
        if {[dict size $used] == 0 && [llength $used_problems] == 0} {
            lappend used_problems "$used_list lists no spares"
        }
    }
}

set spare_groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}]
if {![string is digit -strict $spare_groups]} {
    report_item 0 spare_count "SPARE_GROUPS is '$spare_groups', not a number of groups"
} elseif {$spare_groups == 0} {
    report_item [expr {[llength $spares] == 0}] spare_absent \
        "[llength $spares] instances named spare_* (no groups planned)"
    if {$used_list ne ""} {
        report_item 0 spare_used "$used_list given for a layout without spare groups"
    }
} else {
    # Count and names
    set groups [dict create]
    set problems {}
    foreach inst $spares {
        if {[regexp {^spare_g([0-9]{2,})_(\w+)$} [$inst getName] -> number suffix]} {
            dict set groups [scan $number %d] $suffix $inst
        } else {
            lappend problems "[$inst getName] named outside the plan"
        }
    }
    set numbers [lsort -integer [dict keys $groups]]
    for {set number 0} {$number < $spare_groups} {incr number} {
        if {![dict exists $groups $number]} {
            lappend problems [format "no spare_g%02d" $number]
        }
    }
    foreach number $numbers {
        if {$number >= $spare_groups} {
            lappend problems [format "spare_g%02d beyond the plan" $number]
        }
    }
    report_item [expr {[llength $problems] == 0}] spare_count \
        [format "%d groups, %d cells (planned %d groups)%s" [llength $numbers] [llength $spares] \
            $spare_groups [listed $problems]]

    # Kinds and cells
    set problems {}
    foreach number $numbers {
        set members [dict get $groups $number]
        dict for {suffix plan} $spare_plan {
            if {![dict exists $members $suffix]} {
                lappend problems [format "spare_g%02d lacks %s" $number $suffix]
            }
        }
        dict for {suffix inst} $members {
            if {![dict exists $spare_plan $suffix]} {
                lappend problems "[$inst getName] is not a planned kind"
                continue
            }
            set cell [lindex [dict get $spare_plan $suffix] 0]
            if {[[$inst getMaster] getName] ne $cell} {
                lappend problems "[$inst getName] is [[$inst getMaster] getName], planned $cell"
            }
        }
    }
    report_item [expr {[llength $problems] == 0}] spare_cells \
        "[llength $problems] cells missing or unplanned in [llength $numbers] groups[listed $problems]"

    # Each tie net holds its own group's tie cell output and the pins of
    # its own group's cells planned at that level, and nothing else. A
    # listed gate may keep a pin on its tie, and a listed tie cell may
    # drive pins outside its group.
    set problems {}
    foreach number $numbers {
        set members [dict get $groups $number]
        set prefix [format spare_g%02d_ $number]
        foreach level {low high} {
            set wanted {}
            set allowed {}
            set tie_used 0
            dict for {suffix inst} $members {
                if {![dict exists $spare_plan $suffix]} continue
                set is_tie [expr {$suffix in {tielo tiehi}}]
                foreach {pin pin_level} [lindex [dict get $spare_plan $suffix] 1] {
                    if {$pin_level ne $level} continue
                    if {$is_tie && [dict exists $used [$inst getName]]} {
                        set tie_used 1
                    }
                    if {!$is_tie && [dict exists $used [$inst getName]]} {
                        lappend allowed "[$inst getName]/$pin"
                    } else {
                        lappend wanted "[$inst getName]/$pin"
                    }
                }
            }
            set net_name [format spare_g%02d_%s $number $level]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                lappend problems "no net $net_name"
                continue
            }
            set found {}
            set outside {}
            foreach iterm [$net getITerms] {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                lappend found $pin
                if {![string match $prefix* [[$iterm getInst] getName]]} {
                    lappend outside $pin
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found "port [$bterm getName]"
                lappend outside "port [$bterm getName]"
            }
            foreach pin $wanted {
                if {$pin ni $found} {
                    lappend problems "$net_name lacks $pin"
                }
            }
            foreach pin $found {
                if {$pin ni $wanted && $pin ni $allowed && !($tie_used && $pin in $outside)} {
                    lappend problems "$net_name also connects $pin"
                }
            }
        }
    }
    report_item [expr {[llength $problems] == 0}] spare_ties \
        "[llength $problems] connections missing or foreign on [expr {2 * [llength $numbers]}] tie nets[listed $problems]"

    # Open outputs
    set problems {}
    set outputs 0
    foreach inst $spares {
        if {[regexp {_(tielo|tiehi)$} [$inst getName]] || [dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    report_item [expr {[llength $problems] == 0 && $outputs > 0}] spare_outputs \
        "[llength $problems] of $outputs gate and flop outputs connected[listed $problems]"

    # Listed spares in use: a gate with an input off its group's tie nets
    # or its output connected, a tie cell driving a pin outside its group.
    # An open input is never a use.
    if {$used_list ne ""} {
        set problems $used_problems
        set in_use 0
        dict for {name cell} $used {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![regexp {^spare_g([0-9]{2,})_(\w+)$} $name -> number suffix]
                || ![dict exists $groups [scan $number %d] $suffix]} {
                lappend problems "$name is no spare of the layout"
                continue
            }
            if {[[$inst getMaster] getName] ne $cell} {
                lappend problems "$name is [[$inst getMaster] getName], listed $cell"
                continue
            }
            set is_tie [expr {$suffix in {tielo tiehi}}]
            set ties [list spare_g${number}_low spare_g${number}_high]
            set open_inputs {}
            set off_tie 0
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL"} {
                        lappend open_inputs [[$iterm getMTerm] getName]
                    } elseif {[$net getName] ni $ties} {
                        incr off_tie
                    }
                    continue
                }
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                incr loads [$net getBTermCount]
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$is_tie && ![string match spare_g${number}_* $other_name]} {
                        incr loads
                    } elseif {!$is_tie && $other ne $iterm} {
                        incr loads
                    }
                }
            }
            if {[llength $open_inputs]} {
                lappend problems "$name has [join $open_inputs {, }] open"
            } elseif {$is_tie && $loads == 0} {
                lappend problems "$name drives no pin outside its group"
            } elseif {!$is_tie && $off_tie == 0 && $loads == 0} {
                lappend problems "$name has every input on its ties and its output open"
            } else {
                incr in_use
            }
        }
        report_item [expr {[llength $problems] == 0}] spare_used \
            "$in_use of [dict size $used] listed spares in use[listed $problems]"
    }

    # Fixed
    set problems {}
    foreach inst $spares {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "[$inst getName] [$inst getPlacementStatus]"
        }
    }
    report_item [expr {[llength $problems] == 0}] spare_fixed \
        "[expr {[llength $spares] - [llength $problems]}] of [llength $spares] cells fixed[listed $problems]"

    # Sites: on a row's sites in its orientation, clear of the placement
    # blockages, the SRAM halos and every other cell
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows_at [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set cells_at [dict create]
    foreach cell $cells {
        set box [$cell getBBox]
        foreach slot [row_slots $box] {
            dict lappend cells_at $slot [list [$box xMin] [$box xMax] $cell]
        }
    }

    set blocked {}
    set near_sram {}
    set off_row {}
    set overlapping {}
    foreach inst $spares {
        set box [$inst getBBox]
        set name [$inst getName]

        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin]
                && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
                lappend blocked $name
                break
            }
        }

        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
                && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
                lappend near_sram $name
                break
            }
        }

        set on_row 0
        if {[dict exists $rows_at [$box yMin]] && [$box getDY] == $row_height} {
            foreach row [dict get $rows_at [$box yMin]] {
                lassign $row row_x0 row_x1 orientation site_width
                if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1
                    && ([$box xMin] - $row_x0) % $site_width == 0 && [$inst getOrient] eq $orientation} {
                    set on_row 1
                    break
                }
            }
        }
        if {!$on_row} {
            lappend off_row $name
        }

        set overlap ""
        foreach slot [row_slots $box] {
            if {![dict exists $cells_at $slot]} continue
            foreach other [dict get $cells_at $slot] {
                lassign $other x0 x1 cell
                if {$cell eq $inst || $x0 >= [$box xMax] || $x1 <= [$box xMin]} continue
                set other_box [$cell getBBox]
                if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                    set overlap "$name on [$cell getName]"
                    break
                }
            }
            if {$overlap ne ""} break
        }
        if {$overlap ne ""} {
            lappend overlapping $overlap
        }
    }
    set problems [concat [lmap name $blocked {format "%s in a placement blockage" $name}] \
        [lmap name $near_sram {format "%s within %.1f um of an SRAM" $name $macro_halo}] \
        [lmap name $off_row {format "%s off the rows" $name}] \
        $overlapping]
    set misplaced [lsort -unique [concat $blocked $near_sram $off_row [lmap pair $overlapping {lindex $pair 0}]]]
    report_item [expr {[llength $problems] == 0 && [llength $spares] > 0}] spare_placement \
        "[llength $misplaced] of [llength $spares] cells in a blockage or SRAM halo, off the rows or on a cell[listed $problems]"

    # Reach from every logic register to its nearest group centre. Clock
    # gates are not registers of the logic.
    set centres {}
    foreach number $numbers {
        lappend centres [list $number {*}[group_centre [dict values [dict get $groups $number]]]]
    }
    set registers 0
    set worst_distance -1.0
    set worst_register ""
    set worst_group ""
    foreach cell $cells {
        set master [$cell getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]
            || [string match spare_* [$cell getName]]} {
            continue
        }
        incr registers
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest 1e18
        foreach centre $centres {
            lassign $centre number centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $number
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_register [$cell getName]
            set worst_group $nearest_group
        }
    }
    if {$registers == 0 || [llength $centres] == 0} {
        report_item 0 spare_reach "$registers logic registers and [llength $centres] groups, nothing to measure"
    } else {
        report_item [expr {[um $worst_distance] <= $spare_reach_max}] spare_reach \
            [format "%.2f um (limit %.1f) from %s to spare_g%02d, the farthest of %d registers" \
                [um $worst_distance] $spare_reach_max $worst_register $worst_group $registers]
    }
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures items failed, $open_items open in signoff/pending"
    exit 1
}
puts "check_floorplan: all items passed but $open_items open in signoff/pending"
exit 0
