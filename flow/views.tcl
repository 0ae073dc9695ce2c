# ============================================================
# views.tcl    Abstract and timing model of the final block
# ============================================================

set design   swiftlet_dpe
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------

# A session loads one corner only. With several corners loaded, the
# model of every corner would take the slow clock-to-output. The macro's
# typical view serves all corners and is read last, because the first
# library sets the time unit (ps).
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------
# Final layout and parasitics
# ------------------------------------------------------------

read_db   $::env(BUILD_DIR)/final/$design.odb
read_spef $::env(BUILD_DIR)/final/$design.spef

# The constraints hold the port budgets as numbers, the block's derates
# and case analysis for functional mode, and neither the chip's drivers
# nor the block's clock uncertainty.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Timing model
# ------------------------------------------------------------

# The note goes ahead of the library group, where a reader finds it
# first, so the model is written to a scratch file and then joined.
if {[info exists ::env(LIBERTY)]} {
    set scratch $::env(LIBERTY).model
    write_timing_model -library_name ${design}_$corner -cell_name $design $scratch

    set model [open $scratch]
    set text [read $model]
    close $model
    set note "/* $design timing model at $tag, functional mode only. It holds the
   block's insertion delay and derates and leaves out the block's clock
   uncertainty, which the chip's own clock uncertainty covers.
   Written by make views from
     build   $::env(VIEW_BUILD)
     commit  $::env(VIEW_COMMIT) */"
    set liberty [open $::env(LIBERTY) w]
    puts $liberty $note
    puts -nonewline $liberty $text
    close $liberty
    file delete $scratch
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, M8 and
# M9 of the power mesh included, so the chip routes no signal over the
# block. The supply pins stand on M9.
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
