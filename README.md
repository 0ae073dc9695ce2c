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

![Layout of swiftlet_dpe](doc/layout.png)

The picture is the routed layout of the release run S05 (commit 4e4827d),
drawn by `scripts/layout_picture.tcl` (`make picture-final`) with
PICTURE_RESOLUTION=0.5, without the supply mesh.
The placed floorplan, with the macros, pin sides and clock entries, is
`doc/floorplan.png`, drawn by `make picture-floorplan`. The routed layout
of the 1.25 GHz grade, whose final DEF equals that of run S15 (sha256
819c899885c2), is `doc/layout_1250.png`, drawn the same way with
`RELEASE=1.2`.

**Release 1.3, with spare cells and +14 ps of hold at FF, is signed off.**
It is the function of release 1.1 built anew from synthesis at 1.125 GHz
in the 1.0 die with the 1.0 pins copied shape by shape (specification,
Section 15; `make final RELEASE=1.3`), with 64 fixed groups of twelve
spare cells for later metal-only changes, every logic register within
24.1 um of a group, hold repaired to 14 ps in every repair step with 55 ps
of setup kept, and OpenRCX extraction in the route and final stages, so
that its hand-off SPEF is the extraction that sign-off times. `SIGNOFF_RELEASE_BARS=1.3 make signoff` on
commit 97e7d67, from a clean checkout with an empty build folder, rebuilt
the final DEFs of 1.0, 1.1 and the grade as released (sha256
17373495c99d, 8ed19c5fc097 and 819c899885c2) and that of 1.3 as in S21
(d702e162ba62), and printed SIGNOFF PASS for 1.3 with the release bars
(S22), for 1.0 (S23) and for 1.1 (S24), with every one of the project's own
checks passing on all four layouts. The grade's sign-off (S25) failed its
faults check on a full disk, an error of the sign-off command's own copy
step; after old builds were removed, the same command on the same build
printed SIGNOFF PASS (S26, run record r23). `make ci` passed on a clean checkout of 5c40f7b
(34 steps, 17 min 39 s, beside a sign-off run); no later commit changes a
file that it reads.
The RTL, the 1.1 patches, the constraints, the bench, the model and both
limits files are unchanged, and releases 1.0, 1.1 and 1.2 keep their
margins and the router's extraction.

![Layout of release 1.3](doc/layout_1_3.png)

The picture is the routed layout of release 1.3 (final DEF sha256
d702e162ba62, run S21), drawn by `make picture-final RELEASE=1.3` with
PICTURE_RESOLUTION=0.5, with each spare group marked by a white square.

Release 1.2.1, a testbench update, was signed off on commit 2ef8e52 (S17
to S19, run record r19).

Release 1.2, the 1.25 GHz grade, was signed off on commit c8503a4 (S13 to
S16, run record r17).

Release 1.1 differs from 1.0 in one point: a pixel that is saturated for
finalize leaves with range 0 as well as conf 0 (specification, Sections
4.6 and 4.7). It is a base-layer ECO on the 1.0 final layout: 34 new cells
beside their registers, 68 nets routed again, and every 1.0 cell, pin and
clock buffer in place (`eco/sat_range`, run record R12). The 1.0 RTL stays
frozen in `rtl/`; the change, its model and its bench are patches that make
applies to a copy.

Release 1.2 is the function of 1.1 built anew from synthesis at 1.25 GHz
(clk_cfg 625 MHz) in the 1.0 die, with the 1.0 pins copied shape by shape
(specification, Section 14; `make final RELEASE=1.2`). Only the clk_core
period is written per grade, in the functional constraints. A chip at
1.125 GHz should take release 1.3: it has the function, pins and
abstract of 1.1, keeps +14.1 ps of hold at FF inside the block against
1.1's 3.9 ps, hands off the parasitics that it was signed off with, and
carries spare cells, for 1.1 points more utilization (mostly hold
buffers), 20 ps less setup slack at SS and 0.4 mW. A chip at 1.25 GHz takes release 1.2,
which was not signed off at 1.125 GHz. The release notes are
`doc/release_notes.rst`, `doc/release_notes_1_1.rst`,
`doc/release_notes_1_2.rst`, `doc/release_notes_1_2_1.rst` and
`doc/release_notes_1_3.rst`.

## Targets

Each figure names the commit and the run that produced it. The runs are
described in `runs/`. Release 1.1 is built with `RELEASE=1.1` and the
grade with `RELEASE=1.2`; the grade's limits are those of 1.0 but for the
clock periods and their uncertainties.

