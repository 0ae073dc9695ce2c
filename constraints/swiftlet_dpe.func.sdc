# ============================================================
# swiftlet_dpe.func.sdc    Functional mode constraints
# ============================================================

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------

# The block is built in two speed grades with one function, one outline
# and one set of pins: 1.125 GHz (releases 1.0 and 1.1) and 1.25 GHz
# (release 1.2). DPE_GRADE names the grade, as a Tcl variable or in the
# environment, and 1125 is taken where it is unset. Only the clk_core
# period is written per grade. The other figures that move with it follow
# from it here, and every line below uses them:
#   - clk_cfg is clk_core divided by two in the PLL, so its period is twice
#     clk_core's;
#   - the setup uncertainty of each clock is 3% of its period, rounded to
#     0.01 ps (clk_pix keeps 2 ns in every grade, so its 60 ps is fixed);
#   - the crossings with clk_pix and the reset inputs are bound by one
#     clk_core period (see their sections).
# Port budgets are set in ns by the specification and do not change with
# the grade.
array set dpe_core_periods {1125 888.889 1250 800.000}
if {[info exists ::DPE_GRADE]} {
    set dpe_grade $::DPE_GRADE
} elseif {[info exists ::env(DPE_GRADE)]} {
    set dpe_grade $::env(DPE_GRADE)
} else {
    set dpe_grade 1125
}
if {![info exists dpe_core_periods($dpe_grade)]} {
    error "swiftlet_dpe.func.sdc: no speed grade '$dpe_grade'"
}
set core_period [format %.3f $dpe_core_periods($dpe_grade)]
set cfg_period  [format %.3f [expr {2 * $core_period}]]
set core_setup_uncertainty [format %.2f [expr {0.03 * $core_period}]]
set cfg_setup_uncertainty  [format %.2f [expr {0.03 * $cfg_period}]]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

# clk_cfg is clk_core divided by two in the PLL and phase-aligned at the
# pins, so the two are timed together in both directions.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
create_clock -name clk_pix  -period 2000.000 [get_ports clk_pix]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $cfg_setup_uncertainty  [get_clocks clk_cfg]
set_clock_uncertainty -setup 60.00 [get_clocks clk_pix]
set_clock_uncertainty -hold   8.00 [get_clocks {clk_core clk_cfg clk_pix}]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# The chip holds scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Pixel stream, clk_pix
set outside [at_mean_arrival clk_pix]
set_input_delay  {*}$outside -max 800 [get_ports pix_*]
set_input_delay  {*}$outside -min   0 [get_ports pix_*]

# Zone sync, clk_core
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 310 [get_ports zs_*]
set_output_delay {*}$outside -min   0 [get_ports zs_*]

# AXI4-Stream, clk_core
set stream_in  [get_ports m_axis_* -filter "direction == input"]
set stream_out [get_ports m_axis_* -filter "direction == output"]
set_input_delay  {*}$outside -max 440 $stream_in
set_input_delay  {*}$outside -min   0 $stream_in
set_output_delay {*}$outside -max 440 $stream_out
set_output_delay {*}$outside -min   0 $stream_out

# AXI4-Lite, clk_cfg
set outside [at_mean_arrival clk_cfg]
set lite_in  [get_ports s_axil_* -filter "direction == input"]
set lite_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay  {*}$outside -max 950 $lite_in
set_input_delay  {*}$outside -min   0 $lite_in
set_output_delay {*}$outside -max 950 $lite_out
set_output_delay {*}$outside -min   0 $lite_out

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------

# The scan ports carry no function while scan_en is low, but the SI pin of
# each chain's first flop keeps its setup check. Each port is timed against
# its chain's clock with the stream interface's budget, so that every port
# has a delay and no exception is needed.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_ends   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 440 $core_chains
set_input_delay  {*}$outside -min   0 $core_chains
set_output_delay {*}$outside -max 440 $core_ends
set_output_delay {*}$outside -min   0 $core_ends

set outside [at_mean_arrival clk_pix]
set_input_delay  {*}$outside -max 440 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[13] scan_in[14]}]
set_output_delay {*}$outside -max 440 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[13] scan_out[14]}]

set outside [at_mean_arrival clk_cfg]
set_input_delay  {*}$outside -max 440 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 440 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------

# With test_mode low the resets reach only the clear pins of the three
# asynchronous stages of each reset synchronizer. The bound of one clk_core
# period brings an assertion to every synchronizer of a reset within one
# core cycle. Release is synchronized, so hold is not checked.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_pix_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------
# Crossings with clk_pix
# ------------------------------------------------------------

# Every crossing ends in a two-stage synchronizer or in a FIFO word that a
# synchronized Gray pointer releases. The bound is one clk_core period
# (888.889 ps at 1.125 GHz, 800 ps at 1.25 GHz), at most half the shortest
# time between two changes of a Gray-coded source (two clk_core periods for
# the read pointer, 2000 ps for the write pointer and the drop count), so
# the first stage never sees two changes in flight. The same bound keeps
# the FIFO words ahead of the write pointer, which reaches the read side
# two clk_core edges after its own bound.
# Hold is not checked across these asynchronous clocks.

# Write pointer, clk_pix to clk_core
set write_pointer_sync [get_cells u_cdc_fifo.u_sync_write_pointer.stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_pix] -to $write_pointer_sync

# Read pointer, clk_core to clk_pix
set read_pointer_sync [get_cells u_cdc_fifo.u_sync_read_pointer.stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync

# FIFO words, read in clk_core
set fifo_words [get_cells u_cdc_fifo.entry*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Core accepts beats, clk_core to clk_pix
set accept_sync [get_cells u_sync_accept.stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $accept_sync
set_false_path -hold -from [get_clocks clk_core] -to $accept_sync

# Receiver recently active, clk_pix to clk_core
set active_sync [get_cells u_sync_active.stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to $active_sync
set_false_path -hold -from [get_clocks clk_pix] -to $active_sync

# Gray-coded drop count, clk_pix to clk_cfg
set drop_sync [get_cells u_sync_drop.stage1*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to $drop_sync
set_false_path -hold -from [get_clocks clk_pix] -to $drop_sync
