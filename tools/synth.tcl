# ============================================================
# synth.tcl    gatesyn script for swiftlet_dpe
# ============================================================

# Arguments from tools.mk: an iteration count of "rtl" keeps the RTL default
lassign $argv out_dir iterations threads sdc_file
set sources [lrange $argv 4 end]
set top     swiftlet_dpe

file mkdir $out_dir

# ------------------------------------------------------------
# Libraries: SS corner, LVT and SLVT, SRAM last
# ------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The RVT buffers are read only to model the chip's port driver.
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

# Every flop must have a scan twin (SDFHx*), so DFFHQx4 and the falling-edge
# and latch cells are barred. DFFASRHQNx1 stays for the asynchronous stages
# of the reset synchronizers. Clock gates come only from the RTL, which
# instantiates them, so the ICG cells are left free.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DHL* DLL* SDF*
    *_ASAP7_75t_R
}

# ------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------

# Registers keep their names and values, so that the netlist can be
# followed register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders so that cells can be counted and placed by unit.
# Wrappers, synchronizers and the crossing FIFO are flattened into the top.
set_keep_hierarchy {
    dpe_pix_rx dpe_unpack dpe_background dpe_accum_lane dpe_cordic
    dpe_unwrap dpe_confidence dpe_fusion dpe_out dpe_zone_seq dpe_csr
}

set_thread_count $threads

# ------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------

if {$iterations ne "rtl"} {
    read_rtl -parameter CORDIC_ITERATIONS=$iterations
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The port budgets count from the mean clock arrival at the registers, so
# the estimate takes the clock tree as zero depth. Otherwise every input
# would gain, and every output lose, the delay of the tree. Paths between
# registers get 5% on top of the sign-off derate, as room for placement.
set_layout_estimate -figures {latency 0 derate 0.05}

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.synth.v
write_register_record -flat $out_dir/$top.registers.tsv

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

report_results                > $out_dir/$top.results.rpt
report_cell_usage -flat       > $out_dir/$top.cells.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_checks -path_count 50  > $out_dir/$top.paths.rpt
report_check_types -violators > $out_dir/$top.electrical.rpt
report_self_check             > $out_dir/$top.self_check.rpt

# Cells by unit: the first level of each cell name
set count [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    dict incr count $unit
}
set report [open $out_dir/$top.units.rpt w]
puts $report [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-16s %8d" $unit [dict get $count $unit]]
}
puts $report [format "%-16s %8d" total [llength [get_cells *]]]
close $report
