.. ============================================================
.. r30_release_1_5.rst    Release run of 1.5
.. ============================================================

==========================================
S34 to S39: release 1.5
==========================================

S34 to S39 are one run of ``SIGNOFF_RELEASE_BARS=1.5 SIGNOFF_CORES=14 make
signoff THREADS=8`` from a clean checkout of commit 3d68f26 with an empty
build folder, started at 09:33. It checked free disk space, built release
1.0 from the RTL, then releases 1.1, 1.2, 1.3 and 1.5 side by side and 1.4
on the 1.3 layout, held the five older final DEFs to their released
checksums, and signed off each release in turn, 1.5 first and with the
release bars, with the project's own checks of each release running beside
the next sign-off run. One sign-off ran at a time (SIGNOFF_JOBS 1),
because one run took about 26 GB of the host's 48 GB (S33, sampled with
free every 20 s).

Checkout 3d68f26 lacked the rows that S33 had just written to
runs/signoff.csv, which the release bars compare with. At 10:22, while
S34 was in its checks, the checkout was fast-forwarded to commit 017254f,
whose only changes against 3d68f26 are runs/signoff.csv, documents, run
records and the layout picture, none of them an input of any build or
check. S34's record check, which ran at its end, compared with S33's rows.
At the same time the locked limits were placed beside the checkout, where
the sign-off command looks for them, so S34's lock check is not applicable
and S35 to S39 compared the lock (``signoff lock`` passes in the
repository).

1 Layouts
=========

Table 1 gives the final DEF of each release. The five released layouts
came out byte for byte as released, and 1.5 came out as in S33.

.. table:: Table 1. Final DEFs of the release run

   =======  ===========================  =============  ================
   Release  Configuration                sha256         Same as
   =======  ===========================  =============  ================
   1.0      swiftlet_dpe                 17373495c99d   S23, S30
   1.1      swiftlet_dpe_sat_range       8ed19c5fc097   S24, S31
   1.2      swiftlet_dpe_1250            819c899885c2   S26, S32
   1.3      swiftlet_dpe_spare           d702e162ba62   S22, S29
   1.4      swiftlet_dpe_sat_amp         e13d9824ff91   S27, S28
   1.5      swiftlet_dpe_recovery        c5807d376968   S33
   =======  ===========================  =============  ================

The builds took about 28 min: 1.0 alone in 349 s, then 1.1 (132 s and
15 s of synthesis), the grade (356 s), 1.3 (938 s) followed by 1.4
(307 s), and 1.5 (1,315 s) side by side, each with eight threads and
beside a CI run. ``make check-released-defs`` passed on the five older
DEFs, and its bad input (one DEF missing, the first release's DEF in the
last slot) failed on exactly those two.

2 Sign-off
==========

Table 2 gives each sign-off run.

.. table:: Table 2. Sign-off runs of the release run

   ====  =======  ===========================  ==================================  =========  =======  ========
   Run   Release  Verdict                      Checks                              Setup, SS  Hold     Time
   ====  =======  ===========================  ==================================  =========  =======  ========
   S34   1.5      SIGNOFF PASS, release bars   30 passed, 4 not applicable (lock)  +65.0 ps   +10.54   1,990 s
   S35   1.4      SIGNOFF PASS                 31 passed, 3 not applicable         +73.2 ps   +14.05   1,871 s
   S36   1.3      SIGNOFF PASS                 31 passed, 3 not applicable         +73.2 ps   +14.05   1,957 s
   S37   1.0      SIGNOFF PASS                 31 passed, 3 not applicable         +93.6 ps   +3.95    1,746 s
   S38   1.1      SIGNOFF PASS                 31 passed, 3 not applicable         +93.6 ps   +3.95    1,870 s
   S39   1.2      SIGNOFF PASS                 31 passed, 3 not applicable         +66.4 ps   +1.69    1,928 s
   ====  =======  ===========================  ==================================  =========  =======  ========

S34 gave the figures of S33 (setup +65.0 ps at SS, hold +10.54 ps at FF,
cell area 9,399.4 um2, power 138.2 mW) and passed its six goals and its
record check (16 figures within their tolerance of S33's).

3 Project checks
================

Every one of the project's own checks passed on all six layouts, each
with its bad input: 15 steps on 1.0, 17 on 1.1 and on the grade, 21 on 1.3
and on 1.4 (the four-state reset check of 1.4 among them, which failed in
the 1.4 release run) and 27 on 1.5. Those of 1.5 are the worst paths, the
floorplan and spare checks, the clock-tree check, the hold-buffer check at
6.0% with its classes, the scan flush through all 16 chains of the final
netlist, the four-state reset check, the proof mark of the final netlist
and its bad input, the SLVT share at 6.0%, the pins against 1.0, the spare
list, the nine chain items with eleven bad netlists, the reorder's seven
bad chains, the recovery stage's four bad inputs, the hold classes' bad
input and the hold gaps of the final layout, whose largest near gap was
+0.091 ps in functional mode and +0.097 ps in shift mode at FF (12,301 and
12,256 near endpoints). With the builds, the released DEFs and the scene
seeds, ``make signoff`` passed 145 of 145 steps.

4 Disk and time
===============

The run took 227.5 min. The file system of build/ rose at most 38.6 GB
above its start (free space at least 42.1 GB, 455 samples), a figure that
also counts a CI run and the development build's views, which shared the
file system during the first hour. The six sign-off runs took 1,746 to
1,990 s each.

5 What was not checked
======================

S34's lock check was not applicable (above). ``make hold-gaps`` prints the
repair margin that the final layout calls for (10.091 ps in functional
mode and 10.097 ps in shift mode at FF, against the 10.5 ps used) and does
not judge it. The views of 1.5 were written and read back on the
development build of the same final DEF (commit a278d97), not in this run.
