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

The picture is the routed layout of run R08 (commit 93da2d4), drawn by
`make picture-final` (`scripts/layout_picture.tcl`) without the supply mesh.

**The block is not signed off.** The sign-off command has not yet printed
SIGNOFF PASS, and the scan chain length is open; the open items are listed
below and in `signoff/pending`.

## Targets

Each figure names the commit and the run that produced it. The runs are
described in `runs/`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Clock, setup at SS, func | 1.125 GHz, slack >= 0 | +77.6 ps (TT +180.7, FF +233.1) | 93da2d4, S02 | closed |
| Setup, shift mode (200 MHz) | slack >= 0 | +1980 ps at SS | 93da2d4, S02 | closed |
| Hold, both modes, SS to FF | slack >= 0 | +3.8 ps at FF | 93da2d4, S02 | closed |
| Cells | about 50,000 (ceiling 100,000) | 50,172 synthesized | 93da2d4, S02 | closed |
| CORDIC_ITERATIONS | 12 to 18, nearest 50,000 cells | 14 | 865d8c0, R05 | closed |
| SLVT share | at most 25% of cells | 8.82% of the routed netlist | 93da2d4, R08 | closed |
| Outline and starting utilization | 2:1, 54% | 300.24 x 150.12 um core, 54.31% | 93da2d4, R08 | closed |
| Routing layers | signals M1 to M7, supply M8, M9 | as limited, 0 router violations | 93da2d4, S02 | closed |
| Static IR drop | at most 2.5% per rail | 1.85% (estimate, SRAM typical view) | 93da2d4, S02 | closed |
| Insertion delay, every clock | at most 350 ps | 296.6 ps clk_core at SS, SRAMs included | 93da2d4, R08 | closed |
| Skew per domain | at most 80 ps | 48.1 ps clk_core at SS, 27.0 at FF | 93da2d4, R08 | closed |
| clk_cfg against clk_core | within 30 ps | +13.7 ps at SS, +6.2 at FF | 93da2d4, R08 | closed |
| Scheduled offsets | within 150 ps, listed | none scheduled | 93da2d4, R08 | closed |
| Hold-buffer area | under 10% of cell area | 4.70% | 93da2d4, R08 | closed |
| Throughput, burst_msps | at least 2000 | 2000 | 93da2d4, S02 | closed |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 30 of 30, 19 of 20 | 93da2d4, S02 | closed |
| Gate simulation, power | every run on both netlists | all pass, 138.4 mW | 93da2d4, S02 | closed |
| Equivalence, crossings, DRC, LVS | pass | pass | 93da2d4, S02 | closed |
| Scan chains | 16 chains of at most 800 flops | 13 clk_core chains of 921 to 926 | 93da2d4, R08 | open |

## Open items

- Scan chain length (`floorplan_chain_length` in `signoff/pending`). The
  design has 13,388 registers, and the 13 clk_core chains hold up to 926
  flops against the plan's 800. More chains need more scan ports than the 16
  of the port list, so the choice is left to a review (design review, B5).
- Run S02 of the sign-off command passed every item of every check, but its
  verdict was SIGNOFF FAIL because the pending list still named gate
  simulation, power and IR drop, which the bench fix had closed. Those rows
  are removed; no run has yet printed SIGNOFF PASS (run record r05).
- One control mutant survives (the fusion unit's late-read select); it
  changes only idle re-reads of the shared-row SRAM, which no port shows.
- Figures that rest on the SRAM views are estimates, because fakeram_256x64
  has a typical timing view only.

The RTL is frozen at commit c0c534c (specification, Section 13).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and simulation models of the SRAM and two kit cells |
| `tb/` | self-checking testbench of the top, `tb/pending` |
| `tests/` | scan shift and reset check benches, bad inputs of the project's own checks |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks and CI steps |
| `tools/` | tool-specific make includes, synthesis script and versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Building and checking

The project needs the tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench and mutants, synthesis through placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make synth` | synthesis to `build/swiftlet_dpe/synth/` |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make final` | clock tree, routing, fill, final DEF and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make sim TEST=frame` | one bench run in the simulator |

`build/` holds every generated file and is never committed.
