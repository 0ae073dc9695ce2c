# ============================================================
# read_cycle_rc.tcl    Extraction of the final layout, own session
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $::env(DEF)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
