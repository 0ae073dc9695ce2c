# ============================================================
# parasitics_extract.tcl    Final layout extracted with chosen settings
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

proc knob {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

if {[knob ODB ""] ne ""} {
    read_db $::env(ODB)
} else {
    set cell_lefs [lmap vt {L SL R} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [knob CELL_LEFS $cell_lefs] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $::env(DEF)
}

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

# Cut resistances in ohms: the platform's setRC.tcl values, and V9 as V8
if {[knob CUTS off] eq "on"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance]"
    }
}

if {[knob CORNER off] eq "on"} {
    define_process_corner -ext_model_index 0 X
}

# Any other command ahead of the extraction
uplevel #0 [knob BEFORE_EXTRACTION ""]

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------

set rules [knob RULES $platform/rcx_patterns.rules]
extract_parasitics -ext_model_file $rules {*}[knob EXTRACT_ARGS ""]
write_spef $::env(SPEF_OUT)
