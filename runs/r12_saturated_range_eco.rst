.. ============================================================
.. r12_saturated_range_eco.rst    R12, release 1.1 layout change
.. ============================================================

==============================================
R12: release 1.1, range 0 for saturated pixels
==============================================

1 Change
========

From release 1.1 a pixel that is saturated for finalize leaves with range 0
as well as conf 0 (specification, Sections 4.6 and 4.7). The RTL change
(``eco/sat_range/rtl.patch``) forces the unwrap unit's range to 0 where the
finalize saturation flag is set, as the range enters each lane's confidence
unit. That unit registers the range in stage1_meta[29:14] in the same cycle
as the flag in stage1_sat, so the change is one gate in front of each of
the 32 range registers, and nothing else. Fusion, the shared-row SRAM,
latency, ports and registers are unchanged.

The block has no spare cells, so the change is a base-layer ECO with
placement frozen, not a metal-only one. It starts from the final database
of release 1.0 (S05's build, after ECO 01), adds cells in the rows'
existing whitespace beside their loads, and leaves every 1.0 cell where it
is.

2 Estimate
==========

In the 1.0 netlist each range register's D pin is driven by an inverter
from the complement of the unwrap unit's range register, and the flag
register's D pin by an inverter from the complement of the unwrap unit's
flag register. The mask is therefore an AND2 of the range D net and the
flag's complement, which the unwrap register already gives on its QN pin.
That pin drives one inverter today, and 16 gates spread over a lane's
range registers need a buffer. The estimate is:

=====================================  ======  =====
Item                                   Cells   Nets
=====================================  ======  =====
AND2 in front of each range register   32      32
range D nets that now end on a gate    -       32
buffer of each lane's flag complement  2       2
flag complements that gain the buffer  -       2
Total                                  34      68
=====================================  ======  =====

The sign-off configuration of 1.1 bounds cells_added at 68 and
nets_rerouted at 136, twice the estimate, and cells_moved, cells_removed
and cells_resized at 0.

3 Cells and nets touched
========================

``eco/sat_range/01_range_mask.tcl`` finds the registers by name, checks
that the flag's D pin is driven by an inverter, and creates the gates at
their registers' places. The ECO stage of the 1.0 flow, run with
``RELEASE=1.1``, took the fillers out, legalized the 34 new cells with
every other cell locked, routed the touched nets incrementally and checked
placement and the router:

::

   eco: 34 cells added or resized, 0 removed
   max displacement            1.5 u
   eco: 34 cells changed, 0 removed, 68 nets to route
   eco: placement check passed
   eco: router violations 0, wiring faults 0

The cells are range_mask0_0 to range_mask1_15 (AND2x2_ASAP7_75t_L) and
range_keep012279 and range_keep112280 (BUFx4_ASAP7_75t_L). Sign-off's
frozen check against the 1.0 final DEF (run S07) gave cells_added 34,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 68, and
kept ports, pins, pin order, outline, placement and the clock tree. The
fillers were placed again by the final stage, and the frozen check does
not count them. The changed netlist was proved equal to the patched RTL
(``make equiv-eco RELEASE=1.1``, exit 0 after 14 s).

4 Timing
========

The following table gives the worst slack in ps of sign-off's slack check
per mode and corner, release 1.0 from S05 and release 1.1 from S07.

=====  ======  =============  =============  =============  =============
Mode   Corner  Setup 1.0      Setup 1.1      Hold 1.0       Hold 1.1
=====  ======  =============  =============  =============  =============
func   SS      +93.6          +93.6          +6.3           +6.3
func   TT      +211.1         +210.0         +6.3           +6.3
func   FF      +252.6         +252.0         +3.9           +3.9
shift  SS      +2061.5        +2061.5        +6.3           +6.3
shift  TT      +2268.7        +2268.7        +6.3           +6.3
shift  FF      +2385.7        +2385.7        +3.9           +3.9
=====  ======  =============  =============  =============  =============

Every worst path is the one of 1.0. Setup at TT and FF on m_axis_tready to
m_axis_tlast lost 1.1 and 0.7 ps, with no new cell on it, because the
extraction of the rerouted nets' neighbours moved. ``make change-paths
RELEASE=1.1`` times the paths through the 34 new cells, one corner to a
session:

=====  ======  ============  ===========================================================
Mode   Corner  Slack, ps     Path
=====  ======  ============  ===========================================================
func   SS      +621.2 setup  u_unwrap1.out_meta[14] (flag), range_keep112280,
                             range_mask1_3, u_confidence1.stage1_meta[17]
func   FF      +30.3 hold    u_unwrap1.out_range[1], its inverter, range_mask1_1,
                             u_confidence1.stage1_meta[15]
shift  SS      +4609.0 setup same path as func at SS
shift  FF      +30.3 hold    same path as func at FF
=====  ======  ============  ===========================================================

The worst setup path through the change starts at the flag register of
lane 1, whose QN pin now drives the buffer (60.4 ps at SS) and 16 gates;
the gate adds 31.9 ps.

5 What failed or was not checked
================================

The dev run S07 ran the whole sign-off on the layout with the 1.0
testbench and model still in the patched copy. Its bench, coverage,
mutants and gate-simulation checks failed on test=reads, saturation, clip
and fusion, which see the range of saturated pixels, and its faults check
failed because the mutants of the change were not yet committed; its
record check failed because runs/signoff.csv had no row for the new
configuration. Every layout, timing, logic and deck check passed.

S08 ran the same configuration on the same layout once the model, bench
and mutant patches were committed (commit 203c714), with ``--record``,
which wrote the 14 main figures of 1.1 to runs/signoff.csv:

::

   PASS  bench        17 of 17 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 2149 s
   PASS  mutants      2 of 2 items passed, 2307 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 196 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swiftlet_dpe_sat_range: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures that the change could move stayed within the record's
tolerance of 1.0's: cell area 9,503.4 um2 against 9,482.9 recorded for 1.0
(+0.2%), wire length 426,170 um against 424,188 (+0.5%), power 138.43 mW
against 138.42.
