.. ============================================================
.. release_notes_1_1.rst    Swiftlet-DPE release 1.1
.. ============================================================

============================
Swiftlet-DPE release 1.1
============================

Release 1.1 of swiftlet_dpe is release 1.0 with one functional change: a
pixel that is saturated for finalize now leaves with range 0 as well as
conf 0, so the chip's point-cloud stage reads it as no return. It was made
as a base-layer ECO on the final layout of release 1.0, with every 1.0 cell
left in place, and signed off with a configuration of its own under the
same limits. It was built from a clean checkout of commit 5fbf471 by ``make signoff``,
which signed off release 1.0 in run S09 and release 1.1 in run S10, both
printing SIGNOFF PASS with every check of the project's own passing, and
judged by ``signoff run --release`` in run S11 on the same build. CI
(``make ci``) passed on a second clean checkout of the same commit, and
``make views RELEASE=1.1`` built and checked the hand-off views on S10's
build.

1 Change
========

The chip sees the change on m_axis only, in the range field of a saturated
pixel and of a shared-row pixel whose two sides leave it at conf 0 with a
saturated held side (specification, Sections 4.6 and 4.7; interface,
Section 4). Amplitude, SAT_COUNT, every register, port, pin, latency and
constraint are those of release 1.0. Software can't read which release it
talks to, because the ID register is unchanged.

The RTL of 1.0 stays frozen in rtl/. The change is a patch that the build
applies to a copy of the sources, together with the model and testbench
patches, and the layout change is a script on the 1.0 database, all in
eco/sat_range. ``RELEASE=1.1`` on the make command line builds and checks
release 1.1.

2 Contents
==========

Release 1.1 adds the items of Table 1 to those of release 1.0.

.. table:: Table 1. Additions of release 1.1

   ========================  ============================================================
   Item                      Where
   ========================  ============================================================
   RTL, model, bench         eco/sat_range/rtl.patch, model.patch, tb.patch (run sat_range)
   Mutants of the change     eco/sat_range/mutants, run by the sign-off's faults check
   Layout change             eco/sat_range/01_range_mask.tcl (34 cells, 68 nets)
   Sign-off configuration    signoff/swiftlet_dpe_sat_range.toml ([frozen] against 1.0,
                             change goals)
   Hand-off views            ``make views RELEASE=1.1``, with LEF and pins equal to 1.0's
   Run records               runs/r12_saturated_range_eco.rst, runs/r14_release_1_1.rst
   ========================  ============================================================

3 Figures
=========

Table 2 gives the main figures of release 1.1 beside those of release 1.0.

.. table:: Table 2. Figures of release 1.1

   ===================================  ==================================  ==================================
   Figure                               Release 1.0 (S05)                   Release 1.1 (S10)
   ===================================  ==================================  ==================================
   Setup at SS, func, 1.125 GHz         +93.6 ps (TT +211.1, FF +252.6)     +93.6 ps (TT +210.0, FF +252.0)
   Setup at SS, shift, 200 MHz          +494.9 ps                           +494.9 ps
   Hold at FF, both modes               +3.9 ps                             +3.9 ps
   Cells                                50,172 synthesized                  1.0's cells and 34 added
   Change against 1.0                   -                                   34 cells added, 68 nets rerouted,
                                                                            none moved, removed or resized
   Paths through the new cells          -                                   setup +621.2 ps at SS,
                                                                            hold +30.3 ps at FF
   Die                                  308.88 x 154.44 um, 47,703 um2      unchanged
   Insertion delay, clk_core, SS        296.6 ps                            296.6 ps
   Power, workload run                  138.4 mW                            138.4 mW
   Static IR drop, of 0.63 V            2.05%                               2.05%
   SLVT share, routed netlist           9.53%                               9.52%
   Hold-buffer share                    4.76%                               4.76%
   Coverage, mutants                    100%, 30 of 30 and 19 of 20         100%, 30 of 30 and 19 of 20
   Mutants of the change                -                                   2 of 2 caught
   ===================================  ==================================  ==================================

4 Known limits
==============

The limits of release 1.0 stand (release 1.0 note, Section 3). Release 1.1
adds these:

- No spare cells exist, so any later change needs new cells in the rows'
  whitespace and a base-layer mask set, as this one did.
- A shared-row pixel with a saturated held side and an unsaturated new side
  at conf 0 leaves with range 0, while the reverse case keeps the held
  pixel's computed range at conf 0 (specification, Table 10). Range 0 also
  comes from measured pixels with a small U, so range 0 does not mark
  saturation (interface, Section 4).
- The sign-off bench may not bind into the design, so the zone-order check
  at the fusion units' inputs runs in ``make check-zone-order``, in CI, and
  the sign-off bench checks the order at m_axis only.
- The bench's scene generator gives every scene the seed 0 under the
  simulator that sign-off uses, so the +seed arguments do not vary the
  scenes.
- No drawn mutant of the sign-off's mutants check fell in the change. The
  change is covered by its two hand-written mutants.
