# ============================================================
# extract.tcl    OpenRCX extraction of a routed DEF
# ============================================================

# Run by openroad from the route and final stages when SPEF_EXTRACTOR is
# openroad. It reads the layout as DEF, because openroad cannot read the
# router's database.

set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance. These are the values of
# the platform's setRC.tcl, in ohms, set on the layers because
# set_layer_rc needs a library for its units.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
