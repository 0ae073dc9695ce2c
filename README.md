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
`doc/floorplan.png`, drawn by `make picture-floorplan`.

**Release 1.0 is signed off.** Run S05 (`make signoff` on commit
4e4827d, from a clean checkout) printed SIGNOFF PASS, and every one of the
project's own checks passed. Run S06 (`signoff run --release` on the
same build) passed the release bars. `make views` built and checked every
hand-off view on that build at commit 91f7266, whose changes after 4e4827d
touch only the views and the documents. The release note is
`doc/release_notes.rst`.

## Targets

Each figure names the commit and the run that produced it. The runs are
described in `runs/`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Clock, setup at SS, func | 1.125 GHz, slack >= 0 | +93.6 ps (TT +211.1, FF +252.6) | 4e4827d, S05 | closed |
| Setup, shift mode (200 MHz) | slack >= 0 | +494.9 ps at SS (scan_en to scan_out[14]) | 4e4827d, S05 | closed |
| Hold, both modes, SS to FF | slack >= 0 | +3.9 ps at FF | 4e4827d, S05 | closed |
| Cells | about 50,000 (ceiling 100,000) | 50,172 synthesized | 4e4827d, S05 | closed |
| CORDIC_ITERATIONS | 12 to 18, nearest 50,000 cells | 14 | 865d8c0, R05 | closed |
| SLVT share | at most 25% of cells | 9.53% of the routed netlist | 4e4827d, S05 | closed |
| Outline, frozen | die at most 47,710 um2, 2:1, 54% | 308.88 x 154.44 um die (47,703 um2), 54.31% | 4e4827d, S05 | closed |
| Routing layers | signals M1 to M7, supply M8, M9 | as limited, 0 router violations | 4e4827d, S05 | closed |
| Static IR drop | at most 2.5% per rail | 1.85% (estimate, SRAM typical view) | 4e4827d, S05 | closed |
| Insertion delay, every clock | at most 350 ps | 296.6 ps clk_core at SS, SRAMs included | 4e4827d, S05 | closed |
| Skew per domain | at most 80 ps | 48.2 ps clk_core at SS, 27.1 at FF | 4e4827d, S05 | closed |
| clk_cfg against clk_core | within 30 ps | +14.6 ps at SS, +6.8 at FF | 4e4827d, S05 | closed |
| Scheduled offsets | within 150 ps, listed | none needed, least SRAM read slack 245.5 ps at SS | 91f7266, make views on S05 | closed |
| Hold-buffer area | under 10% of cell area | 4.76% | 4e4827d, S05 | closed |
| Scan chains | 16 chains of at most 1,000 flops | 13 clk_core chains of 921 to 926 | 4e4827d, S05 | closed |
| scan_en in shift | setup at SS, hold at FF | +494.9 ps to scan_out, +2061.5 ps to the SE pins at SS, hold +3.9 ps at FF | 4e4827d, S05 | closed |
| Throughput, burst_msps | at least 2000 | 2000 | 4e4827d, S05 | closed |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 30 of 30, 19 of 20 | 4e4827d, S05 | closed |
| Gate simulation, power | every run on both netlists | all pass, 138.4 mW (estimate) | 4e4827d, S05 | closed |
| Equivalence, crossings, DRC, LVS, frozen layout | pass | pass | 4e4827d, S05 | closed |

## Open items and known limits

- One control mutant survives (the fusion unit's late-read select). It
  replaces the late read of the shared-row SRAM with the read of the cycle
  before, from the same address, and the word could differ only if a held
  row-7 write fell in that cycle, which zone order rules out. It is proved
  equal at the fusion unit's ports under that rule (`make proof-fusion-read`,
  design review M1, run record r07), not at the block's ports.
- Hold at FF has +3.9 ps. It is set by the route stage's 5 ps hold margin
  over about 150 endpoints, not by a few paths, so a small ECO cannot raise
  it.
- Figures that rest on the SRAM views are estimates, because
  fakeram_256x64 has a typical timing view only and no layout. Power and
  IR drop take 2.0 mW for each SRAM.
- Scan capture is not a timed mode of its own: the integration notes
  require capture to pulse clk_pix apart from clk_core and clk_cfg.
- The hand-off constraints use OpenSTA's forms for port direction filters
  and delete_from_list.

The RTL is frozen at commit c0c534c (specification, Section 13), and the
outline at the figures of run R08 (specification, Section 10).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and simulation models of the SRAM and two kit cells |
| `tb/` | self-checking testbench of the top |
| `tests/` | scan shift and reset check benches, the fusion mutant proof, bad inputs of the project's own checks |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, views and GDS scripts |
| `eco/` | change files applied to the routed database |
| `scripts/` | the project's own checks, reports and CI steps |
| `tools/` | tool-specific make includes, synthesis script and versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review, release note |
| `runs/` | run table, run records and worst-path excerpts |

## Building and checking

The project needs the tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench and mutants, synthesis through placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make synth` | synthesis to `build/swiftlet_dpe/synth/` |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make final` | clock tree, routing, ECO, fill, final DEF and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the worst-path excerpts and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode, skew schedule |
| `make paths` | worst setup and hold paths and the SRAM read cycles of the last sign-off run |
| `make proof-fusion-read` | proof of the surviving fusion mutant at the fusion unit's ports |
| `make sim TEST=frame` | one bench run in the simulator |

`build/` holds every generated file and is never committed.
