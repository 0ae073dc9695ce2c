# ============================================================
# swiftlet_dpe_recovery.toml    Sign-off of release 1.5, recovery layout
# ============================================================

# The function of release 1.4 (the patched sources that make sat-amp-src
# writes), laid out anew from synthesis at 1.125 GHz in the outline and
# with the pins of release 1.0, with the spare groups of 1.3, scan chains
# made again after the clock tree and SLVT cells swapped back to LVT where
# slack allows (make final RELEASE=1.5).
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
synth = "build/swiftlet_dpe_recovery/synth/swiftlet_dpe.synth.v"
def   = "build/swiftlet_dpe_recovery/final/swiftlet_dpe.def"
gds   = "build/swiftlet_dpe_recovery/final/swiftlet_dpe.gds"

[timing]
max_delay_ns = 0.88889             # crossings with clk_pix and the reset inputs: one clk_core period

# ------------------------------------------------------------
# Drop-in for the 1.0 floorplan of the chip
# ------------------------------------------------------------

# Release 1.5 is a new layout, so only what the chip placed and routed
# against stays: ports, pin shapes, pin order, die and core.
[frozen]
start  = "build/swiftlet_dpe/final/swiftlet_dpe.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 drops into the chip floorplan of release 1.0: the same ports, pin shapes and order, die and core"

# ------------------------------------------------------------
# Goals of release 1.5
# ------------------------------------------------------------

# The goals of releases 1.3 and 1.4, and the area and power that the
# recovery must give back against 1.4 (S27: 10,009.6 um2 and 138.8 mW).
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

[[goal]]
figure = "cell_area_um2"
max    = 9760

[[goal]]
figure = "power_mw"
max    = 138.8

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

# Release 1.5 carries the function of 1.4, so the mutants of its change
# stand here too. Each rebuilds the patched copy with one more patch on top, which the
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
