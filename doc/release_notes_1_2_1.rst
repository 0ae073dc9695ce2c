.. ============================================================
.. release_notes_1_2_1.rst    Swiftlet-DPE release 1.2.1
.. ============================================================

============================
Swiftlet-DPE release 1.2.1
============================

Release 1.2.1 of swiftlet_dpe changes the testbench and nothing else. The
RTL, the 1.1 RTL patch, the constraints, the flow scripts and the three
layouts are those of release 1.2, and ``make`` rebuilds the final DEFs of
1.0, 1.1 and the grade with the sha256 of runs S13, S14 and S15. It was
signed off from a clean checkout of commit 2ef8e52 by ``make signoff``,
which printed SIGNOFF PASS for release 1.0 (S17), release 1.1 (S18) and
the grade with the release bars (S19), each with every check of the
project's own passing. The hand-off views are not built again: they are
those of run records r10, r14 and r17.

1 Bench changes
===============

Table 1 lists the changes. Each closes a row of the design review.

.. table:: Table 1. Bench changes of release 1.2.1

   =========================  ==============================================================  =======
   Change                     Effect                                                          Row
   =========================  ==============================================================  =======
   Scenes from the seed       every scene follows +seed in the sign-off simulator, and every  W1
                              run prints its seed and a CRC of its first zone's samples
   Abort cut                  three cuts in test=rowlen and three in test=outstall, each      W2
                              checked at its exact last beat, the next frame's first beat
                              and the counts
   Pixel-reset counts         a pixel reset in a final read with clipped beats in finalize,   W2
                              counts and ERROR checked exactly (test=resets)
   Reset lengths per grade    rst_cfg_n held 4 clk_cfg cycles of the run's period (7.112 ns   Y1
                              at 1.125 GHz, 6.400 ns at 1.25 GHz), core and pixel resets
                              8.0 ns, each released at its own minimum
   Faults                     four RTL faults of the cut and the counts, which the faults     W2
                              check plants in every configuration
   =========================  ==============================================================  =======

``make check-scene-seed`` builds the bench in the sign-off simulator and
runs test=frame at seeds 1 and 2, which must give two digests. It runs in
CI, and ``make test-check-scene-seed`` shows it failing on the old
construction.

2 Figures
=========

Table 2 gives the figures that the bench sets, before and after.

.. table:: Table 2. Bench figures of releases 1.2 and 1.2.1

   ====================================  ==========================  ==========================
   Figure                                Release 1.2 (S13 to S15)    Release 1.2.1 (S17 to S19)
   ====================================  ==========================  ==========================
   Scenes                                seed 0 in every run         from each run's seed
   rst_cfg_n at 1.125 GHz / 1.25 GHz     7.112 / 7.112 ns            7.112 / 6.400 ns
   Directed cuts checked at their beat   none                        6 (rowlen, outstall)
   Faults, 1.0 / 1.1 / 1.2               none / 2 / 2                4 / 6 / 6, all caught
   Mutants, every configuration          30/30 and 19/20             30/30 and 19/20
   Coverage, lines and branches          100%                        100%
   Bench time under load, 1.0/1.1/1.2    27.2 / 29.6 / 38.9 s        33.5 / 36.4 / 46.9 s
   Bench time idle, 1.0/1.1/1.2          34.6 / 40.5 / 40.4 s        32.3 / 43.1 / 40.1 s
   Power, workload run, 1.0 / 1.2        138.4 / 147.9 mW            138.4 / 147.9 mW
   ====================================  ==========================  ==========================

The bench passes 40 s in the grade under load and in 1.1 idle, where the
1.2 bench measured the same way was already at 40.5 s, so each
configuration doubles the sign-off command's time-outs (patience 2). Every
other figure of release 1.2 stands, because the layouts did not change.

3 Known limits
==============

The layouts, and with them every limit of release 1.2 that rests on a
layout, are unchanged: hold at FF is +1.7 ps in the grade, and the grade's
configuration takes DPE_GRADE from the environment. The SRAM read cycle of
the grade is +159.7 ps on the flow's parasitics and +153.3 ps on those of
the sign-off command (run record r18). The directed cuts judge the pop
cycles from the sensor's send times, so each case keeps a margin of at
least 6 clk_core cycles against the crossing's uncertainty rather than
exact pop cycles.
