# ============================================================
# spares.tcl    Spare-cell groups for metal-only changes
# ============================================================

# Release 1.3 (specification, Section 15) carries groups of spare cells, so
# that a later change of the function can be made in the metal and via
# layers alone. Each group is one row of twelve abutted cells in the main
# (LVT) flavour: two inverters, a buffer, two NOR2, an AOI21, a scan flop,
# two NAND2, an OAI21, and the group's tie-low and tie-high cells at its
# two ends. Every spare input is on one of the group's two tie nets, at the
# level that does not control its gate, so that a change can take a gate
# with fewer inputs without moving a tie, and every output is open. The
# flop's clock, data, scan input and scan enable are tied low, so it is no
# sink of a clock tree and on no scan chain.
#
# The groups are placed on the first legal placement, after the scan chains
# are stitched and before setup repair, the clock trees and routing, which
# must leave them where they are: they are fixed, and the gates and tie nets
# are kept out of repair. Cells that a group covers move aside at the next
# legalization. The flops are left free of that mark, because the
# tree builder stops on a kept flop; being fixed and unclocked, no step of
# the flow moves or resizes them.
#
# Where the groups go, in three passes over the registers' positions:
#   1. a grid of SPARE_PITCH over the core: every grid point with a logic
#      register within SPARE_REACH gets a group at the nearest legal spot;
#   2. a group beside any register still further than SPARE_REACH less
#      SPARE_REACH_SLACK from every group, which leaves room for the moves
#      of legalization and repair;
#   3. groups up to SPARE_GROUPS where the data-path registers (lanes,
#      finalize, fusion and output) are densest for the groups already there.
# A legal spot lies on a standard-cell row, clear of fixed cells (taps,
# end caps, macros and other groups) and of placement blockages (the SRAM
# pin channels). Rows under a macro or in its halo were cut at the
# floorplan, so no group can reach either.

# The group, west to east: instance suffix, cell, and the tie of each input
set spare_group {
    tielo   TIELOx1_ASAP7_75t_L  {}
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
    tiehi   TIEHIx1_ASAP7_75t_L  {}
}

# The tie cells' outputs
set spare_tie_pins {tielo L tiehi H}

# Registers of the data path, where most later changes fall
set spare_datapath_pattern {^(u_accum_lane|u_cordic|u_unwrap|u_confidence|u_fusion|u_out)}

proc spare_env {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

proc spare_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Width of one group in database units
proc spare_group_width {} {
    global spare_group
    set db [ord::get_db]
    set width 0
    foreach {suffix cell ties} $spare_group {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell in the libraries"
        }
        incr width [$master getWidth]
    }
    return $width
}

# Free spans of every row: the row less the fixed cells and the
# placement blockages that overlap it. Each entry is
# {row_y row_height orientation site_x site_width {{x0 x1} ...}}.
proc spare_free_rows {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]

    # Obstacles by the row slots that they overlap
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set slots [dict create]
    foreach box $boxes {
        set first [expr {([$box yMin] - [$core yMin]) / $pitch}]
        set last  [expr {([$box yMax] - 1 - [$core yMin]) / $pitch}]
        for {set slot $first} {$slot <= $last} {incr slot} {
            dict lappend slots $slot [list [$box xMin] [$box xMax]]
        }
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set slot [expr {([$box yMin] - [$core yMin]) / $pitch}]
        set cuts {}
        if {[dict exists $slots $slot]} {
            foreach cut [dict get $slots $slot] {
                lassign $cut cut0 cut1
                if {$cut0 < [$box xMax] && $cut1 > [$box xMin]} {
                    lappend cuts $cut
                }
            }
        }
        set spans {}
        set x [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut0 cut1
            if {$cut0 > $x} {
                lappend spans [list $x $cut0]
            }
            set x [expr {max($x, $cut1)}]
        }
        if {$x < [$box xMax]} {
            lappend spans [list $x [$box xMax]]
        }
        set site [$row getSite]
        lappend rows [list [$box yMin] [expr {[$box yMax] - [$box yMin]}] [$row getOrient] \
            [$box xMin] [$site getWidth] $spans]
    }
    return $rows
}