| Target | Limit | 1.0: measured (4e4827d, S05) | 1.1: measured (5fbf471, S10) | 1.2: measured (c8503a4, S15) | 1.3: measured (97e7d67, S22) | State |
| --- | --- | --- | --- | --- | --- | --- |
| Clock, setup at SS, func | 1.125 GHz (1.2: 1.25 GHz), slack >= 0 | +93.6 ps (TT +211.1, FF +252.6) | +93.6 ps (TT +210.0, FF +252.0) | +66.4 ps at 1.25 GHz (TT +140.7, FF +177.8) | +73.2 ps (TT +197.2, FF +245.3) | closed |
| Setup, shift mode (200 MHz) | slack >= 0 | +494.9 ps at SS (scan_en to scan_out[14]) | +494.9 ps at SS | +464.7 ps at SS | +452.3 ps at SS | closed |
| Hold, both modes, SS to FF | slack >= 0 | +3.9 ps at FF | +3.9 ps at FF | +1.7 ps at FF | +14.05 ps at FF, +19.0 at TT, +30.4 at SS (goal +10 ps) | closed |
| Cells | about 50,000 (ceiling 100,000) | 50,172 synthesized | 1.0's cells and 34 added by the ECO | 51,546 synthesized | 50,340 synthesized, and 768 spare cells added in the layout | closed |
| CORDIC_ITERATIONS | 12 to 18, nearest 50,000 cells | 14 (865d8c0, R05) | 14 | 14 | 14 | closed |
| SLVT share | at most 25% of cells | 9.53% of the routed netlist | 9.52% | 10.56% | 9.47% of the routed netlist, spares included | closed |
| Outline, frozen | die at most 47,710 um2, 2:1, 54% | 308.88 x 154.44 um die (47,703 um2), 54.31% | unchanged (frozen check) | the 1.0 die and core (frozen check against 1.0), 54.62% | the 1.0 die and core (frozen check against 1.0), 54.35% at the floorplan | closed |
| Pins | those of 1.0 for later releases | placed at the floorplan | unchanged (frozen check) | copied from 1.0; DEF pins and LEF equal to 1.0's | copied from 1.0; DEF pins and LEF equal to 1.0's | closed |
| Routing layers | signals M1 to M7, supply M8, M9 | as limited, 0 router violations | as limited, 0 router violations | as limited, 0 router violations | as limited, 0 router violations | closed |
| Static IR drop | at most 2.5% per rail | 1.85% (estimate, SRAM typical view) | 1.85% (estimate) | 1.97% (estimate) | 1.85% (estimate) | closed |
| Insertion delay, every clock | at most 350 ps | 296.6 ps clk_core at SS, SRAMs included | 296.6 ps, clock tree unchanged | 308.8 ps clk_core at SS | 316.0 ps clk_core at SS | closed |
| Skew per domain | at most 80 ps | 48.2 ps clk_core at SS, 27.1 at FF | 48.2 ps at SS, 27.1 at FF | 36.8 ps at SS, 25.6 at FF | 50.9 ps at SS, 26.0 at FF | closed |
| clk_cfg against clk_core | within 30 ps | +14.6 ps at SS, +6.8 at FF | +14.6 ps at SS, +6.8 at FF | +6.0 ps at SS, -0.8 at FF | -10.0 ps at SS, -10.1 at FF | closed |
| Scheduled offsets | within 150 ps, listed | none needed, least SRAM read slack 245.5 ps at SS (91f7266, make views on S05) | none needed (5fbf471, make views RELEASE=1.1 on S10) | none needed, least SRAM read slack 159.7 ps at SS (make views RELEASE=1.2 on S15) | none needed, least SRAM read slack 237.4 ps at SS (make views RELEASE=1.3 on the layout of S21 and S22) | closed |
| Hold-buffer area | under 10% of cell area | 4.76% | 4.76% | 4.84% | 8.78% | closed |
| Scan chains | 16 chains of at most 1,000 flops | 13 clk_core chains of 921 to 926 | unchanged, flush through all 16 passes | 13 clk_core chains of 921 to 926, flush through all 16 passes | 13 clk_core chains of 921 to 926, 13,376 scan flops, spare flops on none, flush through all 16 passes | closed |
| scan_en in shift | setup at SS, hold at FF | +494.9 ps to scan_out, +2061.5 ps to the SE pins at SS, hold +3.9 ps at FF | the same | +464.7 ps at SS, hold +1.7 ps at FF | +452.3 ps at SS, hold +14.05 ps at FF | closed |
| Throughput, burst_msps | at least 2000 | 2000 | 2000 | 2000, bench at 0.8 ns | 2000 | closed |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 30 of 30, 19 of 20 (2ef8e52, S17) | 100%, 30 of 30, 19 of 20 (2ef8e52, S18) | 100%, 30 of 30, 19 of 20 (2ef8e52, S19) | 100%, 30 of 30, 19 of 20 (S22) | closed |
| Faults of the project | each caught | 4 of 4: the abort cut one beat late and early, two counts (2ef8e52, S17) | 6 of 6: those 4 and both mutants of the 1.1 change (2ef8e52, S18) | 6 of 6 at 1.25 GHz (2ef8e52, S19) | 6 of 6 (S22) | closed |
| Gate simulation, power | every run on both netlists | all pass with the seeded scenes (2ef8e52, S17), 138.4 mW (estimate) | all pass (12 runs, S18), 138.4 mW (estimate) | all pass (12 runs, S19), 147.9 mW at 1.25 GHz (estimate) | all pass (S22), 138.8 mW (estimate) | closed |
| Bench time, twelve runs together | under 40 s | 33.5 s under a full sign-off's load (S17), 32.3 s idle | 36.4 s (S18), 43.1 s idle | 46.9 s (S19), 40.1 s idle | 46.3 s under a full sign-off's load (S22), 39.8 s (S21) | open: over 40 s in 1.1 idle and the grade and 1.3 under load; every configuration has patience 2 with its reason |
| Change, against the 1.0 layout | 1.1 goals: at most 68 cells added, 136 nets rerouted, none moved, removed or resized | - | 34 added, 68 nets, 0 moved, removed or resized | - (new layout) | - (new layout) | closed |
| Hand-off views | LEF and pins of 1.1 and 1.2 equal to 1.0's; port groups no kinder than committed | - | equal; every group within 0.01 ps (R11 on 1.0, 5fbf471, make views RELEASE=1.1 on S10) | equal; every group within 0.01 ps (make views RELEASE=1.2 on S15) | equal; every group within 0.01 ps (make views RELEASE=1.3 on the layout of S21 and S22) | closed |
| Equivalence, crossings, DRC, LVS, frozen layout | pass | pass | pass | pass | pass | closed |
| Spare cells | about 1.5% of the cells, every logic register within 30 um of a group | - | - | - | 768 cells in 64 groups (1.53% of the synthesized cells), 24.07 um at most (S21 layout, make check-floorplan) | closed |
| Hold margin at sign-off | +10 ps at every endpoint, both modes, SS to FF | - | - | - | +14.05 ps (S22) | closed |

