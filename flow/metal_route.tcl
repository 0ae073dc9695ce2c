# ============================================================
# metal_route.tcl    Route only the nets of a metal change
# ============================================================

# The router loads the wires already in a design and may move them to make
# way. Every net that the change did not touch is therefore held as a
# special net, its shapes as special wires, and only the touched nets are
# routed. The session starts from the patched DEF.

set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir  $::env(BUILD_DIR)/eco

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $eco_dir/patched.def

set block [ord::get_db_block]
set touched [split [string trim [read [set file [open $eco_dir/touched.txt]]]] \n]
close $file
set is_touched [dict create]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "metal_route: touched net $name still has wire"
    }
    dict set is_touched $name 1
}

# ------------------------------------------------------------
# Held nets
# ------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via \
                [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_route: $held nets held with $shapes shapes, [llength $touched] to route"

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# The layers of the route stage. Antennas are cured by metal alone,
# because the spares have no diodes.
set cells_before [llength [$block getInsts]]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose

detailed_route \
    -output_drc $eco_dir/route_drc.rpt \
    -bridge_antennas \
    -verbose    1

if {[llength [$block getInsts]] != $cells_before} {
    error "metal_route: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

set unrouted [lmap name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    set name
}]
if {[llength $unrouted]} {
    error "metal_route: nets left without wire: $unrouted"
}

write_def $eco_dir/routed.def
