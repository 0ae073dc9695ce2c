.. ============================================================
.. r27_hold_margin_1_5.rst    R26 to R28, hold margin and cells of 1.5
.. ============================================================

=====================================================
R26 to R28: hold margin and hold cells of release 1.5
=====================================================

1 Question
==========

Release 1.5 keeps the goals of release 1.3 (+10 ps of hold at every
endpoint in both modes, +50 ps of setup at SS) and must bring the hold
buffers to at most 6.0% of the standard-cell area and the SLVT share to at
most 6.0% of the cells (specification, Section 17.5). With the route
stage's repair hook priced on OpenRCX (design review Q5), the hold margin
had to be derived again from the gap between the flow and sign-off on the
first 1.5 layout, and the hold cell chosen by the delay that it adds per
area at FF. R26 built that first layout, R27 tried the hold cells on its
tree database, and R28 built the layout again with the cells chosen.

Every build ran ``make final RELEASE=1.5`` at 8 threads in a folder of its
own, with its settings given on the command line where they differ from
the commit. A build took about 7 to 9 minutes.

2 First layout
==============

R26 (build A) ran on commit c3ee41e with the margins of release 1.3
(14 ps of hold, 55 ps of setup), the hook on OpenRCX and HB4xp67 as the
only hold cell. The reorder of the chains did not exist yet. The route
stage ended at +95.9 ps of setup and +14.1 ps of hold. The sign-off
command's slack check alone (``signoff run --only slack``) on its final
layout read +97.6 ps of setup in functional mode at SS and +14.05 ps of
hold at FF in both modes, +27.4 ps at SS and +19.2 ps at TT.

``make hold-gaps`` against that run timed every endpoint in the flow's
session and joined it with sign-off's rows. Table 1 gives the gap (flow
minus sign-off) over the endpoints within 20 ps of sign-off's limit, in ps.

.. table:: Table 1. Gap of R26 at the near endpoints

   =====  ======  =====  =======  ======  ==========
   Mode   Corner  Near   Largest  Median  10 + gap
   =====  ======  =====  =======  ======  ==========
   func   FF      6,852  +0.105   +0.020  10.105
   func   SS      0      -        -       -
   shift  FF      6,865  +0.105   -       10.105
   shift  SS      0      -        -       -
   =====  ======  =====  =======  ======  ==========

No endpoint came within 20 ps at SS, where sign-off's worst was +27.4 ps.
The median of shift mode was not recorded. As in the final build of
release 1.3 (run record r22, largest gap +0.163 ps), the gap stays far
under a picosecond once the flow extracts as sign-off does. The margin of
release 1.5 is therefore 10.105 ps rounded up to the next half picosecond,
10.5 ps, set as HOLD_MARGIN and HOLD_TARGET in make/release-1.5.mk (commit
ed670f5).

R26 held 8,672 hold buffers, 887.0 um2 or 8.76% of 10,131.4 um2, and
7,574 of them were HB4xp67. Its final netlist was 13.50% SLVT, against
9.47% in release 1.4, and the share was already 13.23% after the clock
tree stage, against 9.59% in release 1.3. HB4xp67 adds 38 ps at FF and far
more at SS, so each cell that hold repair put in took setup back, and the
setup repair regained it by sizing logic to SLVT.

3 Hold cell trial
=================

