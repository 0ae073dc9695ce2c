# ============================================================
# swiftlet_dpe_1250.toml    Sign-off of release 1.2, the 1.25 GHz grade
# ============================================================

# The function of release 1.1 (the patched sources that make sat-range-src
# writes), built from synthesis at 1.25 GHz in the outline and with the
# pins of release 1.0. Its design description is the 1.1 one with clock
# periods of 0.8, 1.6 and 2.0 ns (make grade-design RELEASE=1.2), so the
# bench runs at 0.8 ns.
#
# The constraints take the grade from DPE_GRADE in the environment, so this
# configuration runs as DPE_GRADE=1250 signoff run ... (make and the
# project's scripts set it). Without it the constraints give 1.125 GHz and
# the sdc check fails on the clk_core period. A mode's vars would carry the
# grade too, but with them the exceptions check counted each crossing
# exception twice and found one copy matching no path (run record r16).
include = "signoff/swiftlet_dpe_1250.limits.toml"
design  = "build/swiftlet_dpe_1250/design.json"

# The directed abort cases of release 1.2.1 add 9% to the bench's simulated
# time, and its twelve runs took 32.6 to 38.0 s together under load, close to
# the 40 s of the bench's budget. Every tool's time-out is doubled so that a
# loaded host cannot time out a run; no run was shortened.
patience = 2

# clk_cfg is clk_core divided by two in the PLL, phase-aligned at the pins
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/swiftlet_dpe_1250/synth/swiftlet_dpe.synth.v"
def   = "build/swiftlet_dpe_1250/final/swiftlet_dpe.def"
gds   = "build/swiftlet_dpe_1250/final/swiftlet_dpe.gds"

[timing]
max_delay_ns = 0.8                 # crossings with clk_pix and the reset inputs: one clk_core period

# ------------------------------------------------------------
# Drop-in for the 1.0 floorplan of the chip
# ------------------------------------------------------------

# The grade is a new layout, so only what the chip placed and routed
# against stays: ports, pin shapes, pin order, die and core.
[frozen]
start  = "build/swiftlet_dpe/final/swiftlet_dpe.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade drops into the chip floorplan of release 1.0: the same ports, pin shapes and order, die and core"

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
# Mutants of the 1.1 change
# ------------------------------------------------------------

# The grade carries the function of 1.1, so the mutants of its change
# stand here too. Each rebuilds the patched copy with one more patch on
# top, which the patched bench must catch at the grade's clocks.

[[fault]]
name  = "mask_condition"
build = "make sat-range-src SAT_RANGE_MUTANT=eco/sat_range/mutants/mask_condition.patch"
fails = "bench"

[[fault]]
name  = "mask_field"
build = "make sat-range-src SAT_RANGE_MUTANT=eco/sat_range/mutants/mask_field.patch"
fails = "bench"

# ------------------------------------------------------------
# Faults of the abort cut and counts
# ------------------------------------------------------------

# The same RTL faults as in release 1.0, patched into rtl/ before the
# copy is made, so that the change's patches go on top of them.

[[fault]]
patch = "tests/faults/cut_one_beat_late.patch"
build = "make sat-range-src"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_one_beat_early.patch"
build = "make sat-range-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_faulty_beat.patch"
build = "make sat-range-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_after_abort.patch"
build = "make sat-range-src"
fails = "bench"