## Open items and known limits

- One control mutant survives (the fusion unit's late-read select). It
  replaces the late read of the shared-row SRAM with the read of the cycle
  before, from the same address, and the word could differ only if a held
  row-7 write fell in that cycle, which zone order rules out. It is proved
  equal at the fusion unit's ports under that rule (`make proof-fusion-read`,
  design review M1, run record r07). The rule itself is now checked in
  every bench run: at both fusion units' inputs by a bound checker
  (`make check-zone-order`, in CI), because the sign-off bench may not bind
  into the design, and at m_axis by the sign-off bench on the RTL and the
  netlists.
- Hold at FF has +3.9 ps in releases 1.0 and 1.1 and +1.7 ps in the
  grade, set by the route stage's 5 ps hold margin over many endpoints.
  Release 1.3 keeps +14.05 ps (S22) and is the release to take at
  1.125 GHz. Flat timing at a chip has read hold inside a block a few ps
  worse than the block alone, so the chip must time the block flat with
  its own margin.
- The grade's sign-off configuration takes the grade from DPE_GRADE in the
  environment. Given as a mode variable instead, the grade made the sign-off
  command's exceptions check count each crossing exception twice and fail
  (run record r16); without DPE_GRADE the constraints give 1.125 GHz and
  the sdc check fails on the period.
- Figures that rest on the SRAM views are estimates, because
  fakeram_256x64 has a typical timing view only and no layout. Power and
  IR drop take 2.0 mW for each SRAM.
- Scan capture is not a timed mode of its own: the integration notes
  require capture to pulse clk_pix apart from clk_core and clk_cfg.
- The hand-off constraints use OpenSTA's forms for port direction filters
  and delete_from_list. They equal the committed constraints within
  0.01 ps for setup at SS and hold at FF in every port group (R11); hold at
  SS and setup at FF may differ by up to 3.2 ps.
- Releases 1.0 to 1.2 have no spare cells, so a later change of them needs
  a base-layer ECO as 1.1 did. Release 1.3 has 768 in 64 groups. The flow
  of a metal-only change itself (a patched netlist mapped onto the spares,
  with the base layers compared) is not part of release 1.3.
- The hand-off SPEF of releases 1.0 to 1.2 is the router's extraction,
  which holds 9.3% more capacitance than sign-off's and reads hold up to
  8.7 ps better at an endpoint (run records R21 and R22); the integration
  notes give the difference. Release 1.3 extracts with OpenRCX as sign-off
  does, but the route stage's repair hook still prices its own rounds on
  the router's extraction before the OpenRCX rounds check them. Sign-off's
  OpenRCX grounds a coupling under 0.1 fF on one of its two nets only, which
  loses 2.5% of the capacitance (R21); the hand-off SPEF of 1.3 keeps it.
