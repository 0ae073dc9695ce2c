# ============================================================
# 01_missing_cell.tcl    Bad change, resize of an absent cell
# ============================================================

replace_cell u_out.no_such_cell BUFx4_ASAP7_75t_L
