# ============================================================
# 01_tready_hold_buffer.tcl    Hold buffer off the tready trunk
# ============================================================

# hold11355 adds 36 ps at SS to m_axis_tready on its way to tuser, tlast
# and the output FIFO, the worst setup paths in func mode. Every hold path
# through it has at least 37 ps of slack at FF, far more than it adds, so
# it is removed. A missing name must stop the stage, because
# remove_buffers without a name strips every buffer in the design.
if {[[ord::get_db_block] findInst hold11355] eq "NULL"} {
    error "hold11355 is not in the database"
}
remove_buffers hold11355
