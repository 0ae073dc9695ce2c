.. ============================================================
.. r16_grade_first_build.rst    R16 and S12, the grade's first build
.. ============================================================

==========================================
R16 and S12: the 1.25 GHz grade from RTL
==========================================

1 Runs
======

``make final RELEASE=1.2 THREADS=8`` built the grade from the patched 1.1
sources with the 1.0 flow scripts and the functional constraints at
DPE_GRADE=1250. The first build placed its own pins, and the second copied
them from the 1.0 floorplan. S12 is the sign-off command on the second,
with --record.

.. table:: Table 1. The grade's builds

   =====  ==========================  ========  =======  ========  ==========  ==============
   Build  Pins                        Setup SS  Hold FF  Overflow  Router DRC  Wall time
   =====  ==========================  ========  =======  ========  ==========  ==============
   G1     placed by the pin placer    +10.3     +5.1     0         0           3 min 24 s
   G2     copied from 1.0 (R16)       +61.1     +5.1     0         0           3 min 46 s
   =====  ==========================  ========  =======  ========  ==========  ==============

Slacks are those of the ECO stage's timing sessions, in ps, at SS for setup
and at FF for hold, worst over both modes. G1's time includes synthesis;
G2 started from the floorplan while a partial sign-off run shared the host.

2 Synthesis
===========

Synthesis at 0.8 ns gave 51,570 cells (50,364 for 1.1 at 0.889 ns) and an
estimated worst slack of -22.9 ps before repair (-53.9 ps for 1.1), with
the 5% of placement derate on top of sign-off's. SLVT was 10.11% of the
cells (limit 25%). The deepest paths are still the fusion divider and the
unwrap multiplier, as at 1.125 GHz.

3 Pins
======

G1 placed its pins afresh, as the 1.0 floorplan does, and the pin placer
followed the new netlist. A partial sign-off run with the grade's [frozen]
table against the 1.0 final DEF failed:

::

   FAIL  frozen       2 of 4 items passed, 114 s
           fail pins: 313 changes: clk_pix (was M4 0.0 80.352 0.084 80.376, is M4 0.0 80.16 0.084 80.184), ...
           fail pin_order: 290 changes: ...

The floorplan stage now copies every pin shape from the 1.0 floorplan DEF
when PIN_DEF names it (``make RELEASE=1.2`` does), and stops on a port
without a pin there or a pin without a port. G2's PINS section equals that
of the 1.0 final DEF line for line (``make pins-match RELEASE=1.2``). The
1.0 pins also suit the grade better: setup at SS rose from +10.3 to
+61.1 ps, since the pin placer of G1 had spread the m_axis and pix pins
against the new netlist.

4 Classes
=========

scripts/timing_classes.tcl timed G2 as R15 timed the 1.1 layout
(runs/grade_1250/r16_*.rpt). Every class gained margin over the 1.1 netlist
at 0.8 ns, and none needed a change to the floorplan, the tree or the
offsets.

.. table:: Table 2. Worst setup slack at SS, functional mode, in ps

   ==========================================  ===========  ===========
   Class                                       1.1 layout   G2
                                               (R15)        (R16)
   ==========================================  ===========  ===========
   background subtract and clamp               +3.6         +66.2
   CORDIC iteration adders                     +6.3         +63.2
   fusion arithmetic                           +8.9         +73.8
   unwrap arithmetic                           +9.5         +73.8
   TIMEOUT path, clk_cfg to clk_core           +32.0        +91.1
   m_axis_tready fan-out                       +37.9        +66.7
   SRAM inputs                                 +91.8        +136.4
   SRAM read cycle, every read path (R18)      +159.3       +159.7
   s_axil ports                                +181.6       +289.6
   crossings with clk_pix, resets              +295.1       +251.4
   scan_en and scan ports, shift mode          +497.8       +442.1
   ==========================================  ===========  ===========

The hold repair put no buffer on the m_axis_tready trunk (review row G1),
and the tready class keeps +66.7 ps. Hold at FF reads +5.1 ps in the
session. The read cycle of G2 reads +159.7 ps, 0.4 ps above the 1.1
layout's least read slack at the grade (+159.3 ps, run R18). The R15 class
figure of +183.4 ps left out the 1.1 layout's least read path.

5 Sign-off, S12
===============

S12 ran the whole sign-off command on G2 with --record in 38 min 43 s. It
failed one check:

::

   FAIL  exceptions   2 of 3 items passed, 520 s
           fail paths: 12 of 29 exceptions match no path in any mode: set_max_delay at
           constraints/swiftlet_dpe.func.sdc:166, set_false_path at constraints/swiftlet_dpe.func.sdc:167, ...

The configuration passed the grade to the constraints as a mode variable
(vars = { DPE_GRADE = "1250" }). The same check on 1.0 with the same
constraints counts 17 exceptions and passes. A partial run on G2 with the
grade taken from the environment instead, and no mode variable, counted 17
exceptions and passed (696 s). The paths of the 12 crossing exceptions
exist and take them: write_gray to the write-pointer synchronizer, for
one, is timed against the 800 ps maximum delay with +382 ps. The mode
variable therefore made the check count each crossing exception twice, and
one copy matched nothing. The configuration now takes the grade from the
environment, and the exceptions figures were recorded again from a partial
run (17 exceptions, 326 excepted endpoints, maximum delay 0.8 ns).

Every other check passed. Table 3 gives S12's main figures beside S10's.

.. table:: Table 3. S12 against S10

   ==============================  ===========  ===========
   Figure                          S10 (1.1)    S12 (1.2)
   ==============================  ===========  ===========
   clk_core period                 0.889 ns     0.8 ns
   setup, func SS                  +93.6 ps     +66.4 ps
   setup, func TT / FF             +210.0 /     +140.7 /
                                   +252.0 ps    +177.8 ps
   setup, shift SS                 +494.9 ps    +464.7 ps
   hold, FF (both modes)           +3.9 ps      +1.7 ps
   cells after synthesis           50,340       51,546
   standard-cell area              9,503 um2    9,692 um2
   utilization                     58.7%        59.1%
   power, workload at TT           138.4 mW     147.9 mW
   static IR drop                  1.85%        1.97%
   clock latency (sign-off)        277 ps       276 ps
   ==============================  ===========  ===========

Power rose by 9.4 mW, close to the review's estimate of 147 mW with the
SRAM clock pins toggling at the faster clock (specification, Section
14.1). Hold at FF is 2.2 ps thinner than in 1.1. It is positive in both
modes and was left as it stands: the hold repair's margin is that of 1.0,
and raising it would change the 1.0 flow.
