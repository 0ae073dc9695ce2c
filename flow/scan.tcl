# ============================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================

# Chains per clock domain in port order, so that scan_in[12:0] and
# scan_out[12:0] serve clk_core, ports 14 and 13 clk_pix and port 15 clk_cfg.
# The longest chain the tester takes.
set scan_chains    {clk_core 13 clk_pix 2 clk_cfg 1}
set scan_max_chain 1000

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and threshold. Both
# give QN = !D, so the logic keeps its polarity. SE goes to scan_en, and
# SI holds its own QN until the chains are stitched.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
        }

        set name   [$inst getName]
        set data   [[$inst findITerm D] getNet]
        set clock  [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm QN] getNet]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst

        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_qn]
        }
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        [$scan_inst findITerm D]   connect $data
        [$scan_inst findITerm CLK] connect $clock
        [$scan_inst findITerm QN]  connect $output
        [$scan_inst findITerm SE]  connect $scan_enable
        [$scan_inst findITerm SI]  connect $output
        if {$status ne "NONE"} {
            $scan_inst setLocation $x $y
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

# Clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of each domain are cut into chains of equal length by x. Each
# chain runs north along its west half and back south along its east
# half, so both ends lie near its ports on the south edge. A
# synchronizer's first stage is always followed by its second stage, so
# no chain ends on it and its output reaches only that second stage.
proc stitch_scan_chains {} {
    global scan_chains scan_max_chain
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

    # Scan flops by domain, synchronizer pairs as one unit. Names are
    # compared without the register kind that synthesis appends after $.
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [regsub {\$.*} [$inst getName] {}] $inst
        }
    }
    set first_stage  {(u_sync\w*\W+)stage1\M}
    set second_stage {(u_sync\w*\W+)stage2\M}
    set units {}
    dict for {name inst} $flops {
        if {[regsub $second_stage $name {\1stage1} first] && [dict exists $flops $first]} continue
        set members [list $inst]
        if {[regsub $first_stage $name {\1stage2} second] && [dict exists $flops $second]} {
            lappend members [dict get $flops $second]
        }
        set domain [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $scan_chains $domain]} {
            error "scan: $name is clocked from '$domain', which has no chains"
        }
        lassign [scan_centre $inst] x y
        dict lappend units $domain [list $x $y $members]
    }

    # Chains by location, west to east within each domain
    set chains {}
    dict for {domain count} $scan_chains {
        if {![dict exists $units $domain]} continue
        set domain_units [lsort -integer -index 0 [dict get $units $domain]]
        set total [llength $domain_units]
        puts "scan: $domain has $total flops and synchronizer pairs for $count chains"
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last  [expr {($index + 1) * $total / $count - 1}]
            set strip [lrange $domain_units $first $last]
            set middle [expr {[llength $strip] / 2}]
            set north [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
            set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
            set order {}
            foreach unit [concat $north $south] {
                lappend order {*}[lindex $unit 2]
            }
            if {[llength $order] > $scan_max_chain} {
                puts "scan: warning, a $domain chain holds [llength $order] flops, over $scan_max_chain"
            }
            lappend chains [list $domain $order]
        }
    }
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
    if {[llength $chains] != $ports} {
        error "scan: [llength $chains] chains for $ports scan ports"
    }

    # Ports in order, their slots west to east along the south edge
    set port 0
    set spare_nets {}
    foreach chain $chains {
        lassign $chain domain order
        set scan_in  [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]

        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$flop findITerm QN] getNet]
        }

        # scan_out is gated by scan_en, so that in functional mode it reads
        # 0 after reset instead of the last flop's unreset data.
        set last [lindex $order end]
        set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$port"]
        set gated [odb::dbNet_create $block "scan_out_gated_$port"]
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect $net
        [$gate findITerm Y] connect $gated
        lassign [$last getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $gated
        if {$old ne "NULL"} {
            lappend spare_nets $old
        }
        puts [format "scan: chain %2d  %-8s %4d flops" $port $domain [llength $order]]
        incr port
    }

    # The ties that held scan_out low now drive nothing
    foreach net [lsort -unique $spare_nets] {
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set ties {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $net
        }
    }
}
