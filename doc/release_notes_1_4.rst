.. ============================================================
.. release_notes_1_4.rst    Swiftlet-DPE release 1.4
.. ============================================================

============================
Swiftlet-DPE release 1.4
============================

Release 1.4 of swiftlet_dpe is release 1.3 with two changes of function,
made in the metal and via layers of the 1.3 final layout with seven of
its spare cells (specification, Section 16). A pixel that finalize finds
saturated leaves with amplitude 255 as well as with range 0 and
confidence 0, and ID reads 0x44504532. Every cell, tap, fill cell and
supply shape of release 1.3 stays, so a chip that has taped out 1.3
needs new masks for M1 to M7 and V1 to V6 only.
``make final RELEASE=1.4`` builds it on the 1.3 final database and
proves its final netlist against the patched RTL, and
``make views RELEASE=1.4`` writes its views. It was signed off from a
clean checkout of commit 9d19bde by
``SIGNOFF_RELEASE_BARS=1.4 SIGNOFF_CORES=14 make signoff THREADS=8``,
which built the 1.4 final DEF (sha256 e13d9824ff91) and printed SIGNOFF
PASS for release 1.4 with the release bars (S28). Every check of the
project's own passed on it but the four-state reset check, which failed
on its ID read alone because its bench still expected 0x44504531; with
the release's ID (commit 93a7b98) it passed on the same build (run record
r26).

1 What changes
==============

Table 1 lists the changes against release 1.3, with the rows of the
design review that they answer.

.. table:: Table 1. Changes of release 1.4

   ====================  ==================================================================  =====
   Change                Effect                                                              Rows
   ====================  ==================================================================  =====
   Saturated amplitude   stage1_sat joins the amplitude clamp's overflow term ahead of the   K1
                         out_amp register in both confidence units, so a saturated pixel
                         leaves with amplitude 255
   ID                    reads 0x44504532 through two bits of the read-data next state, so   Q4
                         software can tell release 1.4 from every earlier release
   Metal-only change     seven spares of groups 08, 17 and 31, 17 nets routed again, no      -
                         cell added, removed, moved or resized, every base layer of release
                         1.3 kept
   Proof                 the final netlist, not the placed one, proved equal to the patched  K2
                         RTL's synthesis by the build and by sign-off
   Release run           make signoff checks free disk space before it starts, prints the    Q2
                         run's peak use and drops each finished sign-off run's scratch
   README                opens with the design, the picture of 1.4 and the targets of 1.4,   Q3
                         1.3 and the grade; history is in the release notes
   ====================  ==================================================================  =====

The RTL, the 1.1 patches, the constraints, the testbench, the model and
both limits files are not edited. The change is a set of patches and a
change script in eco/sat_amp. Releases 1.0 to 1.3 keep their function
and ID. Their released final DEFs (sha256 17373495c99d, 8ed19c5fc097,
819c899885c2 and d702e162ba62) were rebuilt in the same run, whose sign-off of 1.3, 1.0, 1.1 and the grade (S29 to S32) printed SIGNOFF PASS.

2 Figures
=========

Table 2 gives the figures that change against release 1.3, from the
sign-off runs named in the table. No cell changed, so the cell area, the
utilization, the hold-buffer share (8.78%) and the SLVT share (9.47%) are
those of release 1.3.

.. table:: Table 2. Release 1.3 and release 1.4

   ====================================  ==========================  ==============================
   Figure                                Release 1.3 (S21)           Release 1.4 (S27, S28)
   ====================================  ==========================  ==============================
   Saturated pixel, amplitude            as computed                 255
   ID                                    0x44504531                  0x44504532
   Setup at SS, functional mode          +73.2 ps                    +73.2 ps
   Hold at FF, both modes                +14.05 ps                   +14.05 ps
   Setup at SS, shift mode               +452.3 ps                   +452.3 ps
   Placed cells, no taps or fill         65,419, 768 of them spares  65,419, 7 spares used
   Free spare cells                      768 in 64 groups            761 in 64 groups
   Nets rerouted                         -                           17 (goal 34)
   Masks that change                     -                           M1 to M7, V1 to V6
   clk_core insertion delay, SS          316.0 ps                    316.0 ps
   Power, workload at TT                 138.8 mW                    138.8 mW
   Static IR drop, of 0.63 V             2.05%                       2.05%
   ====================================  ==========================  ==============================

3 Which release to take
=======================

A chip at 1.125 GHz should take release 1.4. It has the layout, pins and
abstract of release 1.3, marks a saturated pixel with amplitude 255 and
has an ID that tells it from every earlier release. A chip that has taped out release 1.3
takes it with new masks for M1 to M7 and V1 to V6. A chip whose software
reads the computed amplitude of a saturated pixel stays on release 1.3.
A chip at 1.25 GHz takes release 1.2, which keeps the function of
release 1.1 and ID 0x44504531.

4 Open
======

Release 1.4 carries the open items of release 1.3 that a change in the
metal layers cannot close. Hold buffers take 8.78% of the cell area,
about half of them on scan stitches, which only a new layout from synthesis can
reduce (design review, row Q1). The route stage's repair hook still
prices its own rounds on the router's extraction (row Q5). The bench
time stays over the sign-off command's 40 s (patience 2), the fusion
read-select mutant is proved at the unit's ports, and the SRAM figures
rest on a typical-only view. Releases 1.0 to 1.3 keep ID 0x44504531, so
software still cannot tell them apart (row Q4).
