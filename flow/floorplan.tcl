# ============================================================
# floorplan.tcl    Die, macro rows, keep-outs and pins
# ============================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ------------------------------------------------------------
# Outline, frozen at RTL freeze
# ------------------------------------------------------------

# The chip plans around these figures, so they no longer follow the
# netlist. The specification's floorplan section derives them.
set core_llx   4.32
set core_lly   2.16
set core_urx 304.56
set core_ury 152.28
set die_urx  308.88
set die_ury  154.44

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, start utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------

# Each row, from the west: halo, five even/odd pairs facing across pin
# channels with back-to-back joints between pairs, then the fusion SRAM
# that holds the zone's last row, against the east core edge with its
# pins facing west.
set channel 6.0
set joint   2.0
set halo    2.0

# Macros by name, whatever separator synthesis put between the levels
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {pattern x y orientation} {
    place_macro -macro_name [find_macro $pattern] \
        -location [list $x $y] -orientation $orientation
}

set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

set north_y [expr {$core_ury - $sram_height}]
set south_y $core_lly

# Lane 0 along the north edge, lane 1 along the south edge. Clock pins
# sit at the top of an unrotated SRAM, so the north row is flipped to
# bring them to the spine.
set fusion_x [expr {$core_urx - $sram_width}]
place_sram {u_fusion0\W+u_sram\W+u_macro} $fusion_x $north_y MX
place_sram {u_fusion1\W+u_sram\W+u_macro} $fusion_x $south_y R0

set odd_x [expr {$fusion_x - $channel - $sram_width}]
for {set pair 4} {$pair >= 0} {incr pair -1} {
    set even_x [expr {$odd_x - $channel - $sram_width}]
    place_sram "u_accum_lane0\\W+u_odd${pair}\\W+u_macro"  $odd_x  $north_y MX
    place_sram "u_accum_lane0\\W+u_even${pair}\\W+u_macro" $even_x $north_y R180
    place_sram "u_accum_lane1\\W+u_odd${pair}\\W+u_macro"  $odd_x  $south_y R0
    place_sram "u_accum_lane1\\W+u_even${pair}\\W+u_macro" $even_x $south_y MY
    lappend channels [list [expr {$even_x + $sram_width}] $odd_x]
    set odd_x [expr {$even_x - $joint - $sram_width}]
}
lappend channels [list [expr {$fusion_x - $channel}] $fusion_x]
set row_start [expr {$odd_x + $sram_width + $joint - $halo}]

# Background SRAMs midway across the west part, pins east toward the
# lanes. The receiver and FIFO keep the strip along the west pins.
set background_x [expr {($core_llx + $row_start - $sram_width) / 2.0}]
place_sram {u_background0\W+u_sram\W+u_macro} $background_x $north_y R180
place_sram {u_background1\W+u_sram\W+u_macro} $background_x $south_y MY

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$channel / 2}]

# Pin channels carry the 139 pins of each facing SRAM out on M4 to M5.
# Cells there would block that access and could get no tap.
foreach span $channels {
    lassign $span left right
    foreach {bottom top} [list $north_y $core_ury $south_y [expr {$south_y + $sram_height}]] {
        odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    }
}

# ------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------

set spine_bottom [expr {$south_y + $sram_height + $halo}]
set spine_top    [expr {$north_y - $halo}]
set clock_corner [expr {$core_llx + 16.0}]

# Pixel stream, zone sync and the pixel clock
set_io_pin_constraint -region left:* -pin_names [get_ports {pix_* zs_* clk_pix rst_pix_n}]

# AXI4-Stream between the macro rows
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [get_ports m_axis_*]

# AXI4-Lite above the register block in the west part
set_io_pin_constraint -region top:0-$row_start -pin_names [get_ports s_axil_*]

# PLL clocks and their resets at the southwest corner
set_io_pin_constraint -region bottom:0-$clock_corner \
    -pin_names [get_ports {clk_core clk_cfg rst_core_n rst_cfg_n}]

# Test controls
set_io_pin_constraint -region bottom:$clock_corner-$die_urx -pin_names [get_ports {scan_en test_mode}]

# Each chain's input and output stand together in a slot of their own
# along the south edge, west to east in chain order.
set chain_count [llength [get_ports scan_in*]]
set slot_width [expr {($die_urx - $clock_corner) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slot_left  [expr {$clock_corner + $chain * $slot_width}]
    set slot_right [expr {$slot_left + $slot_width}]
    set chain_ports [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
    set_io_pin_constraint -region bottom:$slot_left-$slot_right -pin_names $chain_ports
    set_io_pin_constraint -group -order -pin_names $chain_ports
}

# A later layout of the block (another speed grade) drops into the chip's
# floorplan of release 1.0, so it takes every pin shape from the 1.0
# floorplan DEF named by PIN_DEF instead of placing pins anew. A port
# without a placed pin there, or a pin there without a port, stops the run.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
        error "floorplan: no distance units in $def_file"
    }
    if {![regexp {\nPINS ([0-9]+) ;\n(.*?)\nEND PINS} $text -> count section]} {
        error "floorplan: no PINS section in $def_file"
    }
    set scale [expr {[$block getDbUnitsPerMicron] / $def_units}]
    set copied 0
    foreach entry [lrange [regexp -all -inline -lineanchor {^    - [^;]*;} $section] 0 end] {
        if {![regexp {^    - (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s*\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;$} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "floorplan: unparsed pin in $def_file: [string range $entry 0 80]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: $def_file places $name, which the netlist lacks"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
            [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != $count} {
        error "floorplan: $copied of the $count pins of $def_file copied"
    }
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} {
            error "floorplan: port [$bterm getName] has no pin in $def_file"
        }
    }
    puts "floorplan: $copied pins copied from $def_file"
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    copy_pins $::env(PIN_DEF)
} else {
    place_pins -hor_layers M4 -ver_layers M5
}

save_stage floorplan

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------

source [file dirname [info script]]/scan.tcl
swap_scan_flops

save_stage scan
