# ============================================================
# eco.tcl    Committed layout changes on the routed database
# ============================================================

set change_dir $::env(ECO_DIR)
set changes [lsort [glob -nocomplain -types f -directory $change_dir *.tcl]]
set build_dir $::env(BUILD_DIR)
# Release 1.5 starts from its leakage recovery stage (ECO_FROM), the others
# from the route stage.
set from_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set route_dir  $build_dir/$from_stage
set eco_dir   $build_dir/eco
file mkdir $eco_dir
foreach suffix {odb def v spef failed.odb} {
    file delete $eco_dir/swiftlet_dpe.$suffix
}

# ------------------------------------------------------------
# Empty change list
# ------------------------------------------------------------

# Without changes the routed views are copied as they are, so that the
# final stage reads exactly the routed database.
if {![llength $changes]} {
    foreach suffix {odb def v spef} {
        file copy -force $route_dir/swiftlet_dpe.$suffix $eco_dir/swiftlet_dpe.$suffix
    }
    set report [open $eco_dir/changes.rpt w]
    puts $report "no changes in $change_dir"
    close $report
    puts "eco: no changes in $change_dir, routed database passed through"
    exit 0
}

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/hooks.tcl
load_stage $from_stage

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_modes $::env(SDC) $::env(SHIFT_SDC) [list read_spef $route_dir/$design.spef]

proc report_slack {label} {
    puts "$label:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

report_slack "routed database"

# ------------------------------------------------------------
# Layout snapshots
# ------------------------------------------------------------

# Each cell by master, place and orientation, and each signal net by the
# pins it joins. Comparing two snapshots gives the cells that the changes
# made, resized or moved, and the nets whose pins changed.
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_state {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc changed_keys {before after} {
    set changed {}
    dict for {name value} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $value} {
            lappend changed $name
        }
    }
    return $changed
}

proc removed_keys {before after} {
    lmap name [dict keys $before] {
        if {[dict exists $after $name]} continue
        set name
    }
}

# ------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------

# The same layers and adjustment as the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------
# Changes
# ------------------------------------------------------------

# The routed database carries no fill, but a database from a later stage
# would, and a filler under a new cell stops legalization.
remove_fillers

set cells_before [cell_state]
set nets_before  [net_state]

global_route -start_incremental

foreach change $changes {
    puts "eco: applying [file tail $change]"
    source $change
}

set cells_edited [cell_state]
set edited [changed_keys $cells_before $cells_edited]
set removed [removed_keys $cells_before $cells_edited]
puts "eco: [llength $edited] cells added or resized, [llength $removed] removed"

# ------------------------------------------------------------
# Legalization of what changed
# ------------------------------------------------------------

# Every other placed cell is locked, so only new and resized cells move,
# and each keeps its own status afterwards.
set is_edited [dict create]
foreach name $edited {
    dict set is_edited $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_edited [$inst getName]]} {
        if {![$inst isPlaced]} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_connect

set cells_after [cell_state]
set changed_cells [changed_keys $cells_before $cells_after]
set moved [lmap name $changed_cells {
    if {[dict exists $is_edited $name]} continue
    set name
}]
if {[llength $moved]} {
    error "eco: legalization moved cells that no change touched: $moved"
}

# ------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------

# A net is routed again when its pins changed, or when it reaches a cell
# that is new, resized or moved, whose pin shapes no longer match the wire.
set nets_after [net_state]
set touched [changed_keys $nets_before $nets_after]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set report [open $eco_dir/changes.rpt w]
puts $report "changes:       [lmap change $changes {file tail $change}]"
puts $report "cells changed: [lsort $changed_cells]"
puts $report "cells removed: [lsort $removed]"
puts $report "nets routed:   $touched"
close $report
puts "eco: [llength $changed_cells] cells changed, [llength $removed] removed, [llength $touched] nets to route"

# ------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

detailed_route \
    -output_drc $eco_dir/violations.rpt \
    -verbose    1

hook route_finish $eco_dir

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Every fault is counted before the stage fails, so that one run shows
# them all.
set faults {}

if {[catch {check_placement -verbose -report_file_name $eco_dir/placement.rpt} message]} {
    lappend faults "placement: $message"
    puts "eco: placement check failed, see $eco_dir/placement.rpt"
} else {
    puts "eco: placement check passed"
}

# The router's checker runs on the whole layout once the wiring repair is
# done, because the last route's own report can list markers that the
# repair then cleared.
file delete $eco_dir/drc.rpt
drt::check_drc -output_file $eco_dir/drc.rpt
if {![file exists $eco_dir/drc.rpt]} {
    error "eco: the router's checker wrote no report"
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
puts "eco: router violations $markers, wiring faults [expr {$wiring_faults eq "" ? 0 : $wiring_faults}]"

# ------------------------------------------------------------
# Views and parasitics
# ------------------------------------------------------------

# A failed run leaves its database under another name, so that make never
# takes it for the stage's result.
if {[llength $faults]} {
    write_db $eco_dir/$design.failed.odb
    foreach fault $faults {
        puts "eco: FAIL $fault"
    }
    error "eco: [llength $faults] checks failed, database in $eco_dir/$design.failed.odb"
}

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage eco

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/$design.spef
read_spef $eco_dir/$design.spef

report_slack "after the changes"
