.. ============================================================
.. r24_metal_change.rst    R24, release 1.4's metal-only change
.. ============================================================

=============================================
R24: the metal-only change of release 1.4
=============================================

1 Question
==========

Release 1.4 must change the function of release 1.3 in two points with
1.3's spare cells and new wiring alone (specification, Section 16): no cell
added, removed, moved or resized, every base layer as released, and only
the changed nets routed again. R24 mapped the change onto spares, routed
it, compared the result with 1.3 and proved it. The runs were made on
commits 7ac31a9 to 5009820 with ``make final RELEASE=1.4`` at 8 threads,
on the 1.3 final database of run S21 (DEF sha256 d702e162ba62).

2 Gate-level change
===================

The RTL patch puts stage1_sat into the amplitude clamp's overflow term in
both confidence units and changes BLOCK_ID to 0x44504532. The change script
(eco/sat_amp/01_sat_amp.tcl) found the corresponding points in the 1.3
final netlist by query. The overflow term of each unit is the only net
that enters the gate ahead of all eight out_amp D inputs, and the ID select
is the only net in the read-data fan-in of the bits that 0x44504531 sets
and of no other. A simulation of the read-data cones over all 1,024 values
of read_word, with the other inputs random, gave the same net
(u_csr._0639_) as the only one equal to read_word == 0. The stage printed::

   sat_amp: u_confidence0 overflow u_confidence0._0290_ (9 pins) from u_confidence0._0992_, saturation u_confidence0._0112_
   sat_amp: u_confidence1 overflow u_confidence1._0360_ (8 pins) from u_confidence1._1065_, saturation u_confidence1._0112_
   sat_amp: ID select u_csr._0639_ from u_csr._1551_; bit 0 cut at u_csr._1605_/E; bit 1 read value u_csr._0903_ on u_csr._1831_/A1
   metal_eco: 519745 cells, none added, removed, moved or resized
   metal_eco: 17 nets to route

Each unit takes an INVx1 and a NAND2x1 of its nearest group (31 for unit
0, 5 um from the eight gates; 17 for unit 1, 8 um), because stage1_sat's
scan flop has QN only and overflow OR stage1_sat is NAND2(!overflow, QN).
The register slave takes a NOR2x1 and an INVx1 of group 08, 12 um from the
four cells it joins, and that group's tie-low cell for the pin that leaves
the ID select. eco/sat_amp/README.rst gives the reason for each spare and
the specification's Table 28 the pins and distances.

3 Routing of the changed nets
=============================

The router loads the wiring already in a design and may move it to make
way, which would reroute nets the change did not touch. The change stage
therefore removed the wiring of the 17 touched nets and wrote the patched
DEF, and a second session read that DEF, turned the 70,217 other routed
nets into special nets with their 1,068,074 shapes as special wires, and
routed the 17 nets alone on M2 to M7. The global route found no clock net
to route, and the detailed route ended with 0 violations in 4.3 s. The
routed nets were spliced into the patched DEF, and the check session read
0 router markers, 0 wiring faults and 0 antenna nets. The four steps took
6, 6, 4 and 57 s.

scripts/net_diff.py compared the final DEF of 1.4 (sha256 e13d9824ff91)
with that of 1.3::

   BLOCKAGES    unchanged
   COMPONENTS   unchanged
   DIEAREA      unchanged
   PINS         unchanged
   ROW          unchanged
   SPECIALNETS  unchanged
   TRACKS       unchanged
   VIAS         unchanged
   nets         70550 before, 70556 after, 17 changed or new, 0 removed

Table 1 lists the wiring of the 17 nets. The six new nets had none before.

.. table:: Table 1. Wiring of the touched nets, in um

   ================================  =======  ======  =====  =============
   Net                               Pins     Before  After  Layers after
   ================================  =======  ======  =====  =============
   spare_g08_low                     changed  4.28    13.44  M2 M3 M4
   spare_g17_high                    changed  2.86    2.86   M2 M3 M4
   spare_g17_low                     changed  4.55    4.25   M2 M3 M4
   spare_g31_high                    changed  2.90    2.89   M2 M3 M4
   spare_g31_low                     changed  4.38    4.02   M2 M3 M4
   u_confidence0._0112_              changed  2.23    16.11  M2 to M5
   u_confidence0._0290_              changed  3.11    3.91   M2 M3
   u_confidence0_sat_amp_overflow    new      -       9.45   M2 M3 M4
   u_confidence0_sat_amp_overflow_n  new      -       2.97   M2
   u_confidence1._0112_              changed  1.10    10.85  M2 M3 M4
   u_confidence1._0360_              changed  2.48    13.38  M2 M3 M4
   u_confidence1_sat_amp_overflow    new      -       11.48  M2 M3
   u_confidence1_sat_amp_overflow_n  new      -       3.01   M2 M3
   u_csr._0639_                      changed  22.31   34.62  M2 to M5
   u_csr._0903_                      changed  22.29   8.15   M2 to M5
   u_csr_id_word1                    new      -       31.31  M2 to M5
   u_csr_id_word1_n                  new      -       0.92   M2
   ================================  =======  ======  =====  =============

In all the nets went from 72.5 um on M2 to M7 with cuts on V1 to V6 to
173.6 um on M2 to M5 with 94 V1, 86 V2, 40 V3 and 10 V4 cuts, so the masks
that change are M1 (the landing of V1 cuts on pins) to M7 and V1 to V6.

4 Frozen comparison
===================

A first sign-off run of the frozen and equivalence checks alone listed the
signal layers in the frozen check's layers key, as the plan words it. It
failed every layer from M1 to M7 on the touched nets (17 changes on M1, V1
and M2, down to 1 on M6, V6 and M7), because that key names the layers
that must stay as they are. The configuration now holds V7, M8, V8, M9, V9
and Pad, the mesh and what lies above the signal layers, and keeps
base_layers, clock_tree, ports, pins, pin_order and outline. In S27 every
item passed, with 0 cells added, removed, moved or resized and 17 nets
rerouted against the goal of 34.

5 Proof
=======

The sign-off command's equivalence check proved the final netlist against
the patched RTL's synthesis in its first run (13,388 registers' next
states, clocks and resets, 117 outputs). The project's own proof with the
equivalence checker did not end: with the hints of the 1.4 synthesis it
was stopped after 1,128 s with no answer, and with those of the 1.3
synthesis after 720 s. The checker's notes read::

   no trace: runs made paired registers differ, but no port showed it; 12153 registers of the golden stayed unknown

The 1.4 synthesis had mapped out_amp and out_conf, now set and cleared by
stage1_sat, to flops with synchronous set and reset, whose names end in
$_SDFF_PP1_ and $_SDFF_PP0_, while the 1.3 netlist holds them as $_DFF_P_.
With the 32 register names of the hints' ladder fitted to the netlist, the
proof ended EQUIVALENT in about 30 s. tools/fit_hints.py now does that fit
in every equivalence run; it fitted 0 names for the 1.3 netlist, whose
proof still passes unchanged. In the 1.4 build the proof took 17 s, and the
1.3 final netlist against the 1.4 RTL ended NOT-EQUIVALENT (exit 1) after
116 s (``make test-equiv-final RELEASE=1.4``).

6 Not checked
=============

The kit has no antenna rules, so the antenna figures say nothing about the
new nets. The LEF of 1.4, written from a database read from DEF, lists its
supply pins first; the views compare its PIN blocks with those of 1.0 as a
set. Scan capture on the new gates was not simulated.
