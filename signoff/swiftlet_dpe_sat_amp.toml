# ============================================================
# swiftlet_dpe_sat_amp.toml    Sign-off of release 1.4, metal-only change
# ============================================================

# The function of release 1.1 with the two changes of eco/sat_amp (the
# patched sources that make sat-amp-src writes), made on the final layout
# of release 1.3 with its spare cells and new wiring on the signal layers
# alone (make final RELEASE=1.4).
include = "signoff/swiftlet_dpe.limits.toml"
design  = "build/swiftlet_dpe_sat_amp/src/design.json"

# The directed abort cases of release 1.2.1 add 9% to the bench's simulated
# time, and its twelve runs took 32.6 to 38.0 s together under load, close to
# the 40 s of the bench's budget. Every tool's time-out is doubled so that a
# loaded host cannot time out a run; no run was shortened.
patience = 2

# clk_cfg is clk_core divided by two in the PLL, phase-aligned at the pins
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/swiftlet_dpe_sat_amp/synth/swiftlet_dpe.synth.v"
def   = "build/swiftlet_dpe_sat_amp/final/swiftlet_dpe.def"
gds   = "build/swiftlet_dpe_sat_amp/final/swiftlet_dpe.gds"

[timing]
max_delay_ns = 0.88889             # crossings with clk_pix and the reset inputs: one clk_core period

# ------------------------------------------------------------
# Metal-only change against the release 1.3 layout
# ------------------------------------------------------------

# Every cell of 1.3, fill and taps included, keeps its master, place and
# orientation, so only the signal metals M1 to M7 and the vias V1 to V6
# between them may differ. The layers key names the layers that must stay
# as they are, so it holds the supply mesh and every layer above the signal
# layers (the block draws nothing on V9 and Pad). Listed with the signal
# layers, as the plan words it, it fails every wire and via that the change
# needs (first 1.4 build: layer/M1 to layer/M7 failed with 17 to 1 changes
# each, all on the 17 touched nets).
[frozen]
start  = "build/swiftlet_dpe_spare/final/swiftlet_dpe.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 changes the function of 1.3 in the metal and via layers alone, with the spare cells of 1.3"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twice the 17 nets that the change touches (specification, Section 16)
[[goal]]
figure = "nets_rerouted"
max    = 34

# The goals of release 1.3, which 1.4 replaces for the chip
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swiftlet_dpe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swiftlet_dpe.shift.sdc"]

# ------------------------------------------------------------
# Ports: the chip's driver and load, shift budgets
# ------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]             # test budget on every port, 40% of clk_scan
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.44]            # each chain's clock, as the stream interface
output_ns = [0.0, 0.44]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_pix_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a three-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_pix_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the resets in step with clk_scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.write_gray*", "u_cdc_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, each into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_zone_seq.zone_open*"]
to     = ["u_sync_accept.stage1*"]
reason = "level flag, zone open (core accepts beats), into the receiver clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix_rx.active*"]
to     = ["u_sync_active.stage1*"]
reason = "level flag, receiver recently active, into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix_rx.drop_count_gray*"]
to     = ["u_sync_drop.stage1*"]
reason = "Gray-coded drop count into the register clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

# The spare cells need no entry here, used or not. Unused inputs sit on tie
# nets and unused outputs drive nothing, and neither is a finding of the
# structure check, which an entry that matches nothing would fail.

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register slave answers every access with OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is tied low in the RTL"

# ------------------------------------------------------------
# Coverage
# ------------------------------------------------------------

[[coverage.exclude]]
module = "dpe_background"
text   = ["clamped_total = next_total[32]"]
reason = "a lane's zone total stays below 2^32: at most 163,840 pairs (16 reads, 8 steps, 8 rows, 160 pairs) of at most 16,376 each"

[[coverage.exclude]]
module = "dpe_zone_seq"
text   = ["default: begin"]
reason = "state is reset to STATE_SWEEP and assigned only the six codes of its type, so codes 6 and 7 never occur"

# ------------------------------------------------------------
# Mutants of the 1.4 change
# ------------------------------------------------------------

# Each rebuilds the patched copy with one more patch on top, which the
# patched bench must catch.

[[fault]]
name  = "mark_late"
build = "make sat-amp-src SAT_AMP_MUTANT=eco/sat_amp/mutants/mark_late.patch"
fails = "bench"

[[fault]]
name  = "one_lane"
build = "make sat-amp-src SAT_AMP_MUTANT=eco/sat_amp/mutants/one_lane.patch"
fails = "bench"

[[fault]]
name  = "id_bit0"
build = "make sat-amp-src SAT_AMP_MUTANT=eco/sat_amp/mutants/id_bit0.patch"
fails = "bench"

[[fault]]
name  = "id_bit1"
build = "make sat-amp-src SAT_AMP_MUTANT=eco/sat_amp/mutants/id_bit1.patch"
fails = "bench"

# ------------------------------------------------------------
# Mutants of the 1.1 change
# ------------------------------------------------------------

# Each goes on top of the 1.1 patches, ahead of those of 1.4.

[[fault]]
name  = "mask_condition"
build = "make sat-amp-src SAT_RANGE_MUTANT=eco/sat_range/mutants/mask_condition.patch"
fails = "bench"

[[fault]]
name  = "mask_field"
build = "make sat-amp-src SAT_RANGE_MUTANT=eco/sat_range/mutants/mask_field.patch"
fails = "bench"

# ------------------------------------------------------------
# Faults of the abort cut and counts
# ------------------------------------------------------------

# The same RTL faults as in release 1.0, patched into rtl/ before the
# copy is made, so that the patches of 1.1 and 1.4 go on top of them.

[[fault]]
patch = "tests/faults/cut_one_beat_late.patch"
build = "make sat-amp-src"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_one_beat_early.patch"
build = "make sat-amp-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_faulty_beat.patch"
build = "make sat-amp-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_after_abort.patch"
build = "make sat-amp-src"
fails = "bench"
