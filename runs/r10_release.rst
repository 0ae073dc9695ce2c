.. ============================================================
.. r10_release.rst    Release run of Swiftlet-DPE 1.0
.. ============================================================

=====================================
S05 and S06: release 1.0
=====================================

The release runs used two clean clones of commit 4e4827d, each with an empty
build folder. The first ran ``make ci``. The second ran ``make signoff`` (run
S05), then ``make views``, and ``signoff run --release`` (run S06) on the
build that S05 had made.

.. table:: Table 1. Steps of the release run

   ==========================================  ============  =========
   Step                                        Result        Time
   ==========================================  ============  =========
   ``make ci`` (first clone)                   13 passed     447 s
   ``make signoff``, build to GDS              pass          295 s
   ``make signoff``, sign-off command (S05)    SIGNOFF PASS  2,052 s
   ``make signoff``, paths and own checks      17 passed     about 460 s
   ``make views`` at 4e4827d                   fail          285 s
   ``make views`` at 91f7266                   pass          302 s
   ``signoff run --release`` (S06)             SIGNOFF PASS  2,023 s
   ==========================================  ============  =========

The verdict lines of S05 and of S06, which applied the release bars::

   SIGNOFF PASS swiftlet_dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of S05 passed, as in S04, whose layout this is. The record check
passed against runs/signoff.csv as written after S04. Table 2 gives the main
figures of S05 and of the project's own checks in the same run.

.. table:: Table 2. Figures of S05

   =====================================  ====================================
   Figure                                 S05
   =====================================  ====================================
   Setup, func, SS / TT / FF              +93.6 / +211.1 / +252.6 ps
   Setup, shift, SS                       +494.9 ps (scan_en to scan_out[14])
   scan_en to the SE pins, SS             +2061.5 ps
   Hold, both modes, FF                   +3.9 ps
   Timed endpoints                        70,824
   Power, workload run, TT                138.4 mW
   Static IR drop, VDD / VSS              1.81% / 1.85%
   Coverage, lines and branches           100%, 100%
   Mutants, all and control               30 of 30, 19 of 20
   clk_core insertion, SS / FF            296.6 / 182.7 ps
   clk_core skew, SS / FF                 48.2 / 27.1 ps
   clk_cfg against clk_core, SS / FF      +14.6 / +6.8 ps
   Hold-buffer share                      4.76% (5,089 cells)
   SLVT share, synthesized / routed       7.94% / 9.53%
   Longest scan chain                     926 flops (limit 1,000)
   Starting utilization, outline          54.31%, frozen outline
   =====================================  ====================================

Hand-off views
==============

``make views`` failed at 4e4827d on its own comparison of the hand-off
constraints with the committed ones::

   FAIL  setup shift ss: hand-off +456.5 ps, committed +497.8 ps, difference -41.30 ps, limit 1.0 ps

The worst shift setup path now runs from port to port (scan_en to
scan_out[14]). The hand-off files had placed each budget as a number against
the clock pin, so such a path lost the clock-path pessimism credit that the
committed constraints give it through their reference register. Commit
91f7266 writes each budget against its reference register instead, and
commit 9831049 makes the views test's late budget 200 ps, since a 2 ps step
on m_axis_tready no longer moves the worst slack after ECO 01. Neither
commit touches an input of the layout build, so ``make views`` ran again on
the same build at 91f7266 and passed: every view was written and read back,
and the worst setup at SS and hold at FF of both modes agreed within 0.01 ps
(integration notes, Section 9). ``make test-check-views`` then passed on
these views. The skew schedule of that run lists no offset, with at least
245.5 ps of read slack at SS on every SRAM.

A first attempt to test that fix ran make in a copy of the sources whose
dates were newer than the release build's, and synthesis ran again into
the release build while S06 was running, 12 minutes after S06 had started.
The synthesized netlist it wrote has the same sha256 as the one of S04, so
the checks of S06 read the same netlist, unless one of them read it during
the few seconds of the rewrite.

Worst paths
===========

runs/paths holds the excerpts of S05. The worst setup path at SS in func,
+93.6 ps, runs from u_background1.s3_level to out_light in the background
unit's level adder. It is 28 cells deep, with five FAx1 carry stages in
series, and its wires add almost nothing, so the logic depth sets it. The
next three are CORDIC iteration paths of the same kind (+96.4 to +96.9 ps).
The m_axis_tready paths that led before ECO 01 are now at +211 ps at TT and
no longer among the five worst at SS. A faster adder in the background
level sum, or SLVT cells on its carry chain (the SLVT share is 9.5% of 25%),
is the next change if margin is wanted.

The worst hold paths at FF are the same in both modes, +3.9 to +4.6 ps,
because they are scan links (QN to SI) between registers behind different
clock gates, which shift and func time alike. The route stage's 5 ps hold
margin sets them. Raising that margin would cost hold buffers on every such
link, not a few.

The SRAM read cycles have at least 245.5 ps of slack at SS
(u_accum_lane1.u_odd1), with the SRAM clock arriving at most 48 ps after
the read register's, so no clock offset is needed. The read path after
rd_out is four weak cells (AO332x1, inverters, an OR), which upsizing could
shorten.

Not run
=======

The proof of the fusion mutant (``make proof-fusion-read``, about 16
minutes) is not part of ``make signoff`` and was not repeated in the release
run. Its last result is in record r07. The DRC deck of the sign-off command
ran on its usual sample of the die's windows.
