# ============================================================
# swiftlet_dpe_1250.limits.toml    1.25 GHz grade limits
# ============================================================

# The 1.25 GHz grade of Swiftlet-DPE carries the function of release 1.1
# and the outline and pins of release 1.0. Only the clk_core and clk_cfg
# periods are shorter; every other limit is that of 1.125 GHz.

kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                  # per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# ------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold 8 ps
# ------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.8               # 1.25 GHz
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 1.6               # 625 MHz, synchronous 1:2 with clk_core
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name           = ["clk_pix"]
modes          = ["func"]
period_ns      = 2.0               # 500 MHz, asynchronous, set by the sensor
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 5.0               # one 200 MHz test clock on all clock ports
uncertainty_ns = [0.008, 0.15]

# ------------------------------------------------------------
# Port budgets, functional mode, as at 1.125 GHz
# ------------------------------------------------------------

[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.80]

[[timing.port]]
name      = ["zs_*"]
modes     = ["func"]
output_ns = [0.0, 0.31]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.95]
output_ns = [0.0, 0.95]

# ------------------------------------------------------------
# Throughput: sustained pixel rate over a sensor burst
# ------------------------------------------------------------

[[goal]]
figure = "bench_burst_msps"
min    = 2000

# ------------------------------------------------------------
# Outline of release 1.0, so that the grade is a drop-in block
# ------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 47710                     # die 308.88 x 154.44 um around a 300.24 x 150.12 um core
