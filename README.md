# Swiftlet-DPE

Swiftlet-DPE is the iToF demodulation and zone-fusion block of a 3D camera
processor. It takes the two-tap samples of a 640x480 sensor that reads one
lit 8-row zone at a time, subtracts the guard-row background, accumulates I
and Q per pixel and frequency in 20 SRAMs, turns the sums into range,
amplitude and confidence with four CORDIC pipelines, blends the row that
adjacent zones share, and sends the depth image in raster order on a 64-bit
AXI4-Stream. It is built in ASAP7 as one flat block of about 50,000 cells and
24 fakeram_256x64 macros, for 1.125 GHz at SS (0.63 V, 100 C), with three
clocks (clk_core, clk_cfg, clk_pix) and two modes (func, shift).

![Layout of release 1.5](doc/layout_1_5.png)

The picture is the routed layout of release 1.5 (final DEF sha256
c5807d376968, run S33 and the release run), drawn by `make picture-release
RELEASE=1.5` without the supply mesh. White squares mark the 64 spare-cell
groups.

## Which release to take

| Chip | Release | Why |
| --- | --- | --- |
| new chip at 1.125 GHz | 1.5 | the 1.4 function laid out anew: hold buffers 2.64% of cell area, SLVT 2.20% of cells, 64 free spare groups |
| chip that has taped out the 1.3 base layers | 1.4 | the same function as a change of M1 to M7 and V1 to V6 on 1.3 |
| chip at 1.25 GHz | 1.2, the grade | the 1.1 function; no spare cells |

Software cannot tell 1.4 from 1.5: both read ID 0x44504532 and behave alike
at every port. Scan patterns and the chain order come from each release's
own netlist, since 1.5 orders its chains by clock leaf. Every release keeps
the die, pins and abstract of 1.0. Releases 1.0, 1.1 and 1.3 are
superseded and stay buildable. The history of each release is in its
release note in `doc/` (`release_notes.rst` for 1.0, then
`release_notes_1_1.rst` to `release_notes_1_5.rst`).

Release 1.5 is signed off. The sign-off command with `--record` on the
build of commit 455ac4f (final DEF sha256 c5807d376968) printed SIGNOFF
PASS (S33), with every goal of its configuration met.
`SIGNOFF_RELEASE_BARS=1.5 make signoff` on a clean checkout of 3d68f26
with an empty build folder rebuilt the five earlier releases to their
released final DEFs and 1.5 to c5807d376968, printed SIGNOFF PASS for 1.5
with the release bars (S34), 1.4 (S35), 1.3 (S36), 1.0 (S37), 1.1 (S38)
and the grade (S39), and passed all 145 of its steps, every project check
on every layout included, in 227.5 min (run record r30; the checkout was
brought to 017254f during S34 for S33's record rows, with documents and
records alone changed). `make ci` passed on a clean checkout of be76991
(44 steps, 19 min 57 s); the commits after it change documents and run
records only.

## Targets

Each figure names the commit and the run that gave it. Runs are described
in `runs/`, and the project's own checks in the specification, Section 17.
The grade's limits are those of 1.0 but for the clock periods and their
uncertainties.

