# ============================================================
# check_view_models.tcl    Read-back of the hand-off LEF and Liberty
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   swiftlet_dpe

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# A warning or an error while a view is read fails it.
proc checked {step script} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $script} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        fail "$step: $message"
    }
    set count [regexp -all -line {^\[(WARNING|ERROR)} $messages]
    if {$count} {
        fail "$step: $count warnings or errors"
    }
}

# ------------------------------------------------------------
# Die area of the final layout
# ------------------------------------------------------------

set def_file [open $::env(DEF)]
set die ""
set units ""
while {[gets $def_file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
    }
}
close $def_file
if {$die eq "" || $units eq ""} {
    fail "no units or rectangular DIEAREA in $::env(DEF)"
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
checked "lef $::env(LEF)" {
    read_lef $::env(LEF)
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "lef $::env(LEF): no macro $design"
}
if {![$master isBlock]} {
    fail "lef $::env(LEF): $design is no block"
}
set database_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] * $units / $database_units}] \
    [expr {[$master getHeight] * $units / $database_units}]]
if {$size ne $die} {
    fail "lef $::env(LEF): size $size, die $die in units of 1/$units um"
}

set lef_pins {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$terminal getName]
    }
}
set lef_pins [lsort $lef_pins]
puts "PASS  lef $::env(LEF): block $design of [expr {[lindex $size 0] / double($units)}] by\
    [expr {[lindex $size 1] / double($units)}] um, [llength $lef_pins] signal pins"

# ------------------------------------------------------------
# Timing models
# ------------------------------------------------------------

# Each model must hold the block as one cell with the abstract's pins,
# bus by bus, bit by bit.
proc model_pins {library} {
    set names {}
    foreach pin [get_lib_pins -quiet $library/swiftlet_dpe/*] {
        if {![$pin is_bus]} {
            lappend names [get_name $pin]
            continue
        }
        set members [$pin member_iterator]
        while {[$members has_next]} {
            lappend names [get_name [$members next]]
        }
        $members finish
    }
    lsort -unique $names
}

foreach liberty $::env(LIBERTIES) {
    checked "liberty $liberty" {
        read_liberty $liberty
    }
    set library [file rootname [file tail $liberty]]
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        fail "liberty $liberty: no cell $library/$design"
    }
    set model_pins [model_pins $library]
    if {$model_pins ne $lef_pins} {
        set only_model [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        set only_lef   [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
        fail "liberty $liberty: pins differ from the abstract, model only [lrange $only_model 0 4],\
            abstract only [lrange $only_lef 0 4]"
    }
    puts "PASS  liberty $liberty: cell $design with the abstract's [llength $model_pins] pins"
}
