# ============================================================
# check_hold_buffers.tcl    Hold-buffer share of standard-cell area
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Share of standard-cell area, in percent
set limit_pct [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

# ------------------------------------------------------------
# Areas
# ------------------------------------------------------------

# Hold repair names its buffers hold<N>, and the delay cells on the SRAM
# input trunks are hold_trunk<N>. Fillers, taps and end caps are no logic
# and stay out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_insts {}
array set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        lappend hold_insts $inst
        incr by_master([$master getName])
    }
}

if {$cell_area <= 0} {
    puts "FAIL  hold_buffer_share      no standard cells in $::env(DEF)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

# ------------------------------------------------------------
# Classes
# ------------------------------------------------------------

# A hold cell is classed by the pins where its chain of hold cells ends.
# The SRAM input trunk cells and any chain that reaches an SRAM pin are
# SRAM. A chain that also ends at logic inputs, ports or other register
# pins is logic, and one that reaches a register D pin is in the D class.
# Only a chain that ends at scan inputs alone is a scan stitch, so that
# the class holds the cells that exist for the chains and nothing else.
set classes {stitch "scan stitches" data "register D pins" sram "SRAM pins and trunks" logic "logic"}

proc hold_class {inst} {
    if {[string match hold_trunk* [$inst getName]]} {
        return [list sram 0]
    }
    set ends {}
    set pending [list $inst]
    set passed {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending cell]
        if {[dict exists $passed [$cell getName]]} continue
        dict set passed [$cell getName] 1
        if {[string match hold_trunk* [$cell getName]]} {
            return [list sram 0]
        }
        set output [$cell findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            dict set ends logic 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^hold} [$load getName]]} {
                lappend pending $load
            } elseif {[$master isBlock]} {
                dict set ends sram 1
            } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "SI"} {
                dict set ends stitch 1
            } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
                dict set ends data 1
            } else {
                dict set ends logic 1
            }
        }
    }
    set on_scan [dict exists $ends stitch]
    foreach class {sram logic data stitch} {
        if {[dict exists $ends $class]} {
            return [list $class $on_scan]
        }
    }
    return [list "" 0]
}

set unclassed {}
set also_on_scan 0
foreach class [dict keys $classes] {
    set class_count($class) 0
    set class_area($class) 0.0
}
foreach inst $hold_insts {
    lassign [hold_class $inst] class on_scan
    if {$class eq ""} {
        lappend unclassed [$inst getName]
        continue
    }
    set master [$inst getMaster]
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$on_scan && $class ne "stitch"} {
        incr also_on_scan
    }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

puts [format "%-24s %10s" cell count]
foreach master [lsort [array names by_master]] {
    puts [format "%-24s %10d" $master $by_master($master)]
}
puts [format "%-24s %10s %10s" class count "area, um2"]
set classed_count 0
set classed_area 0.0
dict for {class title} $classes {
    puts [format "%-24s %10d %10.1f" $title $class_count($class) $class_area($class)]
    incr classed_count $class_count($class)
    set classed_area [expr {$classed_area + $class_area($class)}]
}
puts [format "%-24s %10d %10.1f" "all classes" $classed_count $classed_area]
puts "$also_on_scan hold cells of the other classes also reach scan inputs"
puts [format "%-24s %10d" "hold buffers" $hold_count]
puts [format "%-24s %10.1f um2" "hold-buffer area" $hold_area]
puts [format "%-24s %10.1f um2" "standard-cell area" $cell_area]

set status 0
if {[llength $unclassed] > 0} {
    puts "FAIL  hold_buffer_classes    [llength $unclassed] hold cells without a class: [lrange $unclassed 0 3]"
    set status 1
} elseif {$classed_count != $hold_count || abs($classed_area - $hold_area) > 0.05} {
    puts [format "FAIL  hold_buffer_classes    classes hold %d cells, %.1f um2, of %d cells, %.1f um2" \
        $classed_count $classed_area $hold_count $hold_area]
    set status 1
} else {
    puts "PASS  hold_buffer_classes    $hold_count hold cells in [dict size $classes] classes"
}

set detail [format "%.2f%% of standard-cell area (%d cells, %.1f um2), limit %.1f%%" \
    $share $hold_count $hold_area $limit_pct]
if {$share < $limit_pct} {
    puts "PASS  hold_buffer_share      $detail"
} else {
    puts "FAIL  hold_buffer_share      $detail"
    set status 1
}
exit $status
