# ============================================================
# scan_reorder_case.tcl    Bad chains for the reorder's check
# ============================================================

set flow_dir [file dirname [info script]]/../../flow
source $flow_dir/setup.tcl
read_db $::env(TREE_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------
# Clock network queries of the clock-tree stage
# ------------------------------------------------------------

proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------
# Good chains
# ------------------------------------------------------------

# The reorder runs as in the clock-tree stage and must pass its own check.
source $flow_dir/scan_reorder.tcl
lassign [reorder_check] problems good
if {[llength $problems]} {
    puts "FAIL  good_chains          [lindex $problems 0]"
    exit 1
}
puts "PASS  good_chains          [dict size $good] chains"

# Chains joined again in a given order, from their first net to their gate
proc restitch {port flops} {
    set chain [dict get $::good $port]
    set net [dict get $chain head]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_case_qn"]
            [$flop findITerm QN] connect $net
        }
    }
    set gate_input [dict get $chain gate]
    $gate_input disconnect
    $gate_input connect $net
}

proc good_flops {port} {
    dict get $::good $port flops
}

# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------

# The first synchronizer pair on a chain, with the flop after it
set sync_port ""
dict for {port chain} $good {
    set flops [dict get $chain flops]
    for {set index 0} {$index < [llength $flops] - 2} {incr index} {
        if {[regexp $reorder_first_stage [[lindex $flops $index] getName]]} {
            set sync_port  $port
            set sync_index $index
            break
        }
    }
    if {$sync_port ne ""} break
}
if {$sync_port eq ""} {
    puts "FAIL  cases                no synchronizer pair on a chain"
    exit 1
}

# A flop of chain 0 moved into the middle of the chain's first leaf
set flops [good_flops 0]
set first_leaf [[[lindex $flops 0] findITerm CLK] getNet]
set leaf_order ""
if {[[[lindex $flops 1] findITerm CLK] getNet] eq $first_leaf} {
    for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        if {[[$flop findITerm CLK] getNet] ne $first_leaf && ![regexp {u_sync} [$flop getName]]} {
            set leaf_order [linsert [lreplace $flops $index $index] 1 $flop]
            break
        }
    }
}
if {$leaf_order eq ""} {
    puts "FAIL  cases                chain 0 starts with a leaf of one flop or holds one leaf"
    exit 1
}

set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    puts "FAIL  cases                the layout has no spare flop"
    exit 1
}
set spare_tie [[$spare findITerm SI] getNet]

# The spare ties are kept from repair, and the case takes its flop off one.
$spare_tie setDoNotTouch 0

set sync_order [good_flops $sync_port]
set sync_order [lreplace $sync_order [expr {$sync_index + 1}] [expr {$sync_index + 2}] \
    [lindex $sync_order [expr {$sync_index + 2}]] [lindex $sync_order [expr {$sync_index + 1}]]]
set long_move [expr {$scan_max_chain + 2 - [llength [good_flops 0]]}]
set pix_port  [dict get $scan_chains clk_core]

# Each case: name, the broken rule expected, and the faulty order of each
# chain that it changes
set cases [list \
    sync_split     {is not followed by its second stage} [list $sync_port $sync_order] \
    leaf_runs      {takes leaf .* in 2 runs}             [list 0 $leaf_order] \
    long_chain     "over $scan_max_chain" \
        [list 0 [concat [good_flops 0] [lrange [good_flops 1] 0 [expr {$long_move - 1}]]] \
              1 [lrange [good_flops 1] $long_move end]] \
    unbalanced     {differ by more than 2} \
        [list 0 [concat [good_flops 0] [lrange [good_flops 1] 0 1]] 1 [lrange [good_flops 1] 2 end]] \
    wrong_domain   {of 'clk_pix'} \
        [list 0 [concat [good_flops 0] [lrange [good_flops $pix_port] end end]] \
              $pix_port [lrange [good_flops $pix_port] 0 end-1]] \
    spare_on_chain {holds the spare flop}                [list 0 [linsert [good_flops 0] 1 $spare]] \
]

set status 0
foreach {name expected orders} $cases {
    dict for {port flops} $orders {
        restitch $port $flops
    }
    lassign [reorder_check] problems
    set found [lsearch -regexp -inline $problems $expected]
    if {$found ne ""} {
        puts [format "PASS  %-20s %s" $name $found]
    } elseif {[llength $problems]} {
        puts [format "FAIL  %-20s found '%s', not '%s'" $name [lindex $problems 0] $expected]
        set status 1
    } else {
        puts [format "FAIL  %-20s the check passed" $name]
        set status 1
    }

    # Back to the good chains, which must pass again
    dict for {port flops} $orders {
        restitch $port [good_flops $port]
    }
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $spare_tie
    lassign [reorder_check] problems
    if {[llength $problems]} {
        puts [format "FAIL  %-20s not undone: %s" $name [lindex $problems 0]]
        set status 1
    }
}

# The gate left on the second-last flop of chain 0
set flops [good_flops 0]
set gate_input [dict get $good 0 gate]
$gate_input disconnect
$gate_input connect [[[lindex $flops end-1] findITerm QN] getNet]
lassign [reorder_check] problems
set found [lsearch -regexp -inline $problems {chain 0 ends at '2 scan loads}]
if {$found ne ""} {
    puts [format "PASS  %-20s %s" gate_off_last $found]
} else {
    puts [format "FAIL  %-20s found '%s'" gate_off_last [lindex $problems 0]]
    set status 1
}

exit $status
