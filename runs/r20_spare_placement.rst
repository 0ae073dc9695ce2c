.. ============================================================
.. r20_spare_placement.rst    R20, spare-cell groups of release 1.3
.. ============================================================

==========================================
R20: spare-cell groups of release 1.3
==========================================

1 Question
==========

Release 1.3 must carry about 1.5% of its cells as spare groups of about ten
cells, fixed, never under a macro, in a macro channel or in a keep-out, so
that every logic register has a group within 30 um (specification,
Section 15.3). R20 placed them with flow/spares.tcl and measured the count,
the kinds, the ties and the reach on the placed and the final layout.

2 Placement
===========

The groups go in after the first legalization of the placement stage, so
that they see the registers at legal places. A first try placed them on
the global placement. Registers still stood in the pin channels and on the
macro rows there, and the reach pass stopped on a register at
(132.3, 3.1) um, 52.8 um from every group, under the south SRAM row, where
legalization would move it anyway. A second try ran the density pass
before the reach pass and needed 84 groups: the density pass had stacked
pairs within 0.3 um of each other at the densest candidates (groups 06
and 07 at (56, 56) um, 11 and 12 at (68, 68) um), and the reach pass then
added 20 more. With the reach pass second, one use per candidate and no
density group within 12 um of another group, the placement log reads::

   spares: 64 groups (20 on the grid, 23 for reach, 21 by data-path density), 768 cells,
   largest distance from a register to a group 24.6 um before setup repair

The 20 grid groups stand on the two grid rows of the central band (y = 56
and 92 um) and in the west strip. The 23 reach groups stand mostly at the
mouths of the SRAM pin channels, on the band's first and last rows, where
the lanes' read and write registers sit beside the macro pins. The 21
density groups fill the band between them. The picture doc/layout_1_3.png
marks each group with a white square.

3 Checks
========

The floorplan check (scripts/check_floorplan.tcl) judges the groups by
name. Table 1 gives its spare items on the final layout of release 1.3
(final DEF sha256 d702e162ba62, ``make check-floorplan RELEASE=1.3
CHECK_PLACED_DEF=build/swiftlet_dpe_spare/final/swiftlet_dpe.def``).

.. table:: Table 1. Spare items of the floorplan check, final layout

   ===============  ==================================================================
   Item             Result
   ===============  ==================================================================
   spare_count      64 groups, 768 cells (planned 64 groups)
   spare_cells      0 cells missing or unplanned in 64 groups
   spare_ties       0 connections missing or foreign on 128 tie nets
   spare_outputs    0 of 640 gate and flop outputs connected
   spare_fixed      768 of 768 cells fixed
   spare_placement  0 of 768 cells in a blockage or SRAM halo, off the rows or on a cell
   spare_reach      24.07 um (limit 30.0) from u_pix_rx.beat_data[30] to spare_g02
   ===============  ==================================================================

On the placed layout the reach was 24.23 um (u_pix_rx.beat_data[13] to
spare_g03), so legalization, repair and the clock trees moved the
farthest register by less than the 4 um that the reach pass keeps in
hand. The farthest registers are those of the pixel receiver in the west
strip, beside the pins. The check's existing items treat the spares like
any cell: no cell within 2 um of an SRAM, none in a pin channel, and the
chain coverage counts no spare flop, which is on no chain by design.

``make test-check-spares RELEASE=1.3`` makes eight bad copies of the
placed DEF and each fails on exactly its items: a tie cell moved into a pin
channel (channel_cells, spare_placement), into an SRAM halo (halo,
spare_placement), a gate moved onto a logic cell (spare_placement), a
spare output joined to a logic net (spare_outputs), a NAND2 input moved to
another group's tie net (spare_ties), a NOR2 removed (spare_cells), the
flop unfixed (spare_fixed), and group 02 removed (spare_count and
spare_reach, 39.53 um). ``make test-spare-list`` fails the spare list on a
DEF without spares, on an unfixed spare and on a cut line.

4 Counts
========

The 768 spares are 1.52% of the 50,364 synthesized cells, which stay the
figure for CORDIC_ITERATIONS and the ceiling. The groups take 77.4 um2,
0.17% of the core. A first build tied the AND inputs of AOI21 and the OR
inputs of OAI21 at their controlling levels. A review of the
specification showed that a change using those gates with fewer inputs
would then have to move a tie, so every input is now tied at its
non-controlling level, and the check judges the ties pin by pin.

5 Not checked
=============

dont_touch is not written to DEF, so no check that reads the DEF sees it
on the gates and tie nets. That no later step moved a spare shows in the
fixed status and in the component lines of the 768 spares, which are the
same in the placed and the final DEF. No metal-only change was made on the
layout.