# The legal spot nearest to (x, y), in database units, for a group of the
# given width with one free site on each side:
# {x y orientation distance row_height}.
# Empty if no row within max_distance has room.
proc spare_nearest_spot {rows x y width max_distance} {
    set best {}
    set best_distance $max_distance
    foreach row $rows {
        lassign $row row_y row_height orientation row_x site_width spans
        set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
        if {$dy >= $best_distance} continue
        foreach span $spans {
            lassign $span span0 span1
            # Lowest and highest legal left edge, on the row's sites
            set low  [expr {$span0 + $site_width}]
            set high [expr {$span1 - $site_width - $width}]
            set low  [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$row_x + (($high - $row_x) / $site_width) * $site_width}]
            if {$high < $low} continue
            set left [expr {round($x - $width / 2.0)}]
            set left [expr {$row_x + round(double($left - $row_x) / $site_width) * $site_width}]
            set left [expr {min(max($left, $low), $high)}]
            set dx [expr {abs($left + $width / 2.0 - $x)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $left $row_y $orientation $distance $row_height]
            }
        }
    }
    return $best
}

# Takes a placed group's span out of its row, so that no other group or
# fixed cell can take it.
proc spare_take_span {rows spot width} {
    lassign $spot left row_y
    set right [expr {$left + $width}]
    set taken {}
    foreach row $rows {
        lassign $row y height orientation row_x site_width spans
        if {$y == $row_y} {
            set kept {}
            foreach span $spans {
                lassign $span span0 span1
                if {$span1 <= $left || $span0 >= $right} {
                    lappend kept $span
                    continue
                }
                if {$span0 < $left} { lappend kept [list $span0 $left] }
                if {$span1 > $right} { lappend kept [list $right $span1] }
            }
            set spans $kept
        }
        lappend taken [list $y $height $orientation $row_x $site_width $spans]
    }
    return $taken
}

# ------------------------------------------------------------
# Registers
# ------------------------------------------------------------

# Centre of every logic register, and whether it is in the data path.
# Clock gates are not registers of the logic, and spares are not logic.
proc spare_registers {} {
    global spare_datapath_pattern
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}] \
            [regexp $spare_datapath_pattern [$inst getName]]]
    }
    return $registers
}

# Distance from each register to its nearest group centre, largest first
# as {distance x y}
proc spare_reach {registers centres} {
    set worst {0 0 0}
    foreach register $registers {
        lassign $register x y
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
        }
    }
    return $worst
}

# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

# Creates group number index at a spot, fixed, and returns its centre.
proc spare_create_group {index spot width} {
    global spare_group spare_tie_pins
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $spot left row_y orientation distance row_height

    set prefix [format spare_g%02d $index]
    set tie_nets [dict create \
        low  [odb::dbNet_create $block ${prefix}_low] \
        high [odb::dbNet_create $block ${prefix}_high]]

    set x $left
    foreach {suffix cell ties} $spare_group {
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orientation
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]

        if {[dict exists $spare_tie_pins $suffix]} {
            set level [expr {$suffix eq "tielo" ? "low" : "high"}]
            [$inst findITerm [dict get $spare_tie_pins $suffix]] connect [dict get $tie_nets $level]
        }
        foreach {pin level} $ties {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "spares: $cell has no pin $pin"
            }
            $iterm connect [dict get $tie_nets $level]
        }
        # Repair keeps off the gates; the flop stays free (see the header)
        if {$suffix ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    foreach level {low high} {
        [dict get $tie_nets $level] setDoNotTouch 1
    }
    return [list [expr {$left + $width / 2.0}] [expr {$row_y + $row_height / 2.0}]]
}

