# ============================================================
# scan_reorder.tcl    Scan chains rebuilt by clock leaf
# ============================================================

source [file dirname [info script]]/scan.tcl

set reorder_start [clock milliseconds]

# Height of the bands in which neighbouring leaves are taken by arrival
set reorder_band_um 40.0

# Names as the stitch pairs them, without the register kind after $
set reorder_first_stage  {(u_sync\w*\W+)stage1\M}
set reorder_second_stage {(u_sync\w*\W+)stage2\M}

# ------------------------------------------------------------
# Chain queries
# ------------------------------------------------------------

proc reorder_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {from to} {
    lassign [reorder_point $from] x0 y0
    lassign [reorder_point $to] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Scan inputs, scan_out gates and ports that a net reaches through the
# buffers and inverters that repair has put in
proc reorder_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[string match scan_out_gate_* [$inst getName]]} {
                lappend found [list gate $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# A chain from its scan_in port: the flops in order, the net at the first
# SI, the scan_out gate's input pin and where the walk ended
proc reorder_trace {port} {
    set block [ord::get_db_block]
    set net  [[$block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    set head ""
    set gate ""
    set end ""
    while {$net ne "NULL" && [llength $flops] <= 2 * $::scan_max_chain} {
        set loads [reorder_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind term
        if {$kind eq "port"} {
            set end [$term getName]
            break
        } elseif {$kind eq "gate"} {
            set gate $term
            set net [[[$term getInst] findITerm Y] getNet]
            continue
        }
        if {![llength $flops]} {
            set head [$term getNet]
        }
        lappend flops [$term getInst]
        set net [[[$term getInst] findITerm QN] getNet]
    }
    dict create flops $flops head $head gate $gate end $end
}

# Leaf changes, transitions by arrival at ff and stitch wire of a chain.
# The wire is the half-perimeter of each QN and the next SI, from the
# driver of the chain's first net and up to the scan_out gate.
proc reorder_measure {flops head gate} {
    global reorder_leaf reorder_arrival
    set driver [net_driver $head]
    set from [expr {$driver ne "" ? $driver : [lindex [$head getBTerms] 0]}]
    set wire 0.0
    set changes 0
    set falling 0
    set rising 0
    set previous ""
    foreach flop $flops {
        set wire [expr {$wire + [reorder_distance $from [$flop findITerm SI]]}]
        set from [$flop findITerm QN]
        if {[dict exists $reorder_leaf $flop]} {
            set leaf [dict get $reorder_leaf $flop]
        } else {
            set leaf [[$flop findITerm CLK] getNet]
        }
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
            if {![dict exists $reorder_arrival $leaf] || ![dict exists $reorder_arrival $previous]} {
                set step 0
            } else {
                set step [expr {[dict get $reorder_arrival $leaf] - [dict get $reorder_arrival $previous]}]
            }
            if {$step > 0} {
                incr rising
            } else {
                incr falling
            }
        }
        set previous $leaf
    }
    if {$gate ne ""} {
        set wire [expr {$wire + [reorder_distance $from $gate]}]
    }
    list $changes $falling $rising $wire
}

# ------------------------------------------------------------
# Scan flops, synchronizer pairs and leaves
# ------------------------------------------------------------

# A unit is one flop, or a synchronizer's two stages on the first stage's
# leaf, as {x y members}.
set reorder_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set reorder_flops [regsub {\$.*} [$inst getName] {}] $inst
    }
}

set reorder_leaf   {}
set leaf_units     {}
set leaf_domain    {}
dict for {name inst} $reorder_flops {
    if {[regsub $reorder_second_stage $name {\1stage1} first] && [dict exists $reorder_flops $first]} continue
    set members [list $inst]
    if {[regsub $reorder_first_stage $name {\1stage2} second] && [dict exists $reorder_flops $second]} {
        lappend members [dict get $reorder_flops $second]
    }
    set clock_pin [$inst findITerm CLK]
    set domain [scan_clock_port $clock_pin]
    if {![dict exists $scan_chains $domain]} {
        error "scan_reorder: $name is clocked from '$domain', which has no chains"
    }
    set leaf [$clock_pin getNet]
    foreach member $members {
        dict set reorder_leaf $member $leaf
    }
    lassign [scan_centre $inst] x y
    dict lappend leaf_units $leaf [list $x $y $members]
    dict set leaf_domain $leaf $domain
}

# A leaf's arrival is the late one at ff at its driver's output.
set reorder_arrival {}
dict for {leaf units} $leaf_units {
    set driver [net_driver $leaf]
    if {$driver ne ""} {
        set pin [pin_name $driver]
    } else {
        set pin [pin_name [[lindex $units 0 2 0] findITerm CLK]]
    }
    set arrival [clock_arrival $pin ff]
    if {$arrival eq ""} {
        error "scan_reorder: no clock arrival at $pin"
    }
    dict set reorder_arrival $leaf $arrival
}
puts "scan_reorder: [dict size $reorder_flops] scan flops on [dict size $leaf_units] leaves"

# ------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------

set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
if {$port_count != $chain_count} {
    error "scan_reorder: $port_count scan ports for $chain_count chains"
}

set before {}
for {set port 0} {$port < $chain_count} {incr port} {
    set trace [reorder_trace $port]
    if {[dict get $trace end] ne "scan_out\[$port\]" || [dict get $trace gate] eq ""} {
        error "scan_reorder: chain $port ends at '[dict get $trace end]'"
    }
    dict set before $port $trace
    dict set before $port measure [reorder_measure [dict get $trace flops] [dict get $trace head] [dict get $trace gate]]
}

# ------------------------------------------------------------
# New order
# ------------------------------------------------------------

# Leaves of a domain are cut into its chains by x, as the stitch cuts
# flops, so each chain keeps a strip of the core and its port; the leaf at
# a cut is split by x. Within a chain the leaves run north along the west
# half of the strip and back south along the east half, so both ends lie
# near the ports on the south edge. Along that way the leaves fall into
# bands of reorder_band_um, and within a band they are taken in falling
# arrival, so that most leaf changes go from a later clock to an earlier
# one, where a stitch has hold to spare. The units of a leaf follow one
# another by nearest neighbour from where the previous leaf ended.
set core_y [[$block getCoreArea] yMin]
set band   [expr {round($reorder_band_um * $dbu)}]
set after  {}
set port   0
dict for {domain count} $scan_chains {
    set leaves {}
    set total 0
    dict for {leaf units} $leaf_units {
        if {[dict get $leaf_domain $leaf] ne $domain} continue
        set sum_x 0
        foreach unit $units {
            incr sum_x [lindex $unit 0]
            incr total [llength [lindex $unit 2]]
        }
        lappend leaves [list [expr {$sum_x / [llength $units]}] $leaf]
    }

    # Cuts by x, a leaf at a cut split by x
    set pieces [lrepeat $count {}]
    set index 0
    set filled 0
    foreach entry [lsort -integer -index 0 $leaves] {
        set leaf [lindex $entry 1]
        foreach unit [lsort -integer -index 0 [dict get $leaf_units $leaf]] {
            if {$index < $count - 1 && $filled >= round(($index + 1) * $total / double($count))} {
                incr index
            }
            set chain_pieces [lindex $pieces $index]
            dict lappend chain_pieces $leaf $unit
            lset pieces $index $chain_pieces
            incr filled [llength [lindex $unit 2]]
        }
    }

    foreach chain_pieces $pieces {
        # West half north, east half south, by bands and falling arrival
        set entries {}
        set size 0
        dict for {leaf units} $chain_pieces {
            set sum_x 0
            set sum_y 0
            set flops 0
            foreach unit $units {
                lassign $unit x y members
                incr sum_x $x
                incr sum_y $y
                incr flops [llength $members]
            }
            set x [expr {$sum_x / [llength $units]}]
            set y [expr {$sum_y / [llength $units]}]
            lappend entries [list $x [expr {($y - $core_y) / $band}] [dict get $reorder_arrival $leaf] $flops $leaf]
            incr size $flops
        }
        set west {}
        set east {}
        set filled 0
        foreach entry [lsort -integer -index 0 $entries] {
            if {$filled < $size / 2} {
                lappend west $entry
            } else {
                lappend east $entry
            }
            incr filled [lindex $entry 3]
        }
        set west [lsort -integer -increasing -index 1 [lsort -real -decreasing -index 2 $west]]
        set east [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $east]]

        # Units by nearest neighbour within each leaf
        set trace [dict get $before $port]
        set head_driver [net_driver [dict get $trace head]]
        if {$head_driver ne ""} {
            lassign [reorder_point $head_driver] at_x at_y
        } else {
            lassign [reorder_point [lindex [[dict get $trace head] getBTerms] 0]] at_x at_y
        }
        set order {}
        foreach entry [concat $west $east] {
            set units [dict get $chain_pieces [lindex $entry 4]]
            while {[llength $units]} {
                set nearest 0
                set best 1e18
                for {set index 0} {$index < [llength $units]} {incr index} {
                    lassign [lindex $units $index] x y
                    set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $index
                    }
                }
                set members [lindex $units $nearest 2]
                set units [lreplace $units $nearest $nearest]
                lappend order {*}$members
                lassign [scan_centre [lindex $members end]] at_x at_y
            }
        }
        dict set after $port $order
        puts [format "scan_reorder: chain %2d  %-8s %4d flops on %3d leaves" $port $domain [llength $order] [llength $entries]]
        incr port
    }
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

# Every scan input and scan_out gate input comes off its net first, so
# that no old stitch is left, then the chains are joined in the new order.
set old_nets {}
dict for {port trace} $before {
    foreach flop [dict get $trace flops] {
        set scan_input [$flop findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
    }
    set gate_input [dict get $trace gate]
    lappend old_nets [$gate_input getNet]
    $gate_input disconnect
}

set moved_gates 0
dict for {port order} $after {
    set trace [dict get $before $port]
    set net [dict get $trace head]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # The gate goes beside the last flop, and the legalizer after repair
    # puts it on a free site.
    set gate_input [dict get $trace gate]
    set gate [$gate_input getInst]
    $gate_input connect $net
    set last [lindex $order end]
    $gate setLocation [[$last getBBox] xMax] [[$last getBBox] yMin]
    $gate setOrient [$last getOrient]
    $gate setPlacementStatus PLACED
    incr moved_gates
}

# Buffers and inverters that served only an old stitch, with their nets
set removed_cells 0
set removed_nets {}
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $removed_nets $net] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    dict set removed_nets $net 1
    incr removed_cells
    if {$input ne "NULL"} {
        lappend pending $input
    }
}
puts "scan_reorder: $moved_gates scan_out gates moved, $removed_cells stitch buffers removed"