| Target | Limit | 1.5 (455ac4f, S33; 3d68f26, S34) | 1.4 (9d19bde, S27; S28) | 1.2, 1.25 GHz (c8503a4, S15) | State |
| --- | --- | --- | --- | --- | --- |
| Clock, setup at SS, func | 1.125 GHz (1.2: 1.25 GHz), slack >= 0; 1.3 to 1.5: +50 ps | +65.0 ps (TT +174.1, FF +228.3) | +73.2 ps (TT +196.1, FF +245.5) | +66.4 ps (TT +140.7, FF +177.8) | closed |
| Setup, shift mode (200 MHz) | slack >= 0 | +332.3 ps at SS | +452.3 ps at SS | +464.7 ps at SS | closed |
| Hold, both modes, SS to FF | slack >= 0; 1.3 to 1.5: +10 ps | +10.54 ps at FF, +15.3 at TT, +26.2 at SS | +14.05 ps at FF, +20.0 at TT, +30.4 at SS | +1.7 ps at FF | closed |
| Function | specification | 1.4's (amplitude 255 for a saturated pixel, ID 0x44504532) | 1.1's with amplitude 255 and ID 0x44504532 | 1.1's | closed |
| Cells | about 50,000 (ceiling 100,000) | 50,235 synthesized, 57,857 placed with 768 spares | 1.3's cells, 7 spares in use | 51,546 synthesized | closed |
| Cell area, power (1.5 goals) | 1.5: at most 9,760 um2 and 138.8 mW | 9,399.4 um2, 138.2 mW (leakage 3.19 mW) | 10,009.6 um2, 138.8 mW | 147.9 mW at 1.25 GHz | closed |
| Hold-buffer area | under 10% of cell area; 1.5: 6.0% | 2.64% (3,054 cells; 279 on scan stitches), make check-hold-buffers RELEASE=1.5 | 8.78% (10,579 cells; 5,172 on stitches) | 4.84% | closed |
| SLVT share | at most 25% of cells; 1.5: 6.0% | 2.20% of the final netlist (recovery stage: 10.85% to 2.08%) | 9.47% | 10.56% | closed |
| Equivalence of the final netlist | proved | the 1.4 patched RTL, by the build (13 s) and sign-off | the patched RTL, by the build and sign-off | proved by sign-off | closed |
| Outline, pins | die at most 47,710 um2, 2:1; pins of 1.0 | 1.0's die, core and pins (frozen check against 1.0) | 1.3's (frozen check against 1.3) | 1.0's die, core and pins | closed |
| Routing layers | signals M1 to M7, supply M8, M9 | as limited, 0 router violations | as limited; the change on M2 to M5 | as limited | closed |
| Static IR drop | at most 2.5% of 0.63 V per rail | 12.9 mV, 2.05% (estimate), with every M9 strap fed over its length; 14.9 mV, 2.37% (estimate), with the feed of the integration notes, Section 5 (specification, Section 11.3; S40) | 12.9 mV, 2.05% (estimate) | 13.8 mV, 2.19% (estimate) | closed |
| Insertion delay, every clock | at most 350 ps | 303.6 ps clk_core at SS (make check-clock-tree) | 316.0 ps clk_core at SS | 308.8 ps clk_core at SS | closed |
| Skew per domain, clk_cfg against clk_core | 80 ps; within 30 ps | 77.9 ps at SS between two SRAM clock pins, 45.5 at FF; +2.8 ps at SS, -4.1 at FF | 50.8 ps at SS, 26.0 at FF; -10.0 ps at SS | 36.8 ps at SS; +6.0 ps at SS | closed, 1.5 near its limit |
| Scan chains | 16 chains of at most 1,000 flops | reordered by clock leaf: 13 clk_core chains of 922 or 923, 2 clk_pix, 1 clk_cfg; nine chain items pass on the final netlist | 1.3's chains, flush passes | 13 chains, flush passes | closed |
| Spare cells | about 1.5% of the cells, every logic register within 30 um of a group | 768 in 64 groups, all free, reach 24.07 um | 761 free of 768, reach 24.07 um | - | closed |
| Throughput, burst_msps | at least 2000 | 2000 | 2000 | 2000, bench at 0.8 ns | closed |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 (S19) | closed |
| Faults of the project | each caught | 10 of 10 | 10 of 10 | 6 of 6 (S19) | closed |
| Gate simulation | every run on both netlists | all pass | all pass | all pass | closed |
| Bench time, twelve runs together | under 40 s | 44.3 s under load (S33) | 38.9 s under load (S27) | 46.9 s (S19) | open: over 40 s under load; patience 2 in every configuration |
| Equivalence, crossings, DRC, LVS, frozen layout | pass | pass | pass | pass | closed |

## Open items and known limits

- Bench time is near or over the 40 s that the sign-off command asks for
  (44.3 s in 1.5's S33 under load, 38.9 s in 1.4's S27). Every
  configuration doubles the command's time-outs (patience 2) with the
  reason beside it; no run was shortened.
