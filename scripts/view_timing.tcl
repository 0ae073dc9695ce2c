# ============================================================
# view_timing.tcl    Timing of the hand-off netlist, one corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set tag      [string toupper $corner]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# A warning or an error in any step below fails the session, so that a
# netlist that links with black boxes, a SPEF that misses nets or a
# constraint that matches nothing never passes for a clean read.
proc checked {step script} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $script} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        puts "FAIL  $step: $message"
        exit 1
    }
    set count [regexp -all -line {^\[(WARNING|ERROR)} $messages]
    if {$count} {
        puts "FAIL  $step: $count warnings or errors"
        exit 1
    }
}

# ------------------------------------------------------------
# Kit views of one corner
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# The SRAM's typical view serves every corner. It is read last, because
# the first library sets the time unit (ps). The RVT buffers model the
# chip's drivers at the ports. The kit's cell views carry timing groups
# from output pins, which the timer reports and skips.
suppress_message STA 1212
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------

checked netlist {
    read_verilog $::env(NETLIST)
    link_design swiftlet_dpe
}

if {[optional SPEF] ne ""} {
    checked parasitics {
        read_spef $::env(SPEF)
    }

    # A driver whose net has no load has no wire either, so only loaded
    # nets must carry parasitics.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        puts "FAIL  parasitics: no annotation summary"
        exit 1
    }
    set missing 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        # The timer takes no port in get_nets -of_objects, and a port's net
        # carries the port's name.
        if {[string first / $name] >= 0} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            puts "no parasitics on loaded net [get_full_name $net] of $name"
            incr missing
        }
    }
    if {$missing} {
        puts "FAIL  parasitics: $missing loaded nets without parasitics"
        exit 1
    }
}

if {[optional SDC] eq ""} {
    puts "PASS  read_back $::env(NETLIST)"
    exit 0
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Port budgets that count from the registers' mean clock arrival are
# placed once the tree counts as built.
set ::clock_tree_built 1
checked constraints {
    read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set figures [dict create \
    setup        [worst max] \
    hold         [worst min] \
    input_setup  [worst max -from [all_inputs]] \
    input_hold   [worst min -from [all_inputs]] \
    output_setup [worst max -to [all_outputs]] \
    output_hold  [worst min -to [all_outputs]]]

# Port groups, each direction apart
foreach group {pix_ zs_ m_axis_ s_axil_ scan_ rst_} {
    set found 0
    foreach direction {input output} {
        set ports [get_ports -quiet $group* -filter "direction == $direction"]
        if {![llength $ports]} continue
        set found 1
        set through [dict get {input -from output -to} $direction]
        dict set figures "$group ${direction}_setup" [worst max $through $ports]
        dict set figures "$group ${direction}_hold"  [worst min $through $ports]
    }
    if {!$found} {
        puts "FAIL  ports: no port matches $group*"
        exit 1
    }
}

set result [open $::env(RESULT) w]
dict for {name figure} $figures {
    puts $result [join [concat [list $name] $figure] "\t"]
    puts [format "%-20s %10s ps  %s to %s" $name {*}$figure]
}
close $result

# ------------------------------------------------------------
# Reference clock arrivals
# ------------------------------------------------------------

# The committed constraints place each port budget against the register
# nearest the clock's mean arrival. Its early and late arrivals turn the
# budgets into numbers against the clock's edge at its port.
proc write_arrival {channel name pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "FAIL  arrivals: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    puts $channel [join [list $name [get_full_name $pin] [format %.6f $early] [format %.6f $late]] "\t"]
}

if {[optional ARRIVALS] ne ""} {
    if {[info commands at_mean_arrival] eq ""} {
        puts "FAIL  arrivals: the constraints place no budget at the mean clock arrival"
        exit 1
    }
    set arrivals [open $::env(ARRIVALS) w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            puts "FAIL  arrivals: no reference register for $name"
            exit 1
        }
        write_arrival $arrivals $name [lindex $words $at+1]
    }
    close $arrivals
}

# The hand-off constraints name the registers found at SS for both delays
# of a port, so the FF session also gives their arrivals here.
if {[optional REFERENCE_PINS] ne ""} {
    set channel [open $::env(REFERENCE_PINS)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set arrivals [open $::env(REFERENCE_ARRIVALS) w]
    foreach line $lines {
        lassign [split $line "\t"] name pin_name
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            puts "FAIL  arrivals: no pin $pin_name of $::env(REFERENCE_PINS)"
            exit 1
        }
        write_arrival $arrivals $name $pin
    }
    close $arrivals
}

# ------------------------------------------------------------
# SRAM read and write timing
# ------------------------------------------------------------

# One line per SRAM: its clock arrival, the arrival at the clock pin of
# the register that ends its worst read path, that path's setup slack,
# and the worst hold slack into its write-data and address pins. The
# arrivals are the late ones at the rising edge, as in the clock tree
# reports.
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL  srams: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    format %.1f $value
}

