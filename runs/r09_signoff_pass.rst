.. ============================================================
.. r09_signoff_pass.rst    First sign-off pass from a clean checkout
.. ============================================================

=====================================
S03: first SIGNOFF PASS
=====================================

S03 is ``make signoff`` on commit 9c165f1, run in an empty build folder from
an export of the commit. The layout is that of R08, rebuilt from the RTL: the
placed DEF, the routed layout and every figure below came out identical, and
the synthesis gave the same 50,172 cells. Between S02's commit and this one
only documents, the floorplan check, the pending list and the locked limits
changed. The limits gained the outline goal, and the pending list lost the
three rows under which S02 had found nothing failing. The build to GDS took
207 s and the sign-off command 1,971 s, at 8 threads.

The verdict line and the summary of every check::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of S02 (runs/signoff.csv), so the run was not made
with --record. Table 1 gives the main ones.

.. table:: Table 1. S03 figures

   ===============================  ===========================
   Figure                           S03
   ===============================  ===========================
   Setup, func, SS                  +77.6 ps
   Hold, both modes, FF             +3.8 ps
   Die area (goal at most 47,710)   47,703 um2
   Power, workload run              138.4 mW
   Synthesized cells                50,172
   Timed endpoints                  57,330
   ===============================  ===========================

All 14 steps of the project's own checks passed in the same run: floorplan,
clock tree, hold-buffer share, scan flush through the 16 chains of the routed
netlist, the four-state reset check and the SLVT share, each with its bad
input. At this commit the floorplan check still held chains to 800 flops, so
it reported the 13 clk_core chains as open under the pending row
floorplan_chain_length. The 1,000-flop limit and the removal of that row
came in the next commit (4ea3d27). The chain lengths did not move.

Not judged by this run: the antenna check, because the kit has no antenna
rules, and the frozen table, the rebuilt views and the faults, which the
configuration did not list yet. The notes of the run say what the checks
estimated: power and IR drop rest on the SRAM's typical view and the 2.0 mW
per SRAM of the limits, the DRC deck ran on 100 of the die's 496 windows,
and 311 of 42,105 compare points of the RTL check rest on random cycles.
