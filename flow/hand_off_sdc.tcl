# ============================================================
# hand_off_sdc.tcl    Stand-alone constraints from the committed ones
# ============================================================

# The arrival files come from scripts/view_timing.tcl on the committed
# constraints, one line per clock: name, register clock pin, early and
# late arrival in ps. The SS and FF files hold the register nearest the
# clock's mean arrival at that corner, and the third holds the SS
# registers timed at FF.
lassign $argv sdc_file ss_file ff_file held_file output build commit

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

set arrivals [dict create ss [read_arrivals $ss_file] ff [read_arrivals $ff_file] held [read_arrivals $held_file]]

# OpenSTA keeps one reference pin for the minimum and maximum delay of a
# port and clock edge, and the last set_input_delay or set_output_delay
# sets it for both. Every delay therefore names the SS register, and each
# minimum delay carries the step in early arrival at FF from that register
# to the FF one, so that hold at FF counts from the FF register as with
# the committed constraints.
set steps {}
dict for {clock entry} [dict get $arrivals ss] {
    lassign $entry pin
    foreach corner {ff held} {
        if {![dict exists $arrivals $corner $clock]} {
            fail "no [dict get {ff {FF register} held {FF arrival of the SS register}} $corner] for $clock"
        }
    }
    lassign [dict get $arrivals held $clock] held_pin held_early
    if {$held_pin ne $pin} {
        fail "$held_file times $held_pin for $clock, not $pin"
    }
    lassign [dict get $arrivals ff $clock] ff_pin ff_early
    dict set steps $clock [expr {$ff_early - $held_early}]
}

# A larger minimum delay is kinder to hold on an input and on an output
proc tighter {value} {
    format %.3f [expr {floor($value * 1000.0 + 1e-6) / 1000.0}]
}

# ------------------------------------------------------------
# Latency convention
# ------------------------------------------------------------

set convention {
# Every budget below counts from the clock's arrival at a reference
# register of the block, with the block's own tree propagated, as the
# specification states the budgets. The reference register is the one
# nearest the clock's mean arrival at SS, where setup binds. A timer keeps
# one reference pin for both delays of a port, so each minimum delay also
# holds the FF step: the early arrival at FF of the register nearest the
# mean at FF, where hold binds, less that of the reference register. The
# step is added on inputs and taken off on outputs, rounded to 0.001 ps on
# the tighter side. Times are in ps and loads in fF, the units of the
# kit's cell libraries.
#
#   clock     corner    early     late  register
}
set rows {}
dict for {clock entry} [dict get $arrivals ss] {
    foreach corner {ss held ff} label {SS FF FF} {
        lassign [dict get $arrivals $corner $clock] pin early late
        set role [dict get {ss reference held reference ff {nearest the mean}} $corner]
        lappend rows [format "#   %-9s %-6s %8.3f %8.3f  %s, %s" $clock $label $early $late $role $pin]
    }
    lappend rows [format "#   %-9s FF step %+.3f ps" $clock [dict get $steps $clock]]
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
set grade_block {}
foreach line $lines {
    incr number

    # The grade table is resolved for the grade of this build, and its
    # explanation gives way to the figures.
    if {[regexp {^array set dpe_core_periods } $line]} {
        while {[llength $written] && [string match "#*" [lindex $written end]]} {
            set written [lrange $written 0 end-1]
        }
        set grade_block [list $line]
        continue
    }
    if {[llength $grade_block]} {
        lappend grade_block $line
        if {![regexp {^set cfg_setup_uncertainty } $line]} continue
        set grade [interp create -safe]
        if {[info exists ::env(DPE_GRADE)]} {
            $grade eval [list set ::DPE_GRADE $::env(DPE_GRADE)]
        }
        if {[catch {$grade eval [join $grade_block "\n"]} message]} {
            fail "$sdc_file:$number: grade table: $message"
        }
        lappend written "# Speed grade [$grade eval {set dpe_grade}], resolved from the grade table of $sdc_file"
        foreach name {core_period cfg_period core_setup_uncertainty cfg_setup_uncertainty} {
            lappend written [format "set %-22s %s" $name [$grade eval [list set $name]]]
        }
        interp delete $grade
        set grade_block {}
        continue
    }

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
        if {![dict exists $arrivals ss $clock]} {
            fail "no SS reference register for $clock"
        }
        set pin [string map {[ \\[ ] \\]} [lindex [dict get $arrivals ss $clock] 0]]
        if {$side eq "min"} {
            set step [dict get $steps $clock]
            set budget [tighter [expr {$command eq "set_input_delay" ? $budget + $step : $budget - $step}]]
        }
        lappend written [format "%s%s%s-clock %-8s -reference_pin \[get_pins {%s}\] -%s %8.3f %s" \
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