- One control mutant survives in every configuration (the fusion unit's
  late-read select). It is proved equal at the fusion unit's ports under
  the zone order rule (`make proof-fusion-read`, run record r07), and the
  rule is checked in every bench run (`make check-zone-order`).
- In 1.5 the clk_core skew at SS is 77.9 ps against the limit of 80 ps,
  between the clock pins of two SRAMs of lane 0 (1.4: 50.8 ps). The cause
  in the SRAM clock taps was not traced.
- Sign-off places the port budgets on extracted wires, while the route
  stage places them on estimated wires. Release 1.5 repairs again in a
  second session that reads them as sign-off does (run record r29);
  releases 1.0 to 1.4 keep their released layouts.
- `make signoff` runs one sign-off at a time on this 48 GB host, because
  one run peaked at about 26 GB of memory; `SIGNOFF_JOBS=2` serves a
  larger host.
- Scan capture patterns and the chain order come from each release's own
  netlist; 1.5's chain order is a hand-off view.
- The kit has no antenna rules, so the antenna checks of every release
  pass without judging anything.
- Figures that rest on the SRAM views are estimates, because
  fakeram_256x64 has a typical timing view only and no layout. Power and
  IR drop take each SRAM at the power of its Liberty model on the
  workload plus the 2.0 mW of the limits, 5.16 mW each in 1.5. Sign-off
  computes the drop at the typical corner's 0.70 V and prints it as a
  share of that supply; the table gives it against the 0.63 V of the
  budget.
- On an empty build folder, `make final RELEASE=R` for a release other
  than 1.0 needs release 1.0's build first (`make final`), because the
  recursive call that should build it takes the calling release's build
  folder from the environment (run record r31). `make signoff` builds
  release 1.0 first, and `make ci` its floorplan.
- The grade's sign-off configuration takes the grade from DPE_GRADE in the
  environment (run record r16), and it keeps +1.7 ps of hold at FF.
- The bench's directed abort cuts are judged from send times with 6 cycles
  of margin, so a cut wrong by one clock cycle rather than one beat is not
  tested (run record r19).

## Using the block

The project needs the tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.
`build/` holds every generated file and is never committed.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the bench, coverage, mutants and faults of 1.0, 1.1 and 1.4, the grade's bench, and the flows of 1.0, the grade, 1.3 (to placement) and 1.5 (to the clock tree) with their equivalence, floorplan, chain, scan, reset and pin checks, in six lanes side by side |
| `make final RELEASE=R` | one release from the RTL to its final DEF and GDS, R from 1.0 to 1.5 (1.0 without RELEASE); 1.4 and 1.5 also prove the final netlist against their RTL |
| `make views RELEASE=R` | the hand-off views of a built release: GDS, LEF, pins, Liberty per corner, netlist, SPEF, SDC per mode and the skew schedule, with the spare list (1.3 to 1.5) and the chain order (1.5) |
| `make signoff` | every release from a clean checkout, the five earlier final DEFs held to their released sums, the sign-off command on all six (1.5 first) and every project check on each layout; `SIGNOFF_RELEASE_BARS=1.5` adds the release bars, `SIGNOFF_JOBS=2` runs two sign-offs side by side |

The other make targets are listed in `doc/make_targets.rst`. Each
release's settings are in `make/release-R.mk`.

## Repository

| Path | Contents |
| --- | --- |
| `rtl/`, `model/`, `tb/` | RTL, reference model and SRAM and cell models, testbench |
| `constraints/` | functional and shift-mode SDC, with the table of speed grades |
| `flow/` | layout flow, from the floorplan to the GDS and views |
| `eco/` | patches, mutants and change files of the later releases |
| `make/` | one include per release, and the chain and hold-class checks |
| `scripts/`, `tests/` | the project's own checks and their bad inputs, CI and make signoff |
| `tools/` | tool-specific includes, synthesis script, hooks and versions |
| `signoff/` | sign-off configurations and the locked limits of both grades |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and worst-path excerpts |
