.. ============================================================
.. r19_release_1_2_1.rst    Bench update and release runs of 1.2.1
.. ============================================================

==========================================
R19, S17, S18 and S19: release 1.2.1
==========================================

Release 1.2.1 changes the testbench alone. R19 is the set of development
runs that built and judged the new bench on the released layouts of 1.2
(the final DEFs of S13, S14 and S15, read from the release build). S17,
S18 and S19 are the release runs of ``make signoff`` from a clean checkout
of commit 2ef8e52.

1 Scenes and the seed
=====================

Every scene of the bench was built with seed 0 in the simulator that the
sign-off command runs the bench in. The scene class takes its seed as a
constructor argument, and the bench passed ``mix(seed, ...)`` straight to
``new``. In that simulator a constructor whose argument is a function call
receives 0, while the same value passed through a variable arrives
intact. The project's own simulator passed the value on, so the fault
showed only in sign-off, where +seed varied the pixel clock phase and the
tready pattern but never a scene. A bench with a debug line gave::

   DBG seed 1 scene.seed 0 arg 3724416783
   DBG seed 2 scene.seed 0 arg 2909617424

The bench now passes each scene's seed through a variable, checks the
scene's own seed after construction and stops the run if they differ, and
prints one line a run with the seed and a CRC-32 of the first zone's
samples (read 0, steps 0 and 1, all ten row slots, every pair).
``make check-scene-seed`` builds the bench in the sign-off simulator and
runs test=frame at seeds 1 and 2; ``make test-check-scene-seed`` runs it
on the bench with the first scene built the old way::

   seed 1: BENCH PASS, seed scene digest: 1 3724416783 066cbd64
   seed 2: BENCH PASS, seed scene digest: 2 2909617424 fac5b797
   check-scene-seed: 2 runs of frame, 2 distinct digests, 41 s

   seed 1: BENCH PASS, seed scene digest: 1 0 a9d24b4d
   seed 2: BENCH PASS, seed scene digest: 2 0 a9d24b4d
   check-scene-seed: 2 runs of frame, 1 distinct digests, 280 s

With the scenes varied, every run of 1.0, 1.1 and the grade passed at its
configured seed on the RTL and on both netlists (S17 to S19, and the R19
gate simulation of 1.0). In R19 the runs of 1.0 also passed at seeds 1
and 3 at both periods and at seed 7 at 0.888889 ns, those of 1.1 at seed 1
at both periods and at seed 5 at 0.8 ns, and the cut runs at seeds 7 and
23. No run failed, so no finding was listed.

2 Directed cuts
===============

The rule of specification Section 7.5 decides which pairs of a cut frame
leave, in pop cycles that the bench cannot see. test=rowlen and
test=outstall therefore each end with three frames of one zone and one
read, cut by a fault in the final read, whose sensor leaves a gap before
the last pairs: the last pair that must leave is sent at least 46 clk_core
cycles before the faulty beat (the rule needs 40), and the first pair that
must not leave at most 9 cycles before it (the rule needs 39 or fewer).
Two beats sent n clk_pix cycles apart are popped n x 2.0 ns / period
cycles apart to within 2 cycles, so each pair clears the rule by at least
6 cycles, and the bench fails a case whose send times leave less. The
faulty beat and the beats in flight carry clipped taps. The cuts are
placed with the output streaming, with it idle, and with m_axis_tready
held low across the abort edge. For each, the bench checks that the
predicted beat is the last of the frame, that nothing of the aborted zone
follows it, that the next beat is the next frame's first beat with
m_axis_tuser, and then CLIP_COUNT, SAT_COUNT, ABORT_COUNT and ERROR
against the model.

Table 1 gives each case in S17 (0.888889 ns, seed 1) and S19 (0.8 ns,
seed 1).
The predicted core cycle assumes tready high, so the stalled cases leave
their last beat later, after the abort edge, as the rule allows for beats
already in the output FIFO.

