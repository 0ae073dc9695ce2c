.. ============================================================
.. r26_release_1_4.rst    Release runs of 1.4
.. ============================================================

==========================================
S28 to S32: release 1.4
==========================================

S28 to S32 are one run of ``SIGNOFF_RELEASE_BARS=1.4 SIGNOFF_CORES=14 make
signoff THREADS=8`` from a clean checkout of commit 9d19bde with an empty
build folder. It checked free disk space, built release 1.0 from the RTL,
then releases 1.1, 1.2 and 1.3 side by side and 1.4 on the 1.3 layout, held
the four older final DEFs to their released checksums, and signed off each
release in turn, 1.4 first and with the release bars, with the project's
own checks of each release running beside the next sign-off run.

1 Layouts
=========

Table 1 gives the final DEF of each release. The four released layouts
came out byte for byte as released, and 1.4 came out as in S27.

.. table:: Table 1. Final DEFs of the release run

   =======  ===========================  =============  ================
   Release  Configuration                sha256         Same as
   =======  ===========================  =============  ================
   1.0      swiftlet_dpe                 17373495c99d   S05, S13, S17, S23
   1.1      swiftlet_dpe_sat_range       8ed19c5fc097   S10, S14, S18, S24
   1.2      swiftlet_dpe_1250            819c899885c2   S15, S19, S26
   1.3      swiftlet_dpe_spare           d702e162ba62   S21, S22
   1.4      swiftlet_dpe_sat_amp         e13d9824ff91   S27
   =======  ===========================  =============  ================

The builds took 1,580 s: 1.0 alone in 652 s (beside a CI run), then 1.1
(178 s and 18 s of synthesis), the grade (481 s) and 1.3 (679 s) side by
side, each with eight threads, and 1.4 in 249 s after 1.3, of which the
change stages took under 90 s and the proof of the final netlist 17 s.
``make check-released-defs`` passed on the four older DEFs, and its bad
input (one DEF missing, another release's DEF in the 1.3 slot) failed on
exactly those two.

2 Sign-off
==========

Table 2 gives each sign-off run.

.. table:: Table 2. Sign-off runs of release 1.4

   ====  =======  ===========================  ==============================  =========  =======  ========
   Run   Release  Verdict                      Checks                          Setup, SS  Hold     Time
   ====  =======  ===========================  ==============================  =========  =======  ========
   S28   1.4      SIGNOFF PASS, release bars   31 passed, 3 not applicable     +73.2 ps   +14.05   2,492 s
   S29   1.3      SIGNOFF PASS                 31 passed, 3 not applicable     +73.2 ps   +14.05   2,271 s
   S30   1.0      SIGNOFF PASS                 31 passed, 3 not applicable     +93.6 ps   +3.95    2,078 s
   S31   1.1      SIGNOFF PASS                 31 passed, 3 not applicable     +93.6 ps   +3.95    2,186 s
   S32   1.2      SIGNOFF PASS                 31 passed, 3 not applicable     +66.4 ps   +1.70    1,976 s
   ====  =======  ===========================  ==============================  =========  =======  ========

S28 passed the frozen check against the 1.3 final DEF with 0 cells added,
removed, moved or resized and 17 nets rerouted (goal 34), the equivalence
of the final netlist with the patched RTL's synthesis, the ten faults of
its configuration and the record check against S27's row. Its figures
equal S27's: +73.2 ps of setup at SS (+196.1 at TT, +245.5 at FF),
+14.05 ps of hold at FF in both modes (+20.0 at TT, +30.4 at SS), 138.8 mW
and 1.85% of IR drop. The twelve bench runs took 46.7 s together under the
run's load (38.9 s in S27), so patience 2 stays. The other configurations'
benches took 47.5 s (1.3), 39.9 s (1.0), 49.5 s (1.1) and 48.9 s (the
grade) in this run.

3 The project's checks
======================

Every check of the project's own ran on all five layouts, each with its
bad input, beside the next sign-off run. All passed but one: the
four-state reset check of 1.4 failed on its ID read alone, because the
check's own bench still expected 0x44504531, while every control output
was known after every reset on the RTL and both netlists::

   ERROR: tests/reset/reset_check_tb.sv:277: ID reads 44504532, expected 44504531
   ERROR: tests/reset/reset_check_tb.sv:350: RESET FAIL: 0 control outputs unknown after reset, 1 other failures

The check now takes the release's ID (+block_id, commit 93a7b98). Run at
that commit on this run's build, it passed on the RTL, the synthesized
netlist and the final netlist (26 control outputs known after every
reset, 9 s), and its bad input (s_axil_bvalid without its reset) failed as
before. The scan shift through all 16 chains of the 1.4 final netlist
also passed there with the changed simulator include. ``make signoff``
itself ended with 114 steps passed and 1 failed (that check) in 13,282 s.

The checks of 1.4 were the worst paths of S28 (runs/paths_1_4), the clock
trees (316.0 ps of clk_core insertion at SS, 50.8 ps of skew, clk_cfg
-10.0 ps against clk_core), the hold-buffer share (8.78%), the scan shift,
the reset check, the proof mark of the final netlist and its bad input
(the 1.3 netlist, NOT-EQUIVALENT after 137 s), the SLVT share (9.47%),
the pins against 1.0 (1,380 lines equal), the floorplan check on the
final layout (every spare item, spare_used 7 of 7, reach 24.07 um) with
its bad inputs, the four used-spare cases, the eight bad spare layouts and
the spare list with the used spares marked.

4 Disk
======

The run started with 72.3 GB free and needed 28 GB by its own estimate.
The file system's use rose by at most 23.9 GB above the start (83.2 GB
used at 12,619 s, 48.4 GB free at the least), sampled every 30 s; a CI run
and other work on the same file system count in that figure, and the
build folder held 15 GB at the end. After each sign-off run the scratch that no later step reads was
dropped: S28's folder went from 6,046 MB to 904 MB.

5 Failed or unchecked
=====================

The four-state reset check of 1.4 failed in the run and passed when run
again at commit 93a7b98 on the same build (Section 3); the run itself was
not repeated. The views of release 1.4 were written by ``make views
RELEASE=1.4`` on a copy of the S27 build, whose final DEF is the same file
as S28's (e13d9824ff91), not on this run's build.
