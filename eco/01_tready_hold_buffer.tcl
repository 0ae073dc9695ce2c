# ============================================================
# 01_tready_hold_buffer.tcl    Hold buffer off the tready trunk
# ============================================================

# hold11355 adds 36 ps at SS to m_axis_tready on its way to tuser, tlast
# and the output FIFO, the worst setup paths in func mode. Every hold path
# through it has at least 37 ps of slack at FF, far more than it adds, so
# it is removed.
set block  [ord::get_db_block]
set buffer [$block findInst hold11355]

# The name belongs to one routed database. A layout routed again may give
# it to another buffer or to none, so the buffer must still be the fourth
# cell from the port. A missing name must stop the stage in any case,
# because remove_buffers without a name strips every buffer in the design.
if {$buffer eq "NULL"} {
    error "hold11355 is not in the database"
}
set nets [list [[$block findBTerm m_axis_tready] getNet]]
set found 0
for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $buffer} {
                set found 1
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [$pin getNet]
                }
            }
        }
    }
    set nets $next
}
if {!$found} {
    error "hold11355 is not within four cells of m_axis_tready"
}

remove_buffers hold11355
