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

![Layout of release 1.4](doc/layout_1_4.png)

The picture is the routed layout of release 1.4 (final DEF sha256
e13d9824ff91, runs S27 and S28), drawn by `make picture-release RELEASE=1.4`
without the supply mesh. Orange squares mark the three spare groups whose
cells the change uses, white squares the other 61, and the 17 nets that
the change routed are drawn in yellow. `doc/layout_1_4_change.png` shows
the three changed regions close up.

## Which release to take

A chip at 1.125 GHz takes release 1.4. It is release 1.3 (the function of
1.1 laid out anew with 64 spare-cell groups and +14 ps of hold at FF) with
two changes made in the metal and via layers alone: a saturated pixel
leaves with amplitude 255, and ID reads 0x44504532, so software can tell
it from every earlier release (specification, Section 16). A chip that has
taped out 1.3 takes 1.4 with new masks for M1 to M7 and V1 to V6 only. A
chip that wants the 1.1 amplitude of a saturated pixel stays on 1.3, which
remains signed off. A chip at 1.25 GHz takes release 1.2, the grade, which
has no spare cells and keeps +1.7 ps of hold at FF. Every release keeps the
die, pins and abstract of 1.0. Releases 1.0 and 1.1 are superseded by 1.3.
The history of each release is in its release note: `doc/release_notes.rst`
(1.0), `doc/release_notes_1_1.rst`, `doc/release_notes_1_2.rst`,
`doc/release_notes_1_2_1.rst`, `doc/release_notes_1_3.rst` and
`doc/release_notes_1_4.rst`.

Release 1.4 is signed off. `SIGNOFF_RELEASE_BARS=1.4 make signoff` on a
clean checkout of 9d19bde with an empty build folder rebuilt the released
final DEFs of 1.0, 1.1, the grade and 1.3 (sha256 17373495c99d,
8ed19c5fc097, 819c899885c2 and d702e162ba62) and that of 1.4
(e13d9824ff91, as in S27), and printed SIGNOFF PASS for 1.4 with the
release bars (S28), 1.3 (S29), 1.0 (S30), 1.1 (S31) and the grade (S32),
in 221 min. Every one of the project's own checks passed on all five
layouts but the four-state reset check of 1.4, which failed on its ID read
alone, because its bench still expected 0x44504531; with the release's ID
(commit 93a7b98) it passed on the same build (run record r26). `make ci`
passed on a clean checkout of a2b7a19 (37 steps, 15 min 47 s); only this
sentence changed after it.

## Targets

Each figure names the commit and the run that produced it; the runs are
described in `runs/`. The grade's limits are those of 1.0 but for the clock
periods and their uncertainties.

