.. ============================================================
.. r23_release_1_3.rst    Release runs of 1.3
.. ============================================================

==========================================
S22 to S25: release 1.3
==========================================

S22 to S25 are one run of ``SIGNOFF_RELEASE_BARS=1.3 SIGNOFF_CORES=14 make
signoff THREADS=8`` from a clean checkout of commit 97e7d67 with an empty
build folder. It built release 1.0 from the RTL, then releases 1.1, 1.2
and 1.3 side by side, and signed off each in turn, 1.3 first and with the
release bars, with the project's own checks of each release running beside
the next sign-off run.

1 Layouts
=========

Table 1 gives the final DEF of each release. The three released layouts
came out byte for byte as released, with 1.0 to 1.2 built with their 5 ps
margins and the router's extraction, and 1.3 came out as in S21.

.. table:: Table 1. Final DEFs of the release run

   =======  ===========================  =============  ================
   Release  Configuration                sha256         Same as
   =======  ===========================  =============  ================
   1.0      swiftlet_dpe                 17373495c99d   S05, S13, S17
   1.1      swiftlet_dpe_sat_range       8ed19c5fc097   S10, S14, S18
   1.2      swiftlet_dpe_1250            819c899885c2   S15, S19
   1.3      swiftlet_dpe_spare           d702e162ba62   S21
   =======  ===========================  =============  ================

The four builds took 706 s: 1.0 alone in 267 s, then 1.1 (122 s with its
synthesis), the grade (279 s) and 1.3 (439 s) side by side, each with eight
threads.

2 Sign-off
==========

Table 2 gives each sign-off run.

.. table:: Table 2. Sign-off runs of release 1.3

   ====  =======  ===========================  ==============================  =========  =======  ========
   Run   Release  Verdict                      Checks                          Setup, SS  Hold     Time
   ====  =======  ===========================  ==============================  =========  =======  ========
   S22   1.3      SIGNOFF PASS, release bars   31 passed, 3 not applicable     +73.2 ps   +14.05   1,793 s
   S23   1.0      SIGNOFF PASS                 31 passed, 3 not applicable     +93.6 ps   +3.95    1,864 s
   S24   1.1      SIGNOFF PASS                 31 passed, 3 not applicable     +93.6 ps   +3.95    1,907 s
   S25   1.2      SIGNOFF FAIL                 30 passed, faults failed        +66.4 ps   +1.70    1,928 s
   S26   1.2      SIGNOFF PASS                 31 passed, 3 not applicable     +66.4 ps   +1.70    2,035 s
   ====  =======  ===========================  ==============================  =========  =======  ========

S25 failed its faults check with an error of the sign-off command
itself: the disk filled while it copied the project for the faults of the
grade, and its traceback ends in ``OSError: [Errno 28] No space left on
device`` and ``FileNotFoundError`` for the first fault's report
(``faults/mask_condition/run/report.json``). Every other check of S25
passed, the record check included. Old release builds of earlier sessions
were removed to free 69 GB, and the grade's sign-off was run again by the
same command in the same checkout and build (S26), while the grade's own
checks went on. ``make signoff`` itself ended with 82 steps passed and
the one failed (signoff_12), in 8,901 s.

S22's report says verdict PASS and release true. Its record check
compared the run with the row that S21 wrote and passed. Its goals passed:
hold_slack_ns 0.01405 against at least 0.010 and setup_slack_func_SS_ns
0.073224 against at least 0.050. The structure check passed with no
allowance for the spare cells, and neither the timing, gate simulation,
equivalence nor any other check named a spare flop, so no item went into
the pending list.

3 The project's own checks
==========================

Every check of the project's own passed on all four layouts: 15 steps for
1.0, 17 for 1.1 and for the grade, 21 for 1.3, and the two scene-seed
steps. Table 3 gives the figures that they read on 1.3.

.. table:: Table 3. The project's own checks on release 1.3

   ==========================  ================================================================
   Check                       Result
   ==========================  ================================================================
   floorplan                   every item on the placed and the final DEF; 64 spare groups, reach 24.07 um
   spares, bad inputs          each of 8 bad copies fails on exactly its items
   spare list                  768 cells; its 3 bad inputs fail
   clock tree                  clk_core 316.0 ps at SS, skew 50.9 ps, clk_cfg -10.0 ps
   hold buffers                8.78% of the standard-cell area (10,579 cells)
   scan                        16 chains, 13,376 flops, flush passes; the spare flops on none
   reset                       26 control outputs known after every reset, both netlists
   equivalence, routed         equivalent to the patched RTL, spares included
   SLVT share                  9.47% of the routed netlist
   pins                        1,380 lines equal to those of the 1.0 final DEF
   ==========================  ================================================================

Each has its bad input, which failed as it must in the same run.

4 Bench time
============

S22 read rtl_simulation_s at 46.3 s, against 39.8 s in S21, because it ran
beside the other builds' checks with 14 cores given to the sign-off
command. All four configurations keep patience 2, so the bench time is
still open as in release 1.2.1.

5 Not checked
=============

``make views RELEASE=1.3`` was run on the build of S21, whose final DEF
equals S22's, not on the release build. No metal-only change was made on
the 1.3 layout, and the change flow is not part of the release.
