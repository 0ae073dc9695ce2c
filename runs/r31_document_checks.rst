.. ============================================================
.. r31_document_checks.rst    R33 and S40, documents against 1.5
.. ============================================================

=================================================
R33 and S40: the documents held to release 1.5
=================================================

1 Question
==========

The specification, the interface and the integration notes were read
against the ports and registers of release 1.5. In eight places they said
something that the design does not do, or left open a rule that a chip or
software team needs: the FRAME_COUNT edge, row-length faults and TAG, a
COMMIT just after a copy, the cycle of the next frame start, the sensor's
phase convention, TIMEOUT 0, clk_pix during a reset, and the power grid
with its IR figures. Each statement was checked on the design before the
documents changed, and the design was kept in every case.

2 Port behaviour
================

Directed probe benches drove swiftlet_dpe in the simulator with the 1.5
sources (the RTL with the 1.1 and 1.4 patches, which touch none of the
logic below), with ZONES 1 and READS 1. They are not kept in the
repository and are not part of the testbench. Table 1 gives what they
printed.

.. table:: Table 1. Probe results on the 1.5 sources

   ===================================  =====================================================================
   Statement                            Observed
   ===================================  =====================================================================
   FRAME_COUNT edge                     adds 1 one clk_core edge after the frame start's edge E; a read loaded
                                        at E+1 returned the old count while STATUS read 0x3 (FRAME_ACTIVE,
                                        ZONE_OPEN, ZONE 0); ABORT_COUNT adds 1 one edge after the abort edge
   row-length fault and TAG             ERROR 0x2 for a start of row at pair 1 (no other field wrong) and at
                                        pairs 5, 77 and 159 (step, zone or guard wrong), for pair 0 after a
                                        whole row without start of row, and for a 161st beat; 0x1 for a wrong
                                        step at pair 5 and a wrong zone on a start beat
   COMMIT after a copy                  PENDING reads 1 at exactly one clk_cfg edge after E; a COMMIT taken
                                        there was copied at the next frame start; a COMMIT at E with PENDING
                                        set changed nothing
   next frame start                     last pop in cycle 0, check in 1, drain in 2 to 65, start condition in
                                        66, zs_valid and zs_frame_start in 67; with ENABLE set late or tready
                                        held low, zs_valid one cycle after the last condition came true
   phase convention                     scene taps follow cos(theta - p x 90 degrees); 30,720 pixels within
                                        5.29 LSB of the distance (mean 0.83); with the opposite sign the model
                                        gave the mirror range (3047 in place of 229)
   TIMEOUT 0                            a zone stayed open 70,000 cycles without an abort; the quiet period
                                        took one cycle with pix_valid high, 206 cycles while rst_pix_n was low
   clk_pix stopped in a core reset      read side reset at once, write pointer kept (13); the sweep popped 13
                                        stale entries; when clk_pix returned the read side found 3 more, and
                                        where it returned while idle the next frame popped one as its first
                                        beat and aborted with TAG
   ===================================  =====================================================================

The sequencer counts frames on its registered frame-start pulse and sets
TAG only for a beat that makes no row-length fault, which the RTL shows
directly. The clk_pix case follows from the FIFO's write side, whose reset
is synchronized to clk_pix and so waits for its edges. The documents now
state each rule (specification, Sections 2.4, 3, 4.3, 7.2, 7.4 and
Table 13; interface, Sections 3 and 6 and the notes under Table 6;
integration notes, Section 2).

3 Power grid
============

The specification described straps of 2.0 um on M8 and M9 at 10 um, fed
at 2 um points on a 50 um lattice, and derived 10.8 mV. The power-grid
stage builds straps of 0.544 um on M7 and 1.6 um on M8 and M9 at 21.6 um,
and the block's supply pins are its M9 straps over the whole core height.
R33 rebuilt release 1.5 from an empty build folder on commit 632d855 (final
DEF sha256 c5807d376968, as in S33), and S40 ran the power and IR checks
of the sign-off command on it::

   PASS  power        5 of 5 items passed, 574 s
   PASS  ir           2 of 2 items passed, 914 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   figures: power_mw=138.23
   SIGNOFF PARTIAL swiftlet_dpe_recovery (not signed off): 2 passed; not run: lock, design, ...

The solver printed 12.71 mV on VDD and 12.93 mV on VSS (1.82% and 1.85% of
its 0.70 V), with 124.0 mW of the 138.2 mW in the SRAMs: 3.16 mW of Liberty
power each on the workload plus the 2.0 mW of the limits. Table 2 gives the
drop by place.

