# ============================================================
# swiftlet_dpe.shift.sdc    Scan shift mode constraints
# ============================================================

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------

# The tester drives one 200 MHz clock into all three clock pins, so every
# register of the block shifts on clk_scan.
create_clock -name clk_scan -period 5000 [get_ports {clk_core clk_cfg clk_pix}]

set_clock_uncertainty -setup 150 [get_clocks clk_scan]
set_clock_uncertainty -hold    8 [get_clocks clk_scan]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# test_mode stays high through a whole test, so that every reset comes
# straight from its port.
set_case_analysis 1 [get_ports test_mode]

# scan_en is timed as a test input, because it falls before a capture and
# rises after it. It must reach every scan flop, clock gate and scan_out
# gate within one test period at SS and hold at FF. Left free, it also
# brings in the clock gates' enable checks, whose paths all start in
# clk_core. The D paths stay as they were, because the kit's scan flop
# keeps a check on D for either value of SE.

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

# Every port is timed against clk_scan with one test budget of 2 ns, 40% of
# the period, on each side: scan chains, scan_en, resets and functional
# interfaces.
set outside [at_mean_arrival clk_scan]
set test_inputs  [delete_from_list [all_inputs] [get_ports {clk_core clk_cfg clk_pix test_mode}]]
set test_outputs [all_outputs]
set_input_delay  {*}$outside -max 2000 $test_inputs
set_input_delay  {*}$outside -min    0 $test_inputs
set_output_delay {*}$outside -max 2000 $test_outputs
set_output_delay {*}$outside -min    0 $test_outputs
