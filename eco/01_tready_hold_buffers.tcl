# ============================================================
# 01_tready_hold_buffers.tcl    Hold buffers off the tready trunk
# ============================================================

# hold11588 and hold11589 add 52 ps at SS to m_axis_tready on its way to
# tuser and tlast, the worst setup paths in func mode. Together they add
# 25 ps at FF, and every hold path through them has at least 35 ps of
# slack there (43 ps in func), so both are removed.
set names {hold11588 hold11589}
set block [ord::get_db_block]

# The names belong to one routed database. A layout routed again may give
# them to other buffers or to none, so each must still sit within five
# cells of the port. A missing name must stop the stage in any case,
# because remove_buffers without a name strips every buffer in the design.
set near {}
set nets [list [[$block findBTerm m_axis_tready] getNet]]
for {set level 0} {$level < 5} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lappend near [$inst getName]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [$pin getNet]
                }
            }
        }
    }
    set nets $next
}
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        error "$name is not in the database"
    }
    if {$name ni $near} {
        error "$name is not within five cells of m_axis_tready"
    }
}

remove_buffers {*}$names