.. table:: Table 1. Directed cuts, last beat predicted and measured

   =====================  ==============  ================  ===================  ===================  ======
   Case                   Run             Last beat: frame  S17, 0.888889 ns:    S19, 0.8 ns:         Beats
                                          row, pair, lane   predicted/measured   predicted/measured   after
                                                            core cycle           core cycle           edge
   =====================  ==============  ================  ===================  ===================  ======
   tag, streaming         test=outstall   7, 2, 85, 1       235314 / 235326      261134 / 261147      4, 5
   tag, idle              test=outstall   8, 4, 29, 1       263689 / 263689      292559 / 292560      0, 0
   tag, tready low        test=outstall   9, 6, 115, 1      293072 / 293084      325107 / 325119      2, 2
   short row, streaming   test=rowlen     11, 3, 95, 1      358070 / 358082      397257 / 397269      4, 4
   long row, idle         test=rowlen     12, 1, 159, 1     385461 / 385461      427612 / 427612      0, 0
   short row, tready low  test=rowlen     13, 6, 45, 1      414542 / 414556      459879 / 459893      2, 2
   =====================  ==============  ================  ===================  ===================  ======

In every case the measured last beat is the predicted one in frame, row,
pair, lane and data, the frame left exactly the predicted number of beats,
and the next beat was the next frame's first, with m_axis_tuser. The
predicted cycle is an estimate for the printout, from a crossing of about
8 clk_core cycles that the idle cases calibrate, and no check rests on it.
In S19 the last beats carry range 0 and conf 0 (data 00ff000000ff0000),
because their clipped taps saturate the pixel and release 1.1 zeroes the
range of a saturated pixel.

A line pair from S17::

   cut tag, streaming predicted: frame 7 row 2 pair 85 lane 1 data 00ff021c00ff01d8, beat 812, on m_axis in core cycle 235314 with tready high
   cut tag, streaming measured: 812 beats, last data 00ff021c00ff01d8 in core cycle 235326, 4 beats after the abort edge; next beat user 1 data 0e6805f2d98e05e2 in core cycle 262182
   cut tag, streaming: CLIP_COUNT 28, SAT_COUNT 28, ABORT_COUNT 3, ERROR 00001 as the model

test=resets ends with a pixel reset in the final read of a one-zone frame,
16 clk_core cycles after the last of 12 beats with clipped taps was sent,
so that the last beat has been checked and its pair is about 20 cycles
short of the confidence unit at the abort edge. In S17 and S19 it read
CLIP_COUNT 48, SAT_COUNT 48, ABORT_COUNT 1 and ERROR 00100, as the model
predicts.

3 Reset lengths
===============

The bench held rst_cfg_n for 7.112 ns at either period. It now holds it
for 4 clk_cfg cycles of the run's period, rounded up to the ps (7.112 ns
at 0.888889 ns, 6.400 ns at 0.8 ns), and the core and pixel resets for
8.0 ns. Each run prints the lengths. A reset asserted together with the
others is released at its own minimum, so the configuration reset ends
first, and each port gets an access in the first cycle after its reset
ends. Every reset is applied alone, in each cycle of a crossing, all
together from a point drawn from the seed, and in test mode.

4 Faults, mutants and coverage
==============================

The faults check plants each RTL patch of tests/faults in a copy of the
project and requires a bench run to fail. The one-beat-early cut survived
the first version of the tready-low cases at 0.8 ns, because the last beat
sat in the register slice with the output FIFO empty at the abort edge;
the bench was changed so that tready falls as the pair before the last
passes, which holds the last beat in the FIFO across the edge at both
periods. Table 2 gives the counts before and after. Mutants and coverage
did not move.

.. table:: Table 2. Faults, mutants and coverage

   ==========================  ==============  ==============  ==============
   Figure                      1.0             1.1             1.2
   ==========================  ==============  ==============  ==============
   Faults, S13 to S15          none listed     2 of 2          2 of 2
   Faults, S17 to S19          4 of 4          6 of 6          6 of 6
   Mutants, S13 to S19         30/30, 19/20    30/30, 19/20    30/30, 19/20
   Line and branch coverage    100%, 100%      100%, 100%      100%, 100%
   ==========================  ==============  ==============  ==============