# ------------------------------------------------------------
# Check from the database
# ------------------------------------------------------------

# Every chain is traced again from its port. The result is the list of
# broken rules and each chain's flops, first net and scan_out gate input.
proc reorder_check {} {
    global scan_chains scan_max_chain reorder_flops reorder_first_stage reorder_second_stage
    set problems {}
    set port_domains {}
    dict for {domain count} $scan_chains {
        lappend port_domains {*}[lrepeat $count $domain]
    }
    set chains {}
    set visited {}
    set leaf_chains {}
    set lengths {}
    for {set port 0} {$port < [llength $port_domains]} {incr port} {
        set trace [reorder_trace $port]
        set flops [dict get $trace flops]
        set planned [lindex $port_domains $port]
        if {[dict get $trace end] ne "scan_out\[$port\]"} {
            lappend problems "chain $port ends at '[dict get $trace end]'"
        }
        if {![llength $flops]} {
            lappend problems "chain $port holds no flop"
            continue
        }
        set gate_input [dict get $trace gate]
        if {$gate_input eq "" || [$gate_input getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
            lappend problems "chain $port: scan_out gate not on the last flop's QN"
        }
        if {[llength $flops] > $scan_max_chain} {
            lappend problems "chain $port holds [llength $flops] flops, over $scan_max_chain"
        }
        dict lappend lengths $planned [llength $flops]

        set runs {}
        set previous ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            set name [regsub {\$.*} [$flop getName] {}]
            if {[string match spare_* $name]} {
                lappend problems "chain $port holds the spare flop $name"
            }
            if {[dict exists $visited $flop]} {
                lappend problems "$name is on chains [dict get $visited $flop] and $port"
            }
            dict set visited $flop $port
            set domain [scan_clock_port [$flop findITerm CLK]]
            if {$domain ne $planned} {
                lappend problems "chain $port ($planned) holds $name of '$domain'"
            }

            # Second stages count on their first stage's leaf
            set leaf [[$flop findITerm CLK] getNet]
            if {[regsub $reorder_second_stage $name {\1stage1} first] && [dict exists $reorder_flops $first]} {
                set leaf [[[dict get $reorder_flops $first] findITerm CLK] getNet]
            }
            if {[regsub $reorder_first_stage $name {\1stage2} second] && [dict exists $reorder_flops $second]} {
                if {[lindex $flops [expr {$index + 1}]] ne [dict get $reorder_flops $second]} {
                    lappend problems "chain $port: $name is not followed by its second stage"
                }
            }
            if {$leaf ne $previous} {
                dict incr runs $leaf
                dict lappend leaf_chains $leaf $port
            }
            set previous $leaf
        }
        if {[regexp $reorder_first_stage [regsub {\$.*} [[lindex $flops end] getName] {}]]} {
            lappend problems "chain $port ends on a synchronizer's first stage"
        }
        dict for {leaf count} $runs {
            if {$count > 1} {
                lappend problems "chain $port takes leaf [$leaf getName] in $count runs"
            }
        }
        dict set chains $port [dict create flops $flops head [dict get $trace head] gate $gate_input leaves [dict size $runs]]
    }

    dict for {domain count} $scan_chains {
        set domain_lengths [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
        if {[llength $domain_lengths] != $count} {
            lappend problems "$domain has [llength $domain_lengths] chains for $count"
        } elseif {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 2} {
            lappend problems "$domain chains of $domain_lengths flops differ by more than 2"
        }
    }
    dict for {leaf ports} $leaf_chains {
        if {[llength [lsort -unique $ports]] > 2} {
            lappend problems "leaf [$leaf getName] is split over chains [lsort -unique $ports]"
        }
    }
    dict for {name inst} $reorder_flops {
        if {![dict exists $visited $inst]} {
            lappend problems "$name is on no chain"
        }
    }
    list $problems $chains
}

lassign [reorder_check] problems checked

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $reorder_start) / 1000.0}]
set report [open $report_dir/scan_reorder.rpt w]
puts $report "Scan chains reordered by clock leaf after the tree, [dict size $reorder_flops] flops on [dict size $leaf_units] leaves"
puts $report "Leaf changes go later to earlier or earlier to later by the late arrival at ff at each leaf's driver."
puts $report "Stitch wire is the half-perimeter of each QN and the next SI, from the scan_in driver to the scan_out gate."
puts $report ""
puts $report [format "%5s %-8s %6s %6s  %7s %7s  %7s %7s  %7s %7s  %9s %9s" \
    "" "" "" "" "leaf" "changes" "later" "earlier" "earlier" "later" "stitch" "wire um"]
