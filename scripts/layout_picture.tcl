# ============================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# The supply straps cover the cells at this scale, so they are left out.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set options [list -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]

# ------------------------------------------------------------
# Spares in use and the nets of a change
# ------------------------------------------------------------

# SPARE_USED names the list of spares that a metal-only change uses and
# TOUCHED_NETS the nets that it routed again, one a line. A name that the
# layout lacks stops the picture.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_names {path pattern} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {[regexp $pattern $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used [read_names $::env(SPARE_USED) {^(spare_g[0-9]+_\w+)\s}]
    if {![llength $used]} {
        error "layout_picture: $::env(SPARE_USED) lists no spares"
    }
    foreach name $used {
        if {[$block findInst $name] eq "NULL"} {
            error "layout_picture: $name of $::env(SPARE_USED) is not in the layout"
        }
    }
}

# Wire segments of a net in microns, from its decoded paths. A via keeps
# the path's point, and a new path or junction starts afresh.
proc wire_segments {net} {
    global dbu
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lappend segments [lmap value [concat $last $point] {expr {double($value) / $dbu}}]
            }
            set last $point
        }
    }
    return $segments
}

set segments {}
if {[info exists ::env(TOUCHED_NETS)] && $::env(TOUCHED_NETS) ne ""} {
    set touched [read_names $::env(TOUCHED_NETS) {^\s*(\S+)\s*$}]
    if {![llength $touched]} {
        error "layout_picture: $::env(TOUCHED_NETS) names no nets"
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "layout_picture: net $name of $::env(TOUCHED_NETS) is not in the layout"
        }
        set wires [wire_segments $net]
        if {![llength $wires]} {
            error "layout_picture: net $name of $::env(TOUCHED_NETS) has no wiring"
        }
        lappend segments {*}$wires
    }
}

# A net is traced by squares every step microns, because its wires are
# one pixel wide at this scale and vanish among the others. All rims are
# drawn first, so that no rim covers a neighbour's fill.
proc trace_segments {segments step size colour} {
    foreach pass [list [list black [expr {$size + 3}]] [list $colour $size]] {
        lassign $pass pass_colour pass_size
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1
            set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
            for {set index 0} {$index <= $count} {incr index} {
                set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
                set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
                add_label -position [list $x $y] -anchor center -color $pass_colour -size $pass_size "\u25a0"
            }
        }
    }
}

# ------------------------------------------------------------
# Spare-cell groups
# ------------------------------------------------------------

# Each spare-cell group is marked by a white square with a black rim on
# its centre, because a group is one pixel tall at this scale and no layer
# is drawn in white. A group that holds a spare in use is marked orange,
# over the traced nets.
# Only a session with the GUI draws labels, and it writes no image without
# an area, so the area is the one that a session without the GUI frames:
# the die with a margin of 2.5% of its width.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}

if {[dict size $groups] > 0} {
    if {![gui::enabled]} {
        error "layout_picture: the layout has spare cells, which only a session with -gui draws"
    }
    trace_segments $segments [expr {2 * $resolution}] 4 yellow
    set groups_in_use 0
    dict for {group insts} $groups {
        set x0 1e18
        set y0 1e18
        set x1 -1e18
        set y1 -1e18
        set colour white
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            if {[$inst getName] in $used} {
                set colour orange
            }
        }
        if {$colour eq "orange"} {
            incr groups_in_use
        }
        set centre [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        add_label -position $centre -anchor center -color black -size 14 "\u25a0"
        add_label -position $centre -anchor center -color $colour -size 10 "\u25a0"
    }

    set die [$block getDieArea]
    set margin [expr {0.025 * max([$die dx], [$die dy]) / $dbu}]
    lappend options -area [list [expr {[$die xMin] / double($dbu) - $margin}] \
        [expr {[$die yMin] / double($dbu) - $margin}] [expr {[$die xMax] / double($dbu) + $margin}] \
        [expr {[$die yMax] / double($dbu) + $margin}]]
    puts "layout_picture: [dict size $groups] spare-cell groups drawn, $groups_in_use with spares in use,\
          [llength $segments] wire segments of a change traced"
} elseif {[llength $used] || [llength $segments]} {
    error "layout_picture: spares in use or a change's nets given for a layout without spare cells"
}

save_image {*}$options $::env(PICTURE)

# ------------------------------------------------------------
# Close-up of a change
# ------------------------------------------------------------

# With CLOSEUP, the spares in use and the traced nets are drawn again at
# CLOSEUP_RESOLUTION over their own extent with a margin of 5 um, each
# spare in use as an orange square on its cell.
if {[info exists ::env(CLOSEUP)] && $::env(CLOSEUP) ne ""} {
    if {![llength $used] || ![llength $segments]} {
        error "layout_picture: a close-up needs SPARE_USED and TOUCHED_NETS"
    }
    set closeup_resolution [expr {[info exists ::env(CLOSEUP_RESOLUTION)] ? $::env(CLOSEUP_RESOLUTION) : 0.2}]
    gui::clear_labels

    set xs {}
    set ys {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set centres {}
    foreach name $used {
        set box [[$block findInst $name] getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        lappend centres $centre
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
    }

    trace_segments $segments [expr {2 * $closeup_resolution}] 4 yellow
    foreach centre $centres {
        add_label -position $centre -anchor center -color black -size 14 "\u25a0"
        add_label -position $centre -anchor center -color orange -size 10 "\u25a0"
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - 5}] [expr {[tcl::mathfunc::min {*}$ys] - 5}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 5}] [expr {[tcl::mathfunc::max {*}$ys] + 5}]]
    save_image -resolution $closeup_resolution -area $area \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(CLOSEUP)
    puts "layout_picture: close-up of [llength $used] spares in use over [lmap value $area {format %.1f $value}] um"
}
