# ============================================================
# leakage_tt.tcl    Standard-cell leakage of a layout at TT
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set layout   $::env(LAYOUT)

if {![file exists $layout]} {
    error "leakage: $layout is missing"
}

# ------------------------------------------------------------
# Typical libraries
# ------------------------------------------------------------

# Leakage needs neither constraints nor parasitics. The macro has only its
# typical view, read so that every instance links.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $layout
}

# ------------------------------------------------------------
# Leakage by instance
# ------------------------------------------------------------

# An instance without a Liberty cell would count as no leakage, so it
# stops the script.
set scene     [lindex [sta::scenes] 0]
set cells     0
set cell_watt 0.0
set macros    0
set macro_watt 0.0
set unlinked  {}

foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        lappend unlinked [get_full_name $inst]
        continue
    }
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        incr macros
        set macro_watt [expr {$macro_watt + $leakage}]
    } else {
        incr cells
        set cell_watt [expr {$cell_watt + $leakage}]
    }
}

if {[llength $unlinked]} {
    error "leakage: [llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}
if {$cells == 0 || $cell_watt <= 0.0} {
    error "leakage: no standard-cell leakage in $layout"
}

puts [format "leakage: standard cells %d  %.3f uW  macros %d  %.3f uW" \
    $cells [expr {$cell_watt * 1e6}] $macros [expr {$macro_watt * 1e6}]]
