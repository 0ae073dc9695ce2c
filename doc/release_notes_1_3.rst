.. ============================================================
.. release_notes_1_3.rst    Swiftlet-DPE release 1.3
.. ============================================================

============================
Swiftlet-DPE release 1.3
============================

Release 1.3 of swiftlet_dpe is the function of release 1.1 laid out anew
at 1.125 GHz in the 1.0 die with the 1.0 pins, with 64 groups of spare
cells for later metal-only changes and +10 ps of hold at every endpoint
(specification, Section 15). The RTL, the 1.1 patches, the constraints,
the testbench, the model and both limits files are those of release
1.2.1. ``make final RELEASE=1.3`` builds it and ``make views RELEASE=1.3``
writes its views. It was signed off from a clean checkout of
commit 97e7d67 by ``SIGNOFF_RELEASE_BARS=1.3 make signoff``, which built
1.3's final DEF (sha256 d702e162ba62) as in S21, whose figures the run
table holds, and printed SIGNOFF PASS for release 1.3 with the release
bars (S22), with every check of the project's own passing on it (run
record r23).

1 What changes
==============

Table 1 lists the changes against release 1.1. Each closes a row of the
design review.

.. table:: Table 1. Changes of release 1.3

   ====================  ==================================================================  ========
   Change                Effect                                                              Rows
   ====================  ==================================================================  ========
   Spare cells           64 fixed groups of twelve LVT cells (two inverters, a buffer, two   Z3, H3
                         NOR2, an AOI21, a scan flop, two NAND2, an OAI21, tie-low and
                         tie-high), every input tied at its non-controlling level, every
                         output open, every logic register within 30 um of a group
   Hold margin           every hold repair of the CTS and route stages to 14 ps, with 55 ps  Z2, H2
                         of setup kept through every repair
   Extraction            OpenRCX in the route and final stages, as sign-off; the hand-off    Z1
                         SPEF is sign-off's extraction
   Checks                the floorplan check judges the spare groups, their ties, places     Z3
                         and reach; the spare list is a hand-off view
   ====================  ==================================================================  ========

Releases 1.0, 1.1 and 1.2 keep their margins and the router's extraction,
and rebuild to their released final DEFs (sha256 17373495c99d,
8ed19c5fc097 and 819c899885c2).

2 Figures
=========

Table 2 gives the figures that change against release 1.1, from the
sign-off runs named in the table.

.. table:: Table 2. Release 1.1 and release 1.3

   ====================================  ==========================  ==========================
   Figure                                Release 1.1 (S18)           Release 1.3 (S21)
   ====================================  ==========================  ==========================
   Setup at SS, functional mode          +93.6 ps                    +73.2 ps
   Hold at FF, both modes                +3.9 ps                     +14.05 ps
   Hold at SS and TT                     +6.3 ps, +6.3 ps            +30.4 ps, +19.0 ps
   Setup at SS, shift mode               +494.9 ps                   +452.3 ps
   Placed cells, no taps or fill         58,876                      65,419, 768 of them spares
   Cell area                             9,503 um2                   10,010 um2
   Utilization                           58.7%                       59.8%
   Hold buffers                          4.76% of cell area          8.78% of cell area
   Spare cells                           none                        768 in 64 groups
   Largest register to spare distance    -                           24.07 um
   SLVT share, routed netlist            9.52%                       9.47%
   clk_core insertion delay, SS          296.6 ps                    316.0 ps
   Power, workload at TT                 138.4 mW                    138.8 mW
   Static IR drop, of 0.63 V             2.05%                       2.05%
   Hand-off SPEF                         the router's extraction     OpenRCX, as sign-off
   ====================================  ==========================  ==========================

3 Which release to take
=======================

A chip at 1.125 GHz should take release 1.3. It has the function of
release 1.1, the same pins and abstract, +14.1 ps of hold at FF inside the
block against 3.9 ps, a hand-off SPEF equal to sign-off's extraction, and
spare cells for a later metal-only change. It costs 1.1 points more of
utilization, mostly hold buffers, 20 ps of setup at SS, which keeps
+73.2 ps, and 0.4 mW more power. A chip at
1.25 GHz takes release 1.2.

4 Open
======

Release 1.3 carries the open items of release 1.2.1 that its layout does
not close: the bench time over the sign-off command's 40 s (patience 2),
the fusion read-select mutant proved at the unit's ports, and the SRAM
figures, which rest on a typical-only view. The metal-only change flow
itself, a patched netlist mapped onto the spares with the base layers
compared, is not part of this release. The route stage's repair hook still
prices its own rounds on the router's extraction, which the OpenRCX rounds
then check.
