# ============================================================
# hand_off_sdc.tcl    Stand-alone constraints from the committed ones
# ============================================================

# The arrival files come from scripts/view_timing.tcl on the committed
# constraints at ss and ff, one line per clock: name, reference register
# pin, early and late arrival in ps.
lassign $argv sdc_file ss_file ff_file output build commit

proc fail {message} {
    puts stderr "hand_off_sdc: $message"
    exit 1
}

proc read_arrivals {file_name} {
    set found {}
    set channel [open $file_name]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
            fail "$file_name: unparsed line '$line'"
        }
        lassign $fields clock pin early late
        dict set found $clock [list $pin $early $late]
    }
    close $channel
    if {![dict size $found]} {
        fail "$file_name holds no clock"
    }
    return $found
}

set arrivals [dict create ss [read_arrivals $ss_file] ff [read_arrivals $ff_file]]

# ------------------------------------------------------------
# Latency convention
# ------------------------------------------------------------

set convention {
# Every budget below counts from the clock's arrival at a reference
# register of the block, with the block's own tree propagated, as the
# specification states the budgets. The reference register is the one
# nearest the clock's mean arrival, at SS for the maximum delays and at FF
# for the minimum delays, where setup and hold bind. A timer then removes
# the clock-path pessimism that a path shares with the reference register,
# as it does with the committed constraints. Times are in ps and loads in
# fF, the units of the kit's cell libraries.
#
#   clock     corner    early     late  reference register
}
set rows {}
foreach corner {ss ff} {
    dict for {clock entry} [dict get $arrivals $corner] {
        lassign $entry pin early late
        lappend rows [format "#   %-9s %-6s %8.1f %8.1f  %s" $clock [string toupper $corner] $early $late $pin]
    }
}
set convention "[string trim $convention]\n[join $rows \n]"

# ------------------------------------------------------------
# Committed constraints, line by line
# ------------------------------------------------------------

set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel

set placed {}
set written {}
set budgets 0
set number 0
foreach line $lines {
    incr number

    # Banner
    if {$number == 2} {
        if {![regexp {^#\s+(\S+)\s+(.*\S)\s*$} $line -> name description]} {
            fail "$sdc_file:2: no banner"
        }
        lappend written "# $name    $description, stand-alone"
        continue
    }
    if {$number == 3} {
        lappend written $line ""
        lappend written "# Written by flow/hand_off_sdc.tcl from $sdc_file with"
        lappend written "# the clock arrivals of the build below. It sources no file and is not"
        lappend written "# edited by hand."
        lappend written "#"
        lappend written "#   build   $build"
        lappend written "#   commit  $commit"
        continue
    }

    # The helper gives way to the stated convention.
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend written $convention
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set placed $variable $clock
        continue
    }

    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
            $line -> indent command gap variable side budget objects]} {
        if {![dict exists $placed $variable]} {
            fail "$sdc_file:$number: \$$variable is not placed at a mean arrival"
        }
        if {![string is double -strict $budget]} {
            fail "$sdc_file:$number: budget '$budget' is no number"
        }
        set clock [dict get $placed $variable]
        set corner [expr {$side eq "max" ? "ss" : "ff"}]
        if {![dict exists $arrivals $corner $clock]} {
            fail "no $corner reference register for $clock"
        }
        set pin [string map {[ \\[ ] \\]} [lindex [dict get $arrivals $corner $clock] 0]]
        lappend written [format "%s%s%s-clock %-8s -reference_pin \[get_pins {%s}\] -%s %6.1f %s" \
            $indent $command $gap $clock $pin $side $budget $objects]
        incr budgets
        continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$|^\s*source\s} $line]} {
        fail "$sdc_file:$number: unparsed line '$line'"
    }
    lappend written $line
}

if {!$budgets} {
    fail "$sdc_file places no port budget"
}

set channel [open $output w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "hand_off_sdc: $output, $budgets port delays"
