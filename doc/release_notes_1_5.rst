.. ============================================================
.. release_notes_1_5.rst    Swiftlet-DPE release 1.5
.. ============================================================

============================
Swiftlet-DPE release 1.5
============================

Release 1.5 of swiftlet_dpe is the function of release 1.4 laid out anew
from synthesis at 1.125 GHz in the 1.0 die with the 1.0 pins, with 64
spare groups as in release 1.3, scan chains ordered by clock leaf after
the clock tree, hold repair with the kit's HB cells on sign-off's
extraction, and SLVT cells swapped to LVT where timing allows
(specification, Section 17).
What is seen at the ports and registers is that of release 1.4, ID
0x44504532 included. ``make final RELEASE=1.5`` builds it in
build/swiftlet_dpe_recovery and ``make views RELEASE=1.5`` writes its
views. The release is signed off by ``SIGNOFF_RELEASE_BARS=1.5 make
signoff`` from a clean checkout with an empty build folder, which rebuilds
and signs off all six releases, 1.5 with the release bars. The run from
commit 3d68f26 gave SIGNOFF PASS for release 1.5 with the release bars
(S34) and passed 145 of 145 steps in 227.5 min, peaking at 38.6 GB of
disk above its start (run record r30, which also says why the checkout
was brought to commit 017254f, with documents and records alone changed,
during S34).

1 What changes
==============

Table 1 lists the changes against release 1.4, with the rows of the
design review that they answer.

.. table:: Table 1. Changes of release 1.5

   ====================  ==================================================================  ==========
   Change                Effect                                                              Rows
   ====================  ==================================================================  ==========
   Scan reorder          chains made again after the clock tree, the flops of one leaf       Q1, E4
                         consecutive, leaves in order of location and from later to
                         earlier arrival at FF, a synchronizer's two stages one unit on the
                         first stage's leaf, chain count and ports of each domain kept
   Chain checks          ports and count per domain, length, balance, synchronizer order,    E2
                         scan_out gate and spare flops checked on the final netlist, and
                         the shift simulated through it, in make signoff, each with a bad
                         input
   Hold buffers          counted by class (scan stitches, register D pins, SRAM pins and     Q1
                         trunks, logic), at most 6.0% of the standard-cell area
   Extraction            OpenRCX in every repair round after detailed routing, the hook's    Q5
                         included, and a second session that repairs again with the modes
                         read on the extracted wires
   Hold margin           10.5 ps, which is 10 ps plus the 0.105 ps gap measured on the       -
                         first 1.5 layout, rounded up
   Hold cells            the kit's four HB cells, which add the most delay per area at FF,   -
                         for every hold repair, with the other buffers barred during it
   Leakage recovery      a stage of its own before the change stage, which swaps SLVT        E1
                         cells to LVT one at a time, most setup slack first, and keeps a
                         swap only while 65 ps of setup and the 10.5 ps hold target hold
                         in all four scenes, clock network left out
   Release run           make signoff signs off all six releases from a clean checkout, up   D1, D5,
                         to two sign-off runs side by side                                   E3
   Makefile              one make include for the variables of each release                  D4
   README                keeps the commands that a user of the block runs                    D3
   ====================  ==================================================================  ==========

The RTL, the patches of releases 1.1 and 1.4, the constraints, the
testbench, the model and both limits files are not edited. Releases 1.0
to 1.4 keep their function, ID and layouts. The release run rebuilds
their final DEFs (sha256 17373495c99d, 8ed19c5fc097, 819c899885c2,
d702e162ba62 and e13d9824ff91), holds each to its released checksum and
signs off each again (S35 to S39).

2 Figures
=========

Table 2 gives the figures of release 1.5 against release 1.4, from the
sign-off runs named in the table and the project's checks on the same
builds.

.. table:: Table 2. Release 1.4 and release 1.5

   ====================================  ==========================  ==============================
   Figure                                Release 1.4 (S27, S28)      Release 1.5 (S33)
   ====================================  ==========================  ==============================
   Setup at SS, functional mode          +73.2 ps                    +65.0 ps
   Hold at FF, both modes                +14.05 ps                   +10.54 ps
   Setup at SS, shift mode               +452.3 ps                   +332.3 ps
   Hold repair margin                    14 ps                       10.5 ps
   Hold buffers, share of cell area      8.78%                       2.64%
   Hold buffers on scan stitches         5,172 cells, 400.1 um2      279 cells, 17.2 um2
   SLVT share                            9.47%                       2.20%
   Cell area                             10,009.6 um2                9,399.4 um2
   Placed cells, no taps or fill         65,419                      57,857
   Free spare cells                      761 in 64 groups            768 in 64 groups
   clk_core insertion delay, SS          316.0 ps                    303.6 ps
   clk_core skew, SS                     50.8 ps                     77.9 ps
   Power, workload at TT                 138.8 mW                    138.2 mW
   Static IR drop, of 0.63 V             2.05%                       2.05%
   Masks that change from the release    M1 to M7, V1 to V6          all
   before
   ====================================  ==========================  ==============================

The hold buffers of release 1.4 by class are counted by the project's
hold-buffer check on the final layout of release 1.3, whose cells 1.4
keeps. The hold buffers, cells and shares of release 1.5 come from the
project's checks on the final layout of run R32 (DEF sha256
c5807d376968), and the clock figures from ``make check-clock-tree`` on
it. The clk_core skew at SS lies
2.1 ps under the 80 ps limit, between two SRAM clock pins of lane 0. The
recovery stage took the standard-cell leakage at TT from 126.27 to
87.48 uW and kept setup at SS at +65.0 ps in the flow (run record r29).

3 Which release to take
=======================

A new chip at 1.125 GHz should take release 1.5. It has the function,
ID, pins and abstract of release 1.4, with 2.64% of its cell area in
hold buffers against 8.78% and an SLVT share of 2.20% against 9.47%. Its
scan patterns must be generated from its own netlist.
A chip that has taped out release 1.3 takes release 1.4, with new masks
for M1 to M7 and V1 to V6 only, since release 1.5 changes every mask.
Software cannot tell release 1.4 from 1.5 by register. A chip whose
software reads the computed amplitude of a saturated pixel stays on
release 1.3. A chip at 1.25 GHz takes release 1.2, which keeps the
function of release 1.1 and ID 0x44504531.

4 Open
======

Of the targets of the specification, Section 17.5, release 1.5 misses
none (S33). The bench time is 44.3 s against the sign-off
command's 40 s, with patience 2 in every configuration. The fusion
read-select mutant is proved at the unit's ports, and the SRAM figures
rest on a typical-only view. Releases 1.0 to 1.3 keep ID 0x44504531, so
software still cannot tell them apart, and releases 1.4 and 1.5 share ID
0x44504532. The kit has no antenna rules, so the antenna checks judge
nothing.