The four faults and the check that caught each in S17::

   cut_one_beat_early  cut short row, streaming: frame 11 left 1151 beats, the cut predicts 1152
   cut_one_beat_late   frame 2 starts before frame 1 has left m_axis (1 of 2560 beats)
   count_after_abort   register cut short row, streaming: SAT_COUNT (050): read 0000000c, expected 0000001c
   count_faulty_beat   register cut tag, streaming: CLIP_COUNT (04c): read 00000020, expected 0000001c

The one-beat-late cut is caught first by an older frame-order check of
test=rowlen, and the cut check of test=outstall catches it too. The
surviving control mutant is the fusion unit's late-read select, as before
(design review row M1).

5 Bench time
============

The bench figure of the sign-off command (rtl_simulation_s, the twelve
runs' times added) is given in Table 3, under a full sign-off's load in
the release runs and idle, with nothing else on the host, from
``signoff run --only bench -j 4`` on the release build, for the bench of
release 1.2 (commit c8503a4) and of 1.2.1. The directed cuts add 9% to the
simulated time, and the pixel-reset case a little more to test=resets.

.. table:: Table 3. Bench time, twelve runs together

   =============  ==============  ==============  ==============
   Bench          1.0             1.1             1.2
   =============  ==============  ==============  ==============
   1.2, loaded    27.2 s (S13)    29.6 s (S14)    38.9 s (S15)
   1.2, idle      34.6 s          40.5 s          40.4 s
   1.2.1, loaded  33.5 s (S17)    36.4 s (S18)    46.9 s (S19)
   1.2.1, idle    32.3 s          43.1 s          40.1 s
   =============  ==============  ==============  ==============

The grade's runs passed 40 s under load and the 1.1 runs idle, so every
configuration takes patience = 2, which doubles each tool's time-out,
with the reason written beside it. No run was shortened, dropped or
merged. The idle figures come from runs of four at a time, whose sum
counts each run's wall time, so they are not below the loaded ones in
every configuration. Measured the same way, the bench of release 1.2 was
already at the budget idle in 1.1 and the grade (40.5 and 40.4 s).

6 Release runs
==============

``make signoff`` on a clean clone of commit 2ef8e52, with an empty build
folder and ``SIGNOFF_RELEASE_BARS=1.2``, ran the steps of Table 4 in
10,234 s, 59 passed and none failed. A second clean clone of the same
commit ran the CI entry point beside it: 26 steps passed in 1,313 s.

.. table:: Table 4. Steps of the release run

   ==============================================  ============  =========
   Step                                            Result        Time
   ==============================================  ============  =========
   ``.ci/run`` (second clone)                      26 passed     1,313 s
   scene seeds and their bad input                 pass          100 s
   1.0 build to GDS                                pass          287 s
   1.0 sign-off command (S17)                      SIGNOFF PASS  2,345 s
   1.0 paths and own checks                        15 passed     405 s
   1.1 layout change and synthesis                 pass          94 s
   1.1 sign-off command (S18)                      SIGNOFF PASS  2,593 s
   1.1 paths, own checks and pins                  17 passed     553 s
   1.2 build from synthesis to GDS                 pass          282 s
   1.2 sign-off command with --release (S19)       SIGNOFF PASS  3,077 s
   1.2 paths, own checks and pins                  17 passed     497 s
   ==============================================  ============  =========

The verdict lines::

   SIGNOFF PASS swiftlet_dpe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS swiftlet_dpe_sat_range: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS swiftlet_dpe_1250: 31 passed; not applicable: antenna, rebuilt, levels

S19's report has verdict PASS and release true. The record check passed in
all three: the recorded figures did not move (power 138.4 mW for 1.0 and
1.1, 147.9 mW for the grade, from the workload run with its new scene),
so no configuration was recorded again. The final DEFs have the sha256 of
S13, S14 and S15 (17373495c99d, 8ed19c5fc097 and 819c899885c2). The
lock check compared every locked file.

7 Not checked
=============

The bench cannot see pop cycles, so the directed cuts place every pair at
least 6 clk_core cycles clear of the rule of Section 7.5 and judge it from
the send times. A cut that is wrong by one clock cycle rather than one beat
is therefore not tested; the cut faults are defined by beats. The cut
cases run at one zone and one read. The hand-off views were not built
again, because no layout changed: they are those of r10, r14 and r17.