| Target | Limit | 1.4 (9d19bde, S27; S28) | 1.3 (97e7d67, S22) | 1.2, 1.25 GHz (c8503a4, S15) | State |
| --- | --- | --- | --- | --- | --- |
| Clock, setup at SS, func | 1.125 GHz (1.2: 1.25 GHz), slack >= 0; 1.3 and 1.4: +50 ps | +73.2 ps (TT +196.1, FF +245.5) | +73.2 ps (TT +197.2, FF +245.3) | +66.4 ps (TT +140.7, FF +177.8) | closed |
| Setup, shift mode (200 MHz) | slack >= 0 | +452.3 ps at SS | +452.3 ps at SS | +464.7 ps at SS | closed |
| Hold, both modes, SS to FF | slack >= 0; 1.3 and 1.4: +10 ps | +14.05 ps at FF, +20.0 at TT, +30.4 at SS | +14.05 ps at FF, +19.0 at TT, +30.4 at SS | +1.7 ps at FF | closed |
| Function | specification | 1.1's, with amplitude 255 for a saturated pixel and ID 0x44504532 | 1.1's (range 0 for a saturated pixel) | 1.1's | closed |
| Cells | about 50,000 (ceiling 100,000) | 1.3's cells, 7 spares in use; 50,235 synthesized from the patched RTL | 50,340 synthesized, 768 spare cells added in the layout | 51,546 synthesized | closed |
| CORDIC_ITERATIONS | 12 to 18, nearest 50,000 cells | 14 | 14 | 14 | closed |
| Change against 1.3 | no cell added, removed, moved or resized; at most 34 nets rerouted; base layers, clock trees, pins, outline unchanged | 0, 0, 0, 0; 17 nets; all unchanged (S27 frozen check) | - | - | closed |
| Equivalence of the final netlist | proved | the patched RTL, by the build (17 s) and sign-off | proved by sign-off | proved by sign-off | closed |
| SLVT share | at most 25% of cells | 9.47% (1.3's cells) | 9.47% of the routed netlist | 10.56% | closed |
| Outline, pins | die at most 47,710 um2, 2:1; pins of 1.0 | 1.3's (frozen check against 1.3) | 1.0's die, core and pins (frozen check against 1.0) | 1.0's die, core and pins | closed |
| Routing layers | signals M1 to M7, supply M8, M9 | as limited, 0 router violations; the change on M2 to M5 | as limited, 0 router violations | as limited, 0 router violations | closed |
| Static IR drop | at most 2.5% per rail | 1.85% (estimate) | 1.85% (estimate) | 1.97% (estimate) | closed |
| Insertion delay, every clock | at most 350 ps | 316.0 ps clk_core at SS (the trees of 1.3) | 316.0 ps clk_core at SS | 308.8 ps clk_core at SS | closed |
| Skew per domain, clk_cfg against clk_core | 80 ps; within 30 ps | 50.8 ps at SS, 26.0 at FF; -10.0 ps at SS, -10.1 at FF | 50.9 ps at SS, 26.0 at FF; -10.0 ps at SS | 36.8 ps at SS; +6.0 ps at SS | closed |
| Scheduled offsets | within 150 ps, listed | none needed, least SRAM read slack 237.4 ps at SS (make views RELEASE=1.4) | none needed, 237.4 ps | none needed, 159.7 ps | closed |
| Hold-buffer area | under 10% of cell area | 8.78% (1.3's cells) | 8.78% | 4.84% | closed |
| Scan chains | 16 chains of at most 1,000 flops | 1.3's chains, no D, SI or SE pin changed, flush through all 16 passes | 13 clk_core chains of 921 to 926, flush passes | 13 chains, flush passes | closed |
| Throughput, burst_msps | at least 2000 | 2000 | 2000 | 2000, bench at 0.8 ns | closed |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 | 100%, 30 of 30, 19 of 20 (S19) | closed |
| Faults of the project | each caught | 10 of 10: 4 of the 1.4 change, 2 of 1.1, 4 abort and count faults | 6 of 6 | 6 of 6 (S19) | closed |
| Gate simulation, power | every run on both netlists | all pass, 138.8 mW (estimate) | all pass, 138.8 mW | all pass, 147.9 mW at 1.25 GHz | closed |
| Bench time, twelve runs together | under 40 s | 38.9 s under load (S27) | 46.3 s under load (S22) | 46.9 s (S19) | open: near or over 40 s under load; patience 2 in every configuration |
| Spare cells | about 1.5% of the cells, every logic register within 30 um of a group | 761 free of 768, reach 24.07 um (make check-floorplan RELEASE=1.4) | 768 in 64 groups, 24.07 um | - | closed |
| Hand-off views | LEF and pins equal to 1.0's; port groups no kinder than committed | pins equal; LEF PIN blocks equal to 1.0's as a set (supply pins listed first); every group within 0.001 ps | equal; within 0.01 ps | equal; within 0.01 ps | closed |
| Equivalence, crossings, DRC, LVS, frozen layout | pass | pass | pass | pass | closed |

## Open items and known limits

- Bench time is near the 40 s that the sign-off command asks for: 38.9 s
  in 1.4's S27 under load, 46.3 s in 1.3's release run and 46.9 s in the
  grade's (S19). Every configuration doubles the command's time-outs
  (patience 2) with the reason beside it; no run was shortened.
- One control mutant survives in every configuration (the fusion unit's
  late-read select). It is proved equal at the fusion unit's ports under
  the zone order rule (`make proof-fusion-read`, run record r07), and the
  rule is checked in every bench run (`make check-zone-order`).
- Hold buffers take 8.78% of the cell area in 1.3 and 1.4, half of them on
  scan stitches (design review Q1); a metal change cannot alter that. The
  route stage's repair hook prices its rounds on the router's extraction
  (Q5). Both wait for the next layout from synthesis.
- Scan capture patterns of 1.3 do not fit 1.4: the amplitude registers
  and read-data bits 0 and 1 capture other values, so a chip generates
  them from the 1.4 netlist. Scan capture is not a timed mode of its own.
- The kit has no antenna rules, so the antenna checks of every release
  pass without judging anything.
- The 1.4 abstract lists the supply pins first, because its final database
  is read from DEF; the views compare its PIN blocks with 1.0's as a set.
- Figures that rest on the SRAM views are estimates, because
  fakeram_256x64 has a typical timing view only and no layout. Power and
  IR drop take 2.0 mW for each SRAM.
- The grade's sign-off configuration takes the grade from DPE_GRADE in the
  environment (run record r16). Its hand-off SPEF is the router's
  extraction, 9.3% above sign-off's (R21), and it keeps +1.7 ps of hold at
  FF.
- The bench's directed abort cuts are judged from send times with 6 cycles
  of margin, so a cut wrong by one clock cycle rather than one beat is not
  tested (run record r19).
- Releases 1.0 and 1.1 keep +3.9 ps of hold at FF and have no spares;
  they are superseded by 1.3 and 1.4 and stay buildable.

The RTL is frozen at commit c0c534c (specification, Section 13), and the
outline at the figures of run R08 (specification, Section 10). Release 1.4
changes neither: its change is a set of patches and a change script in
`eco/sat_amp`.


## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and simulation models of the SRAM and two kit cells |
| `tb/` | self-checking testbench of the top |
| `tests/` | scan shift and reset check benches, the fusion mutant proof, bad inputs of the project's own checks |
| `constraints/` | functional and shift-mode SDC; the functional one holds the table of speed grades |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, views and GDS scripts |
| `eco/` | change files applied to the routed database; `eco/sat_range` holds release 1.1's patches, mutants and layout change, `eco/grade_1250` the grade's, `eco/spare` release 1.3's (none) and `eco/sat_amp` release 1.4's patches, mutants, change script and used spares |
| `scripts/` | the project's own checks, reports and CI steps |
| `tools/` | tool-specific make includes, synthesis script and versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of 1.0, 1.1, the 1.25 GHz grade, 1.3 and 1.4, and the locked limits of both grades |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and worst-path excerpts |


## Building and checking

The project needs the tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | the test command, in five lanes side by side: lock, bench, coverage and mutants of 1.0, 1.1 and 1.4 with the faults of the 1.4 configuration (its four mutants, the two of 1.1 and the four abort and count faults), the scene-seed check, the bench of the 1.25 GHz grade, the zone-order checks, synthesis through placement, equivalence and early sign-off of 1.0, the grade and 1.3, floorplan, spare, pin, scan and reset checks |
| `make synth` | synthesis to `build/swiftlet_dpe/synth/` |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make final` | clock tree, routing, ECO, fill, final DEF and GDS |
| `make signoff` | checks free disk space, builds release 1.0 from a clean checkout to GDS, then the 1.1 change on that layout, the grade and 1.3 from synthesis side by side, and 1.4 on the 1.3 layout, holds the older final DEFs to their released checksums, and signs off each in turn (1.4 first) with the worst-path excerpts and the project's own checks, printing the run's peak disk use; `SIGNOFF_RELEASE_BARS=1.4` runs 1.4 with the release bars, `SIGNOFF_RECORD` adds `--record` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode, skew schedule; with `RELEASE=1.1` to `1.4`, also the LEF and pins against 1.0's |
| `make final RELEASE=1.1` | the 1.1 layout change on the 1.0 final database |
| `make final RELEASE=1.2` | the 1.25 GHz grade from synthesis to GDS, with the pins of the 1.0 floorplan |
| `make final RELEASE=1.3` | release 1.3 from synthesis to GDS, with the pins of the 1.0 floorplan, the spare groups, the 14 ps hold margin and OpenRCX extraction |
| `make views RELEASE=1.3` | the hand-off views of 1.3, with the spare list, and the LEF and pins against 1.0's |
| `make final RELEASE=1.4` | release 1.4: the change of `eco/sat_amp` on the 1.3 final database, the touched nets routed alone, the final views and the proof of the final netlist against the patched RTL |
| `make views RELEASE=1.4` | the hand-off views of 1.4, with the used spares marked in the spare list |
| `make change-timing RELEASE=1.4` | the changed endpoints timed on the 1.3 and 1.4 layouts, with the table of both |
| `make spare-list RELEASE=1.3` | the list of spare cells from the final DEF (`RELEASE=1.4` marks the used ones) |
| `make hold-gaps` | the flow's hold slack against sign-off's, endpoint by endpoint |
| `make spef-compare` | two SPEFs compared by total, class and layer |
| `DPE_GRADE=1250 signoff run signoff/swiftlet_dpe_1250.toml` | the sign-off command on the grade; the constraints take the grade from the environment |
| `make check-scene-seed` | one bench run at seeds 1 and 2 in the sign-off simulator, which must give two scene digests |
| `make check-zone-order` | every bench run on the RTL with the zone-order checker bound into the fusion units (`RELEASE=1.1` or `1.4` for a patched bench) |
| `make change-paths RELEASE=1.1` | worst setup and hold paths through the cells of the 1.1 change |
| `make paths` | worst setup and hold paths and the SRAM read cycles of the last sign-off run |
| `make proof-fusion-read` | proof of the surviving fusion mutant at the fusion unit's ports |
| `make sim TEST=frame` | one bench run in the simulator |

`build/` holds every generated file and is never committed.