scripts/hold_cells.py reads the delay of each buffer from the kit's
INVBUF LVT FF Liberty at an input slew of 10 ps and a load of 1 fF, takes
the slower edge, and divides by the cell area. The run below was repeated
for this record with the same figures::

   $ python3 scripts/hold_cells.py .../lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
   slew 10 ps, load 1 fF, slower edge
   cell                      area_um2  delay_ps  ps_per_um2
   HB4xp67_ASAP7_75t_L        0.10206     38.32       375.5
   HB3xp67_ASAP7_75t_L        0.08748     29.12       332.9
   HB2xp67_ASAP7_75t_L        0.07290     21.05       288.7
   HB1xp67_ASAP7_75t_L        0.05832     13.86       237.6
   BUFx2_ASAP7_75t_L          0.07290     12.06       165.4
   BUFx4_ASAP7_75t_L          0.10206     15.83       155.1
   BUFx3_ASAP7_75t_L          0.08748     11.19       128.0
   BUFx5_ASAP7_75t_L          0.11664     13.82       118.5
   BUFx4f_ASAP7_75t_L         0.11664     10.99        94.2
   BUFx6f_ASAP7_75t_L         0.14580     10.36        71.0

The largest cell per area is not always the best choice, because a cell
that adds more delay than an endpoint lacks wastes area. R27 therefore ran
hold repair alone on the tree database of R26, at an 11 ps margin with
placement parasitics, once for each choice of cells. Table 2 gives the
results.

.. table:: Table 2. Hold repair alone on the tree database of R26, 11 ps

   ============================  ==========  ==========  =====================
   Cells that repair may take    Hold cells  Area (um2)  Worst hold after
   ============================  ==========  ==========  =====================
   the default buffers           7,362       607.5       +2.5 ps, short
   HB4xp67 alone                 5,659       577.5       +1.9 ps, short
   HB1xp67 alone                 8,461       493.6       met
   HB1xp67 to HB4xp67            5,720       376.8       met
   ============================  ==========  ==========  =====================

With all four cells the repair takes a small one for a small deficit and a
large one for a large deficit. It used 24% less area than HB1xp67 alone,
the only single cell that met hold, and 38% less than the default
buffers. Release 1.5 therefore frees the four HB cells
(HOLD_CELLS) for every hold repair and bars the other buffers during it
(commit ed670f5). The RVT cells stay barred.

4 Second layout
===============

R28 (build B) ran with the four HB cells at an 11 ps margin and without
the reorder, on commit ed670f5. Table 3 compares it with R26 and
with the final build of run R32, which adds the reorder (run record r28)
and the leakage recovery (run record r29) at 10.5 ps.

.. table:: Table 3. Hold buffers and SLVT share of the 1.5 builds

   ==============================  ===============  ===============  ===============
   Figure                          R26              R28              R32 (final)
   ==============================  ===============  ===============  ===============
   hold margin                     14 ps            11 ps            10.5 ps
   hold cells                      HB4xp67          four HB cells    four HB cells
   chains                          as stitched      as stitched      reordered
   hold buffers                    8,672, 887.0     7,231, 500.3     3,054, 247.7
   share of cell area              8.76%            5.18%            2.64%
   standard-cell area (um2)        10,131.4         9,664.1          9,399.4
   SLVT share, final netlist       13.50%           8.76%            2.20%
   ==============================  ===============  ===============  ===============

The hold buffers of R28 by class were 4,097 cells and 247.6 um2 on scan
stitches, 1,439 and 97.3 um2 on register D pins, 850 and 90.3 um2 on SRAM
pins and trunks, and 845 and 65.0 um2 of logic. The HB cells brought the
share under the 6.0% bound, but more than half of the cells still sat on
scan stitches, which the reorder addresses.

The fractional drives, the HB cells among them, had been barred from
repair since release 1.0 for pin access. R26, R28 and R32 routed with 0
detailed-route violations, and the final stage's router checker read 0
markers on R32, so the HB cells were kept.

5 Not checked
=============

The gap was measured at FF and SS only, since ``make hold-gaps`` runs
those corners unless told otherwise, so TT was not joined. No sign-off run
was made on R28, and its timing is not recorded here. The trial of Table 2
covers hold repair alone on one database with placement parasitics, so
its counts do not predict a whole build, where the route stage repairs
again. Pin access on the HB cells was judged by the router's violations
and the final stage's checker. Sign-off's DRC and LVS ran on neither R26
nor R28.
