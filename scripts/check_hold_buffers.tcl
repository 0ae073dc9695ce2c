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
        incr by_master([$master getName])
    }
}

if {$cell_area <= 0} {
    puts "FAIL  hold_buffer_share      no standard cells in $::env(DEF)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

puts [format "%-24s %10s" cell count]
foreach master [lsort [array names by_master]] {
    puts [format "%-24s %10d" $master $by_master($master)]
}
puts [format "%-24s %10d" "hold buffers" $hold_count]
puts [format "%-24s %10.1f um2" "hold-buffer area" $hold_area]
puts [format "%-24s %10.1f um2" "standard-cell area" $cell_area]

set detail [format "%.2f%% of standard-cell area (%d cells, %.1f um2), limit %.1f%%" \
    $share $hold_count $hold_area $limit_pct]
if {$share < $limit_pct} {
    puts "PASS  hold_buffer_share      $detail"
} else {
    puts "FAIL  hold_buffer_share      $detail"
    exit 1
}