.. table:: Table 2. Worst drop by place in S40

   ====================================  ============  ============
   Place                                 VDD (mV)      VSS (mV)
   ====================================  ============  ============
   fusion SRAM, lane 0 and lane 1        12.71, 11.74  12.93, 11.44
   accumulator SRAMs, lane 0             10.16-12.38   9.22-11.19
   accumulator SRAMs, lane 1             9.28-11.37    8.00-9.82
   background SRAMs                      8.35-8.96     7.76-8.61
   standard cells, worst                 6.45          6.22
   standard cells, mean                  1.74          1.12
   ====================================  ============  ============

The current file shows where the drop lies at the worst point. On the VSS
strap at x = 287.12 um, the last one west of lane 0's fusion SRAM, the M7
segments carry up to 1.78 mA and the M6-to-M7 via arrays up to 2.33 mA, the
most on the M8 crossing nearest the worst node. The M6 run from the SRAM's
westmost M5 strap (x = 289.04 um) to that strap carries 1.59 mA over 1.92
um, about 4.0 mV, and the M5-to-M6 arrays over the macro 0.06 to 0.95 mA, up
to about 5.6 mV across 2 cuts (hand figures, I x R with the sheet and cut
resistances of Section 11.3). The SRAM's current reaches a strap line on its
west side only, so the M6 run and the V5 arrays there weigh more than Table
20 of the specification gives for a macro between two lines. That table is
therefore an estimate for the accumulator SRAMs (14.3 mV against 12.4 mV
measured), and the worst point is given as measured. Point feeds 50 um apart
would spread the current through the mesh as well: with its sheet resistance
of 3.1 to 3.4 ohm/sq per direction and 8.4 uA/um2 in a macro row, 0.52 J R
P^2 gives about 35 mV, so the chip's feed had to move onto every strap. At
points 21.6 um apart along each strap the strap adds about 2.0 mV, 14.9 mV
in all (2.37% of 0.63 V).

.. table:: Table 3. Power grid in the documents, before and after

   ===============================  ===================================  =======================================
   Item                             Before                               After
   ===============================  ===================================  =======================================
   mesh straps                      2.0 um on M8, M9 at 10 um            0.544 um on M7, 1.6 um on M8, M9 at
                                                                         21.6 um
   feed                             2 um points on a 50 um lattice       every M9 strap, points at most 21.6 um
                                                                         apart along it
   derived drop                     10.8 mV (1.7%)                       14.3 mV estimate in a macro row,
                                                                         12.9 mV measured at the worst point
   IR percentages                   of 0.70 V (1.85%)                    of 0.63 V (2.05%)
   SRAM power in power and IR       2.0 mW each                          Liberty power plus 2.0 mW, 5.16 mW
   ===============================  ===================================  =======================================

4 Not checked
=============

The 2.0 mV that the chip's feed points add along a strap and the 35 mV of
point feeds 50 um apart are hand estimates. The sign-off command feeds
every strap over its length, and no run fed the block at points. The drop
was not run with the currents of the 0.63 V supply; the specification
argues that the 2.0 mW per SRAM of the budget, 39% of the 5.16 mW analysed,
covers them. For releases 1.0 to 1.4 only the share of 0.70 V is recorded
(1.85%, with 12.9 mV in S02 and S10), so their 2.05% of 0.63 V rests on
12.9 mV; 1.85% of 0.70 V lies between 2.05% and 2.06% of 0.63 V. None of
the seven port behaviours of Table 1 is held by a committed test beyond
what the testbench already checks.

R33's first attempt on the empty build folder failed at the floorplan
stage. The recursive call that builds release 1.0's floorplan, whose pins
release 1.5 copies, took release 1.5's build folder from the environment,
synthesized the plain RTL into it and then missed the 1.0 DEF::

   make --no-print-directory floorplan RELEASE=1.0
   ...
   Error: floorplan.tcl, 218 couldn't open "build/swiftlet_dpe/floorplan/swiftlet_dpe.def": no such file or directory

The log was overwritten by the second attempt. Releases 1.1 to 1.5 call
release 1.0 the same way, so ``make final RELEASE=R`` needs release 1.0's
build first on an empty folder; ``make signoff`` builds release 1.0 first
and ``make ci`` its floorplan. R33 ran ``make floorplan`` before ``make
final RELEASE=1.5``. The Makefile was left as it is.
