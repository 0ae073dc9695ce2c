# ============================================================
# floorplan_picture.tcl    Placed layout with units, pins and clocks
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Scale in um per pixel. Text is sized in points, so the width of a
# character and the pitch of text lines in um follow from the scale.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.45}]
set text_size  9
set char_width [expr {6.5 * $resolution}]
set line_pitch [expr {16 * $resolution}]

# ------------------------------------------------------------
# Standard cells by unit
# ------------------------------------------------------------

# Cells are too small to be drawn at this scale, so the cells of each unit
# are highlighted and show as an area in the group's colour. Buffers and
# the glue at the top level stay undrawn. The legend takes the viewer's
# highlight colours, lightened for groups 5 and 6, whose dark green and
# dark magenta would not read on black.
set unit_groups {
    0 #00ff00 CORDIC             {u_cordic*}
    1 #ffff00 {fusion, output}   {u_fusion* u_out}
    2 #00ffff {unwrap, confidence} {u_unwrap* u_confidence*}
    3 #ff00ff {accumulate lanes} {u_accum_lane*}
    4 #ff0000 background         {u_background*}
    5 #00a000 {pixel input}      {u_pix_rx u_cdc_fifo u_unpack}
    6 #c060c0 {sequencer, registers} {u_zone_seq u_csr}
}

set unit_of [dict create]
foreach {group colour title patterns} $unit_groups {
    foreach pattern $patterns {
        dict set unit_of $pattern $group
    }
}
set highlighted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set unit [lindex [split $name ./] 0]
    dict for {pattern group} $unit_of {
        if {[string match $pattern $unit]} {
            gui::highlight_inst $name $group
            incr highlighted
            break
        }
    }
}
if {$highlighted == 0} {
    error "floorplan_picture: no cell matches a unit"
}

# ------------------------------------------------------------
# SRAM marks
# ------------------------------------------------------------

# Accumulator banks are marked E or O with their index, the background
# SRAMs BG and the shared-row SRAMs S, each with its lane.
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_accum_lane(\d)\.u_(even|odd)(\d)\.} $name -> lane kind index]} {
        set mark [string toupper [string index $kind 0]]$index
    } elseif {[regexp {^u_background(\d)\.} $name -> lane]} {
        set mark BG$lane
    } elseif {[regexp {^u_fusion(\d)\.} $name -> lane]} {
        set mark S$lane
    } else {
        error "floorplan_picture: no mark for SRAM $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x [expr {$y + $line_pitch / 2}]] -anchor center -color black -size $text_size $mark
    add_label -position [list $x [expr {$y - $line_pitch / 2}]] -anchor center -color black -size $text_size \
        [$inst getOrient]
    incr macros
}

# ------------------------------------------------------------
# Port groups by edge
# ------------------------------------------------------------

# Clock entries are drawn in orange, every other group in white.
set port_groups {
    {clk_core, clk_cfg}   {clk_core clk_cfg}     #ffa000
    clk_pix               {clk_pix}              #ffa000
    {rst_core_n, rst_cfg_n} {rst_core_n rst_cfg_n} white
    rst_pix_n             {rst_pix_n}            white
    pix_*                 {pix_*}                white
    zs_*                  {zs_*}                 white
    m_axis_*              {m_axis_*}             white
    s_axil_*              {s_axil_*}             white
    scan_*                {scan_*}               white
    test_mode             {test_mode}            white
}

set port_labels {}
foreach {title patterns colour} $port_groups {
    set low  ""
    set high ""
    set sides {}
    set layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                set x0 [expr {[$box xMin] / double($dbu)}]
                set y0 [expr {[$box yMin] / double($dbu)}]
                set x1 [expr {[$box xMax] / double($dbu)}]
                set y1 [expr {[$box yMax] / double($dbu)}]
                if {$x0 <= $die_x0} {
                    set side west
                } elseif {$x1 >= $die_x1} {
                    set side east
                } elseif {$y0 <= $die_y0} {
                    set side south
                } elseif {$y1 >= $die_y1} {
                    set side north
                } else {
                    error "floorplan_picture: pin $name lies inside the die"
                }
                lappend sides $side
                set along [expr {$side in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
                if {$low eq "" || $along < $low} {
                    set low $along
                }
                if {$high eq "" || $along > $high} {
                    set high $along
                }
            }
        }
    }
    if {![llength $sides]} {
        error "floorplan_picture: no port matches $patterns"
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        error "floorplan_picture: ports $patterns lie on the edges '$sides'"
    }
    set text "$title [join [lsort -unique $layers] /]"
    lappend port_labels [list $sides [expr {($low + $high) / 2}] $text $colour]
}

# Labels along an edge stand outside it, clear of the pin markers. Clock
# labels are placed first, at their pins. West and east labels then take
# the free line nearest their pins, and north and south labels the first
# row in which they overlap no other.
proc place_labels {labels side} {
    global die_x0 die_y0 die_x1 die_y1 char_width line_pitch text_size
    set labels [lsort -real -index 1 [lsearch -all -inline -index 0 $labels $side]]
    set clocks [lsearch -all -inline -glob -index 2 $labels clk_*]
    set others [lsearch -all -inline -not -glob -index 2 $labels clk_*]
    set taken {}
    set row_ends {}
    foreach label [concat $clocks $others] {
        lassign $label side along text colour
        if {$side in {west east}} {
            set step 0
            while 1 {
                set free 1
                foreach used $taken {
                    if {abs($along + $step - $used) < $line_pitch} {
                        set free 0
                    }
                }
                if {$free} break
                set step [expr {$step > 0 ? -$step : $line_pitch - $step}]
            }
            set along [expr {$along + $step}]
            lappend taken $along
            if {$side eq "west"} {
                add_label -position [list [expr {$die_x0 - 7}] $along] -anchor "right center" \
                    -color $colour -size $text_size $text
            } else {
                add_label -position [list [expr {$die_x1 + 7}] $along] -anchor "left center" \
                    -color $colour -size $text_size $text
            }
            continue
        }
        set half [expr {[string length $text] * $char_width / 2 + 2}]
        set row 0
        while {$row < [llength $row_ends] && [lindex $row_ends $row] > $along - $half} {
            incr row
        }
        lset row_ends $row [expr {$along + $half}]
        if {$side eq "south"} {
            set y [expr {$die_y0 - 8 - $row * $line_pitch}]
        } else {
            set y [expr {$die_y1 + 8 + $row * $line_pitch}]
        }
        add_label -position [list $along $y] -anchor center -color $colour -size $text_size $text
    }
}

foreach side {west north east south} {
    place_labels $port_labels $side
}

# ------------------------------------------------------------
# Legend and picture
# ------------------------------------------------------------

set x $die_x0
set y [expr {$die_y0 - 6 - 4 * $line_pitch}]
foreach {group colour title patterns} $unit_groups {
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $text_size $title
    set x [expr {$x + ([string length $title] + 4) * $char_width}]
}

set margin_x 50
set picture_area [list [expr {$die_x0 - $margin_x}] [expr {$y - $line_pitch}] \
                      [expr {$die_x1 + $margin_x}] [expr {$die_y1 + 4 * $line_pitch}]]
save_image -resolution $resolution -area $picture_area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)

puts "floorplan_picture: $highlighted cells in [expr {[llength $unit_groups] / 4}] units, $macros SRAMs, [llength $port_labels] port groups"
