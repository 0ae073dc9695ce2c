# ============================================================
# 01_overlapping_buffer.tcl    Bad change, buffer fixed on a flop
# ============================================================

# The buffer is fixed on top of the flop that it drives, where
# legalization may not move it.
set flop [[ord::get_db_block] findInst {u_out.m_axis_tuser$_SDFFE_PP0P_}]
set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins {u_out.m_axis_tuser$_SDFFE_PP0P_/D}] \
    -buffer_name overlap_buffer -net_name overlap_net]
set buffer [sta::sta_to_db_inst $buffer]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus FIRM
