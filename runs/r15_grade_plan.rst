.. ============================================================
.. r15_grade_plan.rst    R15, the 1.1 layout at 1.25 GHz
.. ============================================================

=========================================
R15: the 1.1 layout at the grade's clocks
=========================================

1 Purpose
=========

Before any synthesis for the 1.25 GHz grade, the final layout of release
1.1 (the build that S10 signed off, final DEF sha256 8ed19c5fc097) was timed
with the grade's constraints, to find what would fail at 0.8 ns and why.
The constraints now take the grade from DPE_GRADE (specification, Section
14.1), so the run used the committed constraints with DPE_GRADE=1250.

2 Run
=====

scripts/timing_classes.tcl read the final DEF and SPEF of the 1.1 build in
openroad, one session for each mode and corner with that corner's libraries
alone, read the committed constraints of the mode with the clocks
propagated, and sorted the worst path of every endpoint into classes by its
start and end points. Setup was read at SS and hold at FF, each in func and
shift. The same layout was also timed at 1.125 GHz to compare with sign-off.

::

   DPE_GRADE=1250 MODE=func CORNER=ss KIND=max MARGIN=2500 \
       DEF=build/swiftlet_dpe_sat_range/final/swiftlet_dpe.def \
       SPEF=build/swiftlet_dpe_sat_range/final/swiftlet_dpe.spef \
       SDC=constraints/swiftlet_dpe.func.sdc REPORT=... openroad -exit scripts/timing_classes.tcl

The reports are in runs/grade_1250 (r15_*.rpt).

3 Result
========

No endpoint fails at 0.8 ns in either mode or corner. Table 1 gives the
worst slack of the main classes. Every class captured by clk_core loses
86.2 ps (88.9 ps of period less 2.7 ps of uncertainty), the clk_core to
clk_cfg paths 83.6 ps and the crossings 88.9 ps.

.. table:: Table 1. Worst setup slack at SS in functional mode

   ==========================================  ===========  ===========
   Class                                       1.125 GHz    1.25 GHz
   ==========================================  ===========  ===========
   background subtract and clamp               +89.8 ps     +3.6 ps
   CORDIC iteration adders                     +92.5 ps     +6.3 ps
   confidence, unwrap and fusion arithmetic    +92.6 ps     +6.4 ps
   TIMEOUT, clk_cfg to clk_core                +118.2 ps    +32.0 ps
   m_axis_tready fan-out                       +124.1 ps    +37.9 ps
   SRAM inputs                                 +178.0 ps    +91.8 ps
   SRAM read registers (worst path a read)     +269.6 ps    +183.4 ps
   s_axil ports                                +354.1 ps    +181.6 ps
   crossings with clk_pix, resets              +384.0 ps    +295.1 ps
   scan_en, shift mode                         +497.8 ps    +497.8 ps
   ==========================================  ===========  ===========

The SRAM class leaves out read registers whose worst path starts
elsewhere. The least read slack is +245.5 ps at 1.125 GHz and +159.3 ps
at 1.25 GHz (run R18).

::

   background    0  149   3.6  u_background1.s3_level[3][0]$_DFF_P_/QN -> u_background1.out_light[13]$_DFF_P_/D
   cordic        0  481   6.3  u_cordic1_f1.iteration[11].residual.y_q[22]$_DFF_P_/QN -> u_cordic1_f1.iteration[12].x_q[22]$_DFF_P_/D

Hold at FF reads +5.0 ps in both modes, as at 1.125 GHz, since no hold
check depends on the period.

4 Differences from sign-off
===========================

On this layout at 1.125 GHz the session reads logic paths 3.8 ps below
sign-off (+89.8 against +93.6 ps in S10), hold at FF 1.1 ps above it (+5.0
against +3.9 ps), and the SRAM read class 24 ps above the 1.1 read-cycle
report of the same layout (+269.6 against +245.5 ps). Run R18 traced the
difference to the basis: this session counts a read path only where it is
the worst path into its register, and the least read path ends at
u_accum_lane1.read_word[9], whose worst path comes from return_select[5]
(+238.6 ps). On each path both sessions give the same slack. The
specification takes the read cycle at the grade as 159 ps (245.5 - 86.2),
not the class's 183 ps.

5 Decision
==========

The grade needs no change to the floorplan, the clock tree or the RTL. The
plan (specification, Section 14.4) is a new synthesis at the 0.8 ns target,
so that the arithmetic classes, which keep only a few ps on the 1.1
netlist, gain margin, with the flow of 1.0 otherwise unchanged. A review of
the plan found 12 faults, G1 to G12 in the design review, of which G2, G7
and G10 concern this run's figures and record.