- The bench cannot see when the core pops a beat, so its directed abort
  cuts place every pair at least 6 clk_core cycles clear of the rule of
  specification Section 7.5 and judge it from the send times. A cut that
  is wrong by one clock cycle rather than one beat is not tested, and the
  cut cases run at one zone and one read (run record r19).
- The twelve bench runs take 46.9 s together under a full sign-off's load
  in the grade's configuration (S19) and 43.1 s idle in 1.1's, over the
  40 s that the sign-off command asks for, so each configuration doubles
  the command's time-outs (patience 2) with the reason beside it; no run
  was shortened, dropped or merged (run record r19).
- The skew schedule's SRAM read figures of releases 1.0 to 1.2 are on the
  flow's parasitics. On the sign-off command's own parasitics the grade's
  least read cycle is +153.3 ps rather than +159.7 ps (run record r18).
  Those of release 1.3 are on sign-off's extraction.

The RTL is frozen at commit c0c534c (specification, Section 13), and the
outline at the figures of run R08 (specification, Section 10).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and simulation models of the SRAM and two kit cells |
| `tb/` | self-checking testbench of the top |
| `tests/` | scan shift and reset check benches, the fusion mutant proof, bad inputs of the project's own checks |
| `constraints/` | functional and shift-mode SDC; the functional one holds the table of speed grades |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, views and GDS scripts |
| `eco/` | change files applied to the routed database; `eco/sat_range` holds release 1.1's patches, mutants and layout change, `eco/grade_1250` the grade's and `eco/spare` release 1.3's (none) |
| `scripts/` | the project's own checks, reports and CI steps |
| `tools/` | tool-specific make includes, synthesis script and versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of 1.0, 1.1, the 1.25 GHz grade and 1.3, and the locked limits of both grades |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and worst-path excerpts |

## Building and checking

The project needs the tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | the test command, in four lanes side by side: lock, bench, coverage and mutants of 1.0 and 1.1 with the faults of the 1.1 configuration, the scene-seed check, the bench of the 1.25 GHz grade, the zone-order checks, synthesis through placement, equivalence and early sign-off of 1.0, the grade and 1.3, floorplan, spare, pin, scan and reset checks |
| `make synth` | synthesis to `build/swiftlet_dpe/synth/` |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make final` | clock tree, routing, ECO, fill, final DEF and GDS |
| `make signoff` | release 1.0 from a clean checkout to GDS, then the 1.1 change on that layout, the 1.25 GHz grade and release 1.3 from synthesis side by side, and the sign-off of each in turn (1.3 first), each with the worst-path excerpts and the project's own checks; `SIGNOFF_RELEASE_BARS=1.3` runs 1.3 with the release bars |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode, skew schedule; with `RELEASE=1.1`, `1.2` or `1.3`, also the LEF and pins against 1.0's |
| `make final RELEASE=1.1` | the 1.1 layout change on the 1.0 final database |
| `make final RELEASE=1.2` | the 1.25 GHz grade from synthesis to GDS, with the pins of the 1.0 floorplan |
| `make final RELEASE=1.3` | release 1.3 from synthesis to GDS, with the pins of the 1.0 floorplan, the spare groups, the 14 ps hold margin and OpenRCX extraction |
| `make views RELEASE=1.3` | the hand-off views of 1.3, with the spare list, and the LEF and pins against 1.0's |
| `make spare-list RELEASE=1.3` | the list of spare cells from the final DEF |
| `make hold-gaps` | the flow's hold slack against sign-off's, endpoint by endpoint |
| `make spef-compare` | two SPEFs compared by total, class and layer |
| `DPE_GRADE=1250 signoff run signoff/swiftlet_dpe_1250.toml` | the sign-off command on the grade; the constraints take the grade from the environment |
| `make check-scene-seed` | one bench run at seeds 1 and 2 in the sign-off simulator, which must give two scene digests |
| `make check-zone-order` | every bench run on the RTL with the zone-order checker bound into the fusion units (`RELEASE=1.1` for the patched bench) |
| `make change-paths RELEASE=1.1` | worst setup and hold paths through the cells of the 1.1 change |
| `make paths` | worst setup and hold paths and the SRAM read cycles of the last sign-off run |
| `make proof-fusion-read` | proof of the surviving fusion mutant at the fusion unit's ports |
| `make sim TEST=frame` | one bench run in the simulator |

`build/` holds every generated file and is never committed.
