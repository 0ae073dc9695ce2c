# ============================================================
# skew_report.tcl    Skew schedule and SRAM clock figures
# ============================================================

# The tables come from scripts/view_timing.tcl on the committed functional
# constraints, the SRAM tables from the ss and ff sessions and the offsets
# from the ss session.
lassign $argv ss_file ff_file offsets_file output build commit

proc fail {message} {
    puts stderr "skew_report: $message"
    exit 1
}

proc read_table {file_name columns} {
    set rows {}
    set channel [open $file_name]
    set text [string trim [read $channel]]
    close $channel
    if {$text eq ""} {
        return {}
    }
    foreach line [split $text "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != $columns} {
            fail "$file_name: unparsed line '$line'"
        }
        lappend rows $fields
    }
    return $rows
}

set ss_rows [read_table $ss_file 7]
set ff_rows [read_table $ff_file 7]
set offsets [read_table $offsets_file 9]
if {![llength $ss_rows] || [llength $ss_rows] != [llength $ff_rows]} {
    fail "the ss and ff tables hold [llength $ss_rows] and [llength $ff_rows] SRAMs"
}

# ------------------------------------------------------------
# Header
# ------------------------------------------------------------

set lines {}
lappend lines "Skew schedule of swiftlet_dpe"
lappend lines ""
lappend lines "Build        $build"
lappend lines "Commit       $commit"
lappend lines "Timing       constraints/swiftlet_dpe.func.sdc on the hand-off netlist and SPEF"
lappend lines ""

# ------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------

lappend lines "1 Scheduled offsets"
lappend lines ""
if {![llength $offsets]} {
    lappend lines "No offset is scheduled."
} else {
    lappend lines [format "%-9s %-40s %9s %9s %9s %9s  %s" \
        clock sinks planned_ps measured gain_ps slack_ps "path and reason"]
    foreach row $offsets {
        lassign $row clock sinks planned measured from to slack gain reason
        lappend lines [format "%-9s %-40s %+9.1f %+9.1f %+9.1f %9s  %s to %s: %s" \
            $clock $sinks $planned $measured $gain $slack $from $to $reason]
    }
}
lappend lines ""

# ------------------------------------------------------------
# SRAM clocks against their read registers
# ------------------------------------------------------------

lappend lines "2 SRAM clocks against their read registers"
lappend lines ""
lappend lines "Arrivals are late rising-edge arrivals at SS. The read slack is the setup"
lappend lines "slack at SS of the worst path from the SRAM's clock pin, which ends at the"
lappend lines "read register named. The hold slacks are the worst at FF into the write-data"
lappend lines "(wd_in) and address (addr_in) pins. All figures are in ps."
lappend lines ""
lappend lines [format "%-30s %8s %8s %8s %8s %8s %8s  %s" \
    sram sram_clk reg_clk reg-sram read_ss wd_ff addr_ff "read register"]

set least_read {}
set least_data {}
set least_address {}
foreach ss_row $ss_rows ff_row $ff_rows {
    lassign $ss_row name sram_clock register_clock read_slack endpoint
    lassign $ff_row ff_name ff_sram_clock ff_register_clock ff_read_slack ff_endpoint data_hold address_hold
    if {$name ne $ff_name} {
        fail "the ss and ff tables differ at $name and $ff_name"
    }
    set bank [regsub {\.u_macro$} $name ""]
    lappend lines [format "%-30s %8.1f %8.1f %+8.1f %8.1f %8.1f %8.1f  %s" \
        $bank $sram_clock $register_clock [expr {$register_clock - $sram_clock}] \
        $read_slack $data_hold $address_hold [regsub {/D$} $endpoint ""]]
    foreach {variable value} [list least_read $read_slack least_data $data_hold least_address $address_hold] {
        if {[set $variable] eq "" || $value < [lindex [set $variable] 0]} {
            set $variable [list $value $bank]
        }
    }
}
lappend lines ""
lappend lines [format "Least read slack at SS %.1f ps (%s), least write-data hold at FF %.1f ps (%s)," \
    {*}$least_read {*}$least_data]
lappend lines [format "least address hold at FF %.1f ps (%s)." {*}$least_address]

# An earlier tap for a bank is the planned remedy for a read cycle that
# misses. It is never added here; a negative figure is only reported.
if {[lindex $least_read 0] >= 0 && [lindex $least_data 0] >= 0 && [lindex $least_address 0] >= 0} {
    lappend lines "Every read cycle and every SRAM input meets timing without an offset."
} else {
    lappend lines "A read cycle or an SRAM input misses timing without an offset."
    puts "attention: [lindex $lines end]"
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "skew_report: $output, [llength $ss_rows] SRAMs, [llength $offsets] offsets"
