.. ============================================================
.. release_notes.rst    Swiftlet-DPE release 1.0
.. ============================================================

============================
Swiftlet-DPE release 1.0
============================

Release 1.0 of swiftlet_dpe is the routed, signed-off hard block at commit
4e4827d. It was built from a clean checkout by ``make signoff`` in run
S05, which printed SIGNOFF PASS and passed every check of the project's
own, and judged by ``signoff run --release`` in run S06 on the same
build. CI (``make ci``) passed on a second clean checkout of the same
commit. The hand-off views were built by ``make views`` on that build at
commit 91f7266, whose changes touch only the views and the documents.
Release 1.1, a functional change made on this layout, release 1.2, the
1.25 GHz grade with the same pins, and release 1.2.1, a testbench update,
each have a note of their own.

1 Contents
==========

The release holds the items of Table 1. Every view is written by
``make views`` from the committed sources, and none is committed.

.. table:: Table 1. Contents of release 1.0

   ========================  ============================================================
   Item                      Where
   ========================  ============================================================
   RTL, frozen at c0c534c    rtl/, with the SRAM wrapper and clock-gate models in model/
   Reference model, bench    model/, tb/ (eleven runs, one of them the workload)
   Constraints               constraints/ (func and shift)
   Flow and ECO              flow/, eco/ (one change, ECO 01), tools/
   Sign-off configuration    signoff/ (locked limits, [frozen] table)
   Hand-off views            ``make views``: GDS, LEF, Liberty at SS, TT and FF,
                             netlist, SPEF, stand-alone SDC per mode, skew schedule
   Documents                 specification, interface, integration notes, design review
   Run records               runs/, with the worst-path excerpts of run S05
   ========================  ============================================================

2 Figures
=========

Table 2 gives the main figures of run S05.

.. table:: Table 2. Figures of release 1.0

   ===================================  ==================================
   Figure                               Value
   ===================================  ==================================
   Setup at SS, func, 1.125 GHz         +93.6 ps (TT +211.1, FF +252.6)
   Setup at SS, shift, 200 MHz          +494.9 ps at SS (scan_en to scan_out[14])
   Hold at FF, both modes               +3.9 ps at FF
   Synthesized cells                    50,172
   Die                                  308.88 x 154.44 um, 47,703 um2
   Starting utilization                 54.31%
   Insertion delay, clk_core, SS        296.6 ps clk_core at SS, SRAMs included
   Power, workload run                  138.4 mW
   Static IR drop, of 0.63 V            2.05%
   SLVT share, routed netlist           9.53%
   Hold-buffer share                    4.76%
   Scan chains                          16, at most 926 flops
   Coverage, mutants                    100%, 30 of 30 and 19 of 20
   ===================================  ==================================

3 Known limits
==============

The SRAM has a typical timing view only and no layout. Every figure that rests
on it, power and IR drop among them, is an estimate, and the GDS holds the
SRAM's outline only. Power and IR drop take each SRAM at the power of its
Liberty model on the workload plus the 2.0 mW of the limits.

Scan capture is not a timed mode of its own. The integration notes require
the tester to pulse clk_pix apart from clk_core and clk_cfg in capture,
because shift mode checks the paths between them for hold under one edge on
all three pins.

The Liberty views model functional mode only, and the hand-off constraints
are exact only for setup at SS and hold at FF on input and internal paths
(integration notes, Section 9).

One control mutant survives. It is proved equal at the fusion unit's ports
under the zone-order rule of design review row M1, which is argued from the
specification and not proved at the block's ports.

Hold at FF has a margin of a few picoseconds over about 150 endpoints,
which the route stage's 5 ps hold margin sets.
