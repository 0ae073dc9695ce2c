# ============================================================
# metal_eco.tcl    Metal-only change on a final database
# ============================================================

source [file dirname [info script]]/setup.tcl
load_stage route

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir
foreach name [list $design.odb $design.v $design.spef patched.def touched.txt routed.def spliced.def] {
    file delete $eco_dir/$name
}

# ------------------------------------------------------------
# Layout snapshots
# ------------------------------------------------------------

# Each cell by master, place, orientation and status, and each signal net
# by the pins it joins
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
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

# ------------------------------------------------------------
# Changes
# ------------------------------------------------------------

set changes [lsort [glob -nocomplain -types f -directory $::env(ECO_DIR) *.tcl]]
if {![llength $changes]} {
    error "metal_eco: no change scripts in $::env(ECO_DIR)"
}

set cells_before [cell_state]
set nets_before  [net_state]

foreach change $changes {
    puts "metal_eco: applying [file tail $change]"
    source $change
}

# ------------------------------------------------------------
# Base layers unchanged
# ------------------------------------------------------------

set cells_after [cell_state]
set cell_changes {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend cell_changes "removed $name"
    } elseif {[dict get $cells_after $name] ne $state} {
        lappend cell_changes "changed $name: $state -> [dict get $cells_after $name]"
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend cell_changes "added $name"
    }
}
if {[llength $cell_changes]} {
    error "metal_eco: the change touched cells:\n[join $cell_changes \n]"
}
puts "metal_eco: [dict size $cells_after] cells, none added, removed, moved or resized"

# ------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------

# A net is routed again when its pins changed; new nets have none yet.
set nets_after [net_state]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        error "metal_eco: the change removed net $name"
    }
}
set touched [lsort $touched]

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set report [open $eco_dir/touched.txt w]
puts $report [join $touched \n]
close $report
puts "metal_eco: [llength $touched] nets to route: $touched"

write_def $eco_dir/patched.def
