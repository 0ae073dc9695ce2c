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
# Spare-cell groups
# ------------------------------------------------------------

# Each spare-cell group is marked by a white square with a black rim on
# its centre, because a group is one pixel tall at this scale and no layer
# is drawn in white. Only a session with the GUI draws labels, and it
# writes no image without an area, so the area is the one that a session
# without the GUI frames: the die with a margin of 2.5% of its width.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
    dict for {group insts} $groups {
        set x0 1e18
        set y0 1e18
        set x1 -1e18
        set y1 -1e18
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set centre [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        add_label -position $centre -anchor center -color black -size 14 "\u25a0"
        add_label -position $centre -anchor center -color white -size 10 "\u25a0"
    }

    set die [$block getDieArea]
    set margin [expr {0.025 * max([$die dx], [$die dy]) / $dbu}]
    lappend options -area [list [expr {[$die xMin] / double($dbu) - $margin}] \
        [expr {[$die yMin] / double($dbu) - $margin}] [expr {[$die xMax] / double($dbu) + $margin}] \
        [expr {[$die yMax] / double($dbu) + $margin}]]
    puts "layout_picture: [dict size $groups] spare-cell groups drawn"
}

save_image {*}$options $::env(PICTURE)
