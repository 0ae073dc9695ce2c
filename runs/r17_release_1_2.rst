.. ============================================================
.. r17_release_1_2.rst    Release runs of Swiftlet-DPE 1.2
.. ============================================================

==========================================
S13, S14, S15 and S16: release 1.2
==========================================

The release runs used two clean clones of commit c8503a4, each with an
empty build folder. The first ran the CI entry point with an empty home
folder, beside the second. The second ran ``make signoff``, which built
release 1.0 from the RTL to GDS and signed it off (run S13), built the 1.1
change on that layout and signed it off (S14), then built the 1.25 GHz
grade from synthesis and signed it off (S15), each followed by the
project's own checks. On the same build it then ran ``make views`` for
1.0 and for the grade, the bad inputs of the grade's view checks, and
``signoff run --release`` on the grade's configuration (S16).

.. table:: Table 1. Steps of the release run

   ==============================================  ============  =========
   Step                                            Result        Time
   ==============================================  ============  =========
   ``.ci/run`` (first clone)                       25 passed     974 s
   1.0 build to GDS                                pass          304 s
   1.0 sign-off command (S13)                      SIGNOFF PASS  2,311 s
   1.0 paths and own checks                        15 passed     359 s
   1.1 layout change to GDS                        pass          85 s
   1.1 synthesis of the patched sources            pass          9 s
   1.1 sign-off command (S14)                      SIGNOFF PASS  2,638 s
   1.1 paths, own checks and pins                  17 passed     469 s
   1.2 build from synthesis to GDS                 pass          264 s
   1.2 design description                          pass          1 s
   1.2 sign-off command (S15)                      SIGNOFF PASS  3,224 s
   1.2 paths, own checks and pins                  17 passed     516 s
   ``make views``, 1.0                             pass          317 s
   ``make views RELEASE=1.2``                      pass          391 s
   ``make test-check-views RELEASE=1.2``           pass          215 s
   ``signoff run --release``, 1.2 (S16)            SIGNOFF PASS  2,590 s
   ==============================================  ============  =========

The verdict lines of S13 to S16::

   SIGNOFF PASS swiftlet_dpe: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_dpe_sat_range: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS swiftlet_dpe_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS swiftlet_dpe_1250: 31 passed; not applicable: antenna, rebuilt, levels

S16 applied the release bars to the grade's configuration (report.json:
verdict PASS, release true), with its figures within the record that S12
wrote and the faults check catching both mutants of the 1.1 change at the
grade's clocks. ``make signoff`` ended with 57 steps passed and none
failed, in 169 min 42 s.

S13 ran in a clone whose parent folder held no copy of the locked files,
so its lock check had nothing to compare (not applicable). The copy was
put beside the clone before S14, whose lock check and S15's and S16's
compared every locked file. ``signoff lock`` in the clone passed.

S13 rebuilt release 1.0 with the final DEF of S05 and S09 (sha256
17373495c99d), although the functional constraints now hold the grade
table and the floorplan script can copy pins: at the default grade the
constraints read as before. S14 rebuilt 1.1 with the final DEF of S10
(8ed19c5fc097). The grade's final DEF (sha256 819c899885c2) equals that of the
development build of R16 and S12. Table 2 gives the figures of the three
layouts.