puts $report [format "%5s %-8s %6s %6s  %7s %7s  %7s %7s  %7s %7s  %9s %9s" \
    chain domain flops leaves before after before after before after before after]
set totals [lrepeat 10 0]
set port 0
dict for {domain count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        lassign [dict get $before $port measure] changes_before falling_before rising_before wire_before
        if {![dict exists $checked $port]} {
            puts $report [format "%5d %-8s   not traced" $port $domain]
            incr port
            continue
        }
        set chain [dict get $checked $port]
        lassign [reorder_measure [dict get $chain flops] [dict get $chain head] [dict get $chain gate]] \
            changes_after falling_after rising_after wire_after
        set row [list [llength [dict get $chain flops]] [dict get $chain leaves] $changes_before $changes_after \
            $falling_before $falling_after $rising_before $rising_after $wire_before $wire_after]
        puts $report [format "%5d %-8s %6d %6d  %7d %7d  %7d %7d  %7d %7d  %9.1f %9.1f" $port $domain {*}$row]
        set totals [lmap total $totals value $row {expr {$total + $value}}]
        incr port
    }
}
puts $report [format "%5s %-8s %6d %6d  %7d %7d  %7d %7d  %7d %7d  %9.1f %9.1f" total "" {*}$totals]
puts $report ""
puts $report "scan_out gates moved    $moved_gates"
puts $report "stitch buffers removed  $removed_cells"
puts $report [format "run time                %.1f s" $seconds]
puts $report ""
if {[llength $problems]} {
    puts $report "FAIL  [llength $problems] broken rules"
    foreach problem $problems {
        puts $report "  $problem"
    }
} else {
    puts $report "PASS  chains, ports, domains, lengths, synchronizer pairs, leaves and scan_out gates"
}
close $report

if {[llength $problems]} {
    error "scan_reorder: [llength $problems] broken rules, first: [lindex $problems 0] (report $report_dir/scan_reorder.rpt)"
}
puts [format "scan_reorder: %d chains reordered in %.1f s, report %s" $chain_count $seconds $report_dir/scan_reorder.rpt]
