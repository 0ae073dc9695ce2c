# ============================================================
# setup.tcl    ASAP7 technology, libraries and parasitics
# ============================================================

set design   swiftlet_dpe
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------

# Later stages bring these in with the saved database.
if {![ord::db_has_tech]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
}

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

# The macro has one typical view, which both corners share. It is read
# last because the first library sets the time unit (ps). The RVT buffers
# only model the chip's drivers at the ports.
define_corners ss ff

foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------
# Cells kept out of repair
# ------------------------------------------------------------

# RVT cells only model the port drivers, DFFHQx4 has no scan twin, and
# the fractional drives crowd the pins.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG* DHL* DLL*}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

source $platform/setRC.tcl

# The platform leaves the mesh layers without resistance, which stops
# the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ------------------------------------------------------------
# Stage folders
# ------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db      $build_dir/$stage/$design.odb
    write_def     $build_dir/$stage/$design.def
    write_verilog $build_dir/$stage/$design.v
}

proc load_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage/$design.odb
}