.. table:: Table 2. Figures of S13 (1.0), S14 (1.1) and S15 (1.2)

   =====================================  ================  ================  ================
   Figure                                 S13               S14               S15
   =====================================  ================  ================  ================
   clk_core period                        0.889 ns          0.889 ns          0.8 ns
   Setup, func, SS                        +93.6 ps          +93.6 ps          +66.4 ps
   Setup, func, TT / FF                   +211.1 /          +210.0 /          +140.7 /
                                          +252.6 ps         +252.0 ps         +177.8 ps
   Setup, shift, SS                       +494.9 ps         +494.9 ps         +464.7 ps
   Hold, both modes, FF                   +3.9 ps           +3.9 ps           +1.7 ps
   Cells after synthesis                  50,172            50,340 (a)        51,546
   Standard-cell area                     9,500 um2         9,503 um2         9,692 um2
   Power, workload run, TT                138.4 mW          138.4 mW          147.9 mW
   Static IR drop, VDD / VSS              1.81% / 1.85%     1.81% / 1.85%     1.93% / 1.97%
   Coverage, lines and branches           100% (892, 294)   100% (894, 298)   100% (894, 298)
   Mutants, all and control               30/30, 19/20      30/30, 19/20      30/30, 19/20
   Faults (mutants of the 1.1 change)     -                 2 of 2            2 of 2
   Bench, all runs together               27.2 s            29.6 s            38.9 s
   Frozen check                           routed 1.0        final 1.0         ports, pins and
                                                                              outline of 1.0
   clk_core insertion, SS                 296.6 ps          296.6 ps          308.8 ps
   clk_core skew, SS / FF                 48.2 / 27.1 ps    48.2 / 27.1 ps    36.8 / 25.6 ps
   clk_cfg match, SS / FF                 +14.6 / +6.8 ps   +14.6 / +6.8 ps   +6.0 / -0.8 ps
   Hold-buffer share                      4.76%             4.76%             4.84%
   SLVT share, routed                     9.53%             9.52%             10.56%
   =====================================  ================  ================  ================

(a) The patched sources, synthesized for the equivalence checks of 1.1;
its layout keeps the cells of 1.0 and adds 34.

S15's worst setup path at SS is a CORDIC iteration add (u_cordic1_f1,
iteration 12 to 13, +66.4 ps), with the m_axis_tready fan-out next
(+67.1 ps) and the background clamp third (+68.5 ps). Its worst hold path
at FF is the write data of the lane-1 fusion SRAM (u_fusion1.pair_data[7]
to the macro's wd_in, +1.7 ps), which rests on the SRAM's typical view
with its 10% derate, so it is an estimate (runs/paths_1_2). The bench of
the grade took 38.9 s for its twelve runs under the load of S15, against
the 40 s that sign-off asks for all runs together.

Hand-off views
==============

``make views RELEASE=1.2`` wrote every view of the grade and read each
back. The stand-alone constraints, with the grade's figures written as
numbers, gave the committed worst setup at SS and hold at FF within
0.01 ps in both modes, for the whole block and for every port group (55
passing lines, none failing). The abstract and pins equal those of 1.0::

   PASS  setup func ss: hand-off +63.206 ps, committed +63.206 ps, difference +0.000 ps, limit 0.010 ps
   PASS  hold func ff: hand-off +5.052 ps, committed +5.052 ps, difference +0.000 ps, limit 0.010 ps
   PASS  zs_ output_setup func ss: hand-off +246.698 ps, committed +246.698 ps, difference +0.000 ps, limit 0.010 ps
   PASS  lef  2771 lines equal to those of build/swiftlet_dpe/views/swiftlet_dpe.lef
   PASS  pins  1380 lines equal to those of build/swiftlet_dpe/final/swiftlet_dpe.def

The skew schedule needs no offset: least SRAM read slack 159.7 ps at SS
(u_accum_lane0.u_even0), SRAM clock pins within 16.3 ps of their read
registers, least write-data hold 6.6 ps and address hold 8.0 ps at FF, in
the hand-off sessions. ``make test-check-views RELEASE=1.2`` failed each
read-back of the grade's views on its bad input.

Failed runs
===========

The first CI run of the grade's steps, on commit 87f235d, failed one step
of 25: the pins of the grade's placed DEF were compared with the 1.0
floorplan DEF, which has no supply pins yet, so the comparison found the
VDD and VSS pins of the placed DEF (68 lines). CI now compares the two
placed DEFs, and a run of the same comparison against the floorplan DEF
fails, as it must. S12's exceptions failure is described in run record
r16.