proc place_spare_groups {} {
    set target     [spare_env SPARE_GROUPS 64]
    set pitch      [spare_dbu [spare_env SPARE_PITCH 36.0]]
    set reach      [spare_dbu [spare_env SPARE_REACH 30.0]]
    set reach_slack [spare_dbu [spare_env SPARE_REACH_SLACK 4.0]]
    set radius     [spare_dbu 15.0]
    set block [ord::get_db_block]
    set core  [$block getCoreArea]

    set width     [spare_group_width]
    set rows      [spare_free_rows]
    set registers [spare_registers]
    set spots   {}
    set centres {}

    # Pass 1: the grid
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            set spot [spare_nearest_spot $rows $x $y $width [expr {$pitch / 2.0}]]
            if {![llength $spot]} continue
            lassign $spot left row_y
            set cx [expr {$left + $width / 2.0}]
            set served 0
            foreach register $registers {
                lassign $register rx ry
                if {hypot($rx - $cx, $ry - $row_y) <= $reach} {
                    set served 1
                    break
                }
            }
            if {!$served} continue
            lappend spots $spot
            lappend centres [list $cx $row_y]
            set rows [spare_take_span $rows $spot $width]
        }
    }
    set grid_groups [llength $spots]

    # Pass 2: reach, with room for later moves
    set reach_groups 0
    while 1 {
        lassign [spare_reach $registers $centres] distance x y
        if {$distance <= $reach - $reach_slack} break
        set spot [spare_nearest_spot $rows $x $y $width $reach]
        if {![llength $spot] || $reach_groups >= $target} {
            error [format "spares: a register at (%.1f, %.1f) um is %.1f um from every group" \
                [spare_um $x] [spare_um $y] [spare_um $distance]]
        }
        lassign $spot left row_y
        lappend spots $spot
        lappend centres [list [expr {$left + $width / 2.0}] $row_y]
        set rows [spare_take_span $rows $spot $width]
        incr reach_groups
    }

    # Pass 3: where the data path is densest for the groups already there.
    # Candidates lie on a grid of a third of the pitch; each scores its
    # data-path registers within the radius (others count a quarter),
    # shared among the groups within the radius and itself. A candidate
    # serves once, and none closer than a third of the pitch to a group.
    set step [expr {$pitch / 3}]
    set candidates {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set weight 0.0
            foreach register $registers {
                lassign $register rx ry datapath
                if {hypot($rx - $x, $ry - $y) <= $radius} {
                    set weight [expr {$weight + ($datapath ? 1.0 : 0.25)}]
                }
            }
            if {$weight > 0} {
                lappend candidates [list $x $y $weight]
            }
        }
    }
    while {[llength $spots] < $target} {
        set best {}
        set best_score 0.0
        foreach candidate $candidates {
            lassign $candidate x y weight
            set near 1
            set nearest 1e18
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                set nearest [expr {min($nearest, $distance)}]
                if {$distance <= $radius} {
                    incr near
                }
            }
            if {$nearest < $step} continue
            set score [expr {$weight / $near}]
            if {$score > $best_score} {
                set best_score $score
                set best $candidate
            }
        }
        if {![llength $best]} break
        set candidates [lsearch -all -inline -not -exact $candidates $best]
        lassign $best x y
        set spot [spare_nearest_spot $rows $x $y $width $radius]
        if {![llength $spot]} continue
        lassign $spot left row_y
        lappend spots $spot
        lappend centres [list [expr {$left + $width / 2.0}] $row_y]
        set rows [spare_take_span $rows $spot $width]
    }
    set density_groups [expr {[llength $spots] - $grid_groups - $reach_groups}]

    # The groups, numbered from the south-west
    set index 0
    foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
        spare_create_group $index $spot $width
        incr index
    }
    global_connect

    lassign [spare_reach $registers $centres] distance
    puts [format "spares: %d groups (%d on the grid, %d for reach, %d by data-path density), %d cells, \
largest distance from a register to a group %.1f um before setup repair" \
        $index $grid_groups $reach_groups $density_groups [expr {$index * 12}] [spare_um $distance]]
    return $index
}