if {[optional SRAMS] ne ""} {
    set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *]
    if {![llength $macros]} {
        puts "FAIL  srams: no fakeram_256x64 in the netlist"
        exit 1
    }
    set table [open $::env(SRAMS) w]
    foreach name [lsort [lmap macro $macros {get_full_name $macro}]] {
        set clock_pin [get_pins $name/clk]
        set row [list $name [late_arrival $clock_pin]]

        lassign [worst max -from $clock_pin] read_slack start endpoint
        if {$read_slack eq "none"} {
            puts "FAIL  srams: no read path from $name"
            exit 1
        }
        set register_clock [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "is_clock"]
        if {[llength $register_clock] != 1} {
            puts "FAIL  srams: read path of $name ends at $endpoint, no register"
            exit 1
        }
        lappend row [late_arrival $register_clock] [format %.1f $read_slack] $endpoint

        foreach group {wd_in addr_in} {
            set write_slack [lindex [worst min -to [get_pins $name/$group*]] 0]
            if {$write_slack eq "none"} {
                puts "FAIL  srams: no path into $name/$group"
                exit 1
            }
            lappend row [format %.1f $write_slack]
        }
        puts $table [join $row "\t"]
    }
    close $table
}

# ------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------

# Each offset is its sinks' mean arrival against the mean of every
# register and SRAM clock pin of its domain. A capture moved late gains
# the offset on its path, and a launch moved early gains its size.
if {[optional OFFSETS] ne ""} {
    source $::env(SCHEDULE)
    set table [open $::env(OFFSETS) w]
    foreach entry $skew_schedule {
        dict with entry {}
        set sinks_found [get_pins -quiet $sinks]
        if {![llength $sinks_found]} {
            puts "FAIL  offsets: no clock pin matches $sinks"
            exit 1
        }
        set domain [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"]
        foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
            set pin [get_pins [get_full_name $macro]/clk]
            if {[get_name [get_property $pin clocks]] eq $clock} {
                lappend domain $pin
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $domain {late_arrival $pin}]] / [llength $domain]}]
        set moved [expr {[tcl::mathop::+ {*}[lmap pin $sinks_found {late_arrival $pin}]] / [llength $sinks_found]}]
        set measured [expr {$moved - $mean}]
        set path_slack [lindex [worst max -from $from -to $to] 0]
        set gain [expr {[string match $sinks $to] ? $measured : -$measured}]
        puts $table [join [list $clock $sinks $offset [format %.1f $measured] $from $to $path_slack \
            [format %.1f $gain] $reason] "\t"]
    }
    close $table
}

# ------------------------------------------------------------
# Against the committed constraints
# ------------------------------------------------------------

# Setup binds at ss and hold at ff, so each corner's session compares
# every setup or every hold figure, port groups included, and prints the
# others for the record. The hand-off budgets are written to 0.001 ps,
# rounded to the tighter side, and the slacks are printed to 0.001 ps, so
# equal timing reads within 0.002 ps. The limit of 0.01 ps allows for that
# rounding alone, on either side.
if {[optional REFERENCE] ne ""} {
    set bound [dict get {ss setup ff hold} $corner]
    set tolerance [expr {[optional TOLERANCE_PS] ne "" ? $::env(TOLERANCE_PS) : 0.01}]
    set channel [open $::env(REFERENCE)]
    set reference {}
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        dict set reference [lindex $fields 0] [lindex $fields 1]
    }
    close $channel

    set status 0
    dict for {name figure} $reference {
        if {![dict exists $figures $name]} {
            puts "FAIL  $name $mode $corner: missing from the hand-off timing"
            set status 1
        }
    }
    dict for {name figure} $figures {
        set here [lindex $figure 0]
        if {![dict exists $reference $name]} {
            puts "FAIL  $name $mode $corner: missing from $::env(REFERENCE)"
            set status 1
            continue
        }
        set there [dict get $reference $name]
        if {![string is double -strict $here] || ![string is double -strict $there]} {
            set line [format "%s %s %s: hand-off %s, committed %s" $name $mode $corner $here $there]
            set passed [expr {$here eq $there}]
        } else {
            set line [format "%s %s %s: hand-off %+.3f ps, committed %+.3f ps, difference %+.3f ps" \
                $name $mode $corner $here $there [expr {$here - $there}]]
            set passed [expr {abs($here - $there) <= $tolerance}]
        }
        if {[string match "*$bound" $name]} {
            puts [format "%-4s  %s, limit %.3f ps" [expr {$passed ? "PASS" : "FAIL"}] $line $tolerance]
            if {!$passed} {
                set status 1
            }
        } else {
            puts "info  $line"
        }
    }
    exit $status
}
