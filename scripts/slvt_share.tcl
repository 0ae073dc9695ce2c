# ============================================================
# slvt_share.tcl    SLVT share of standard cells in a netlist
# ============================================================

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/slvt_share.tcl NETLIST.v"
    exit 2
}

# Count instances by threshold flavor
array set count {L 0 SL 0 R 0 SRAM 0}
set netlist [open [lindex $argv 0]]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|SL|R|SRAM)\s} $line -> flavor]} {
        incr count($flavor)
    }
}
close $netlist

set total [expr {$count(L) + $count(SL) + $count(R) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "no ASAP7 standard cells found"
    exit 2
}
set share [expr {100.0 * $count(SL) / $total}]

puts [format "%-10s %8s" flavor cells]
foreach flavor {L SL R SRAM} {
    puts [format "%-10s %8d" $flavor $count($flavor)]
}
puts [format "%-10s %8d" total $total]
puts [format "SLVT share %.2f%% (limit %s%%)" $share [format %g $limit_pct]]

exit [expr {$share > $limit_pct}]
