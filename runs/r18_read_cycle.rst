.. ============================================================
.. r18_read_cycle.rst    R18, two timings of one SRAM read cycle
.. ============================================================

===============================================
R18: the SRAM read cycle of the 1.1 layout
===============================================

1 Question
==========

On the final layout of release 1.1 (final DEF sha256 8ed19c5fc097) at
1.125 GHz, run R15 gave the SRAM read cycle +269.6 ps of setup slack at SS,
while the skew schedule of ``make views RELEASE=1.1`` gave a least SRAM read
slack of +245.5 ps. The specification (Section 14.3) took the schedule's
figure for the grade (159 ps at 0.8 ns) without knowing which was right.
R18 timed both on the same paths to find the 24 ps.

2 Cause
=======

The two figures belong to different paths, and neither session times a
path differently from the other. The skew schedule
(scripts/view_timing.tcl) takes the worst path from each SRAM's clock pin
and reports the least of the 24. The R15 session
(scripts/timing_classes.tcl) takes the worst path into each endpoint and
sorts it into a class by its start and end points, so a read path is
counted only where it is the worst path into its read register.

The least read slack is on the path from u_accum_lane1.u_odd1 into
u_accum_lane1.read_word[9] (+245.5 ps). That register's worst path comes
from the bank select register return_select[5] (+238.6 ps), so R15 counted
it in the lane 1 logic, together with the read of u_even1 into the same
register (+246.6 ps). The least read path that is also its register's
worst path is u_even1 into read_word[35] (+269.6 ps), which R15 printed.
The schedule's line for the bank and R15's line for the class are:

::

   sram                   sram_clk  reg_clk reg-sram  read_ss    wd_ff  addr_ff  read register
   u_accum_lane1.u_odd1      290.4    288.1     -2.3    245.5     17.1     24.4  u_accum_lane1.read_word[9]$_DFF_P_

   class     failing    near  worst_ps  worst path
   sram_read       0     263     269.6  u_accum_lane1.u_even1.u_macro/rd_out[35] -> u_accum_lane1.read_word[35]$_DFF_P_/D

R18 timed both paths and both registers' worst paths in one session:

::

   path   odd1_word9       245.5  u_accum_lane1.u_odd1.u_macro/rd_out[9] -> u_accum_lane1.read_word[9]$_DFF_P_/D
   path   even1_word35     269.6  u_accum_lane1.u_even1.u_macro/rd_out[35] -> u_accum_lane1.read_word[35]$_DFF_P_/D
   path   any_word9        238.6  u_accum_lane1.return_select[5]$_SDFF_PP0_/QN -> u_accum_lane1.read_word[9]$_DFF_P_/D
   path   any_word35       269.6  u_accum_lane1.u_even1.u_macro/rd_out[35] -> u_accum_lane1.read_word[35]$_DFF_P_/D
   least  from_sram_clk    245.5  u_accum_lane1.u_odd1.u_macro -> u_accum_lane1.read_word[9]$_DFF_P_/D
   least  by_endpoint      269.6  u_accum_lane1.u_even1.u_macro/rd_out[35] -> u_accum_lane1.read_word[35]$_DFF_P_/D

The path report of u_odd1 into read_word[9] in this session has the
arrivals of runs/paths_1_1/read_cycle_ss.rpt at every pin: launch at the
SRAM clock pin at 290.4 ps, 239.8 ps clock to output with the SRAM's 10%
derate, data at 858.9 ps, capture at 1137.3 ps, 26.7 ps of uncertainty,
11.1 ps of clock reconvergence pessimism removed and 17.4 ps of setup.

3 Runs
======

scripts/read_cycle.tcl reads the kit's SS views, the layout and a SPEF in
openroad, reads the committed functional constraints with the clocks
propagated, as both sessions do, and writes the slack of four fixed paths,
the least read slack from every SRAM clock pin and the least slack of an
endpoint whose worst path starts at an SRAM. Each session ran with one
thread, four at a time at most, and took about 100 s.

::

   DEF=build/swiftlet_dpe_sat_range/final/swiftlet_dpe.def \
   SPEF=build/swiftlet_dpe_sat_range/final/swiftlet_dpe.spef \
   SDC=constraints/swiftlet_dpe.func.sdc REPORT=... \
       openroad -threads 1 -no_init -exit scripts/read_cycle.tcl

NETLIST replaces DEF, LIBRARIES=signoff adds the RVT views that sign-off
reads, CRPR=off and SRAM_DERATE=early/late change one factor each, and
DPE_GRADE=1250 gives the grade's constraints. scripts/read_cycle_rc.tcl
extracted the final DEF with the kit's rules file in openroad.

4 Factor by factor
==================

Table 1 gives the slack after each step, in ps at SS. Steps 1 to 4 each
change one factor from step 0 and leave the rest. Steps 5 to 7 change the
parasitics, then the libraries, towards the sign-off run's own inputs.

.. table:: Table 1. The read cycle of the 1.1 layout, one factor at a time

   ====  ==========================================  ============  =============  =========  ===========
   Step  Session                                     u_odd1 to     u_even1 to     Least, by  Least, by
                                                     read_word[9]  read_word[35]  SRAM       endpoint
   ====  ==========================================  ============  =============  =========  ===========
   0     final DEF and SPEF, R15's libraries         +245.5        +269.6         +245.5     +269.6
   1     hand-off netlist for the DEF (schedule)     +245.5        +269.6         +245.5     +269.6
   2     sign-off's libraries (RVT views added)      +245.5        +269.6         +245.5     +269.6
   3     clock reconvergence pessimism off           +234.4        +258.4         +234.4     +258.4
   4     SRAM derate 5% for 10%                      +256.4        +280.5         +256.4     +280.5
   5     own extraction, no via resistance           +278.9        +298.9         +265.2     +270.7
   6     sign-off's SPEF                             +268.9        +286.6         +259.3     +286.6
   7     sign-off's SPEF and libraries               +268.9        +286.6         +259.3     +286.6
   ====  ==========================================  ============  =============  =========  ===========

No factor of the timing itself separates the two figures. The layout read
as DEF or as the hand-off netlist, the libraries, the pessimism removal
and the SRAM derate move both paths alike, and on each path both bases
give the same slack. Neither set of constraints sets a clock latency, both
sessions propagate the clocks from the clk_core port with no source
latency, and all read fakeram_256x64.lib, the SRAM's typical view, with
its 218 ps clock to output. The 24.1 ps comes from the basis of the two
tables alone, and the two "Least" columns differ by it in every step until the
parasitics change which register binds.

Table 2 gives the least read slack at the grade's constraints
(DPE_GRADE=1250). On the 1.1 layout the session gives R15's own +183.4 ps
by endpoint and +159.3 ps by SRAM, so the schedule's figure less 86.2 ps
is exact. On the grade's layout the least read path
(u_accum_lane0.u_even0 into read_word[18]) is also its register's worst
path, and both bases agree.

.. table:: Table 2. Least read slack at 1.25 GHz, setup at SS

   ===========  ===================================  =========  ===========
   Layout       Parasitics and libraries             Least, by  Least, by
                                                     SRAM       endpoint
   ===========  ===================================  =========  ===========
   1.1          flow's SPEF, R15's libraries         +159.3     +183.4
   1.1          sign-off's SPEF and libraries        +173.0     +200.3
   1.2 (grade)  flow's SPEF, R15's libraries         +159.7     +159.7
   1.2 (grade)  sign-off's SPEF and libraries        +153.3     +153.3
   ===========  ===================================  =========  ===========

5 Sign-off's timing
===================

Sign-off times its own extraction of the final DEF, not the flow's SPEF,
and keeps only the worst path of each endpoint. Its record of the 1.1
layout in S14 (timing/func/SS/sta.tsv) holds:

::

   slack  max  setup  0  0.267734  u_accum_lane1.read_word[9]$_DFF_P_/D   u_accum_lane1.return_select[5]$_SDFF_PP0_/QN
   slack  max  setup  0  0.286565  u_accum_lane1.read_word[35]$_DFF_P_/D  u_accum_lane1.u_even1.u_macro/rd_out[35]

Step 7 reads these two endpoints at +267.7 and +286.6 ps, as sign-off
does. The read of u_odd1 into read_word[9] is hidden there behind
the select path, as in R15, and step 7 gives it +268.9 ps. The least read
slack on sign-off's parasitics is +259.3 ps (u_even1 into read_word[0]).

The flow's SPEF, written by the place-and-route tool in the final stage,
holds 65.98 pF in all, and sign-off's 60.37 pF (its wire_capacitance
figure). openroad's extraction of the same DEF with the same rules file
also gives 60.37 pF, so the flow's extraction carries 9.3% more
capacitance. Sign-off also sets the via resistances, which cost the path
10.0 ps (steps 5 and 6). On this path, whose inverters drive 10 to 16 fF
with slews up to 149 ps, the data path is 23.5 ps faster with sign-off's
parasitics (568.5 against 545.0 ps), while the launch and capture clocks
both arrive about 2.5 ps later and cancel. The grade's layout shows the
same excess (68.56 against 62.86 pF).

The difference has no fixed sign. On the grade's layout, sign-off's
parasitics read the least read path (u_accum_lane0.u_even0 into
read_word[18]) at +153.3 ps, against +159.7 ps on the flow's SPEF, and
sign-off's own record of S15 holds the same 0.153342 ns for that
endpoint.

6 Finding
=========

The skew schedule's +245.5 ps is the right least read slack of the 1.1
layout on the flow's parasitics. R15's +269.6 ps is the least slack of the
read registers whose worst path is a read, which leaves out the least read
cycle. The specification's 159 ps for the 1.1 layout at the grade
stands. The inputs of step 7 at DPE_GRADE=1250 give +173.0 ps by SRAM.

Neither figure is sign-off's timing of its path. Sign-off reads the
schedule's path at +268.9 ps and R15's at +286.6 ps, because every project
session times the flow's SPEF. The closeness of +268.9 to R15's +269.6 ps
is chance, on two different paths and two different SPEFs. The read-cycle
figures that the skew schedule and the paths report give are therefore
the flow's, and on the grade's layout sign-off reads the least read cycle
6.4 ps lower (+153.3 ps), still above the 150 ps that Table 25 of the
specification plans for.

R15's other classes keyed on start points (s_axil inputs, m_axis_tready,
pixel inputs, scan inputs) have the same limit. A start point's paths are
counted only where they are their endpoint's worst, so such a class can
read kinder than its worst path, though never kinder than the block's.

7 Not checked
=============

The place-and-route tool's database is of a newer schema than the
installed openroad reads, so its extraction could not be repeated on its
own database, and why it carries 9.3% more capacitance than openroad's
extraction of the same DEF was not traced. Nor was the grade's least read
path split into capacitance and via resistance to find why sign-off's
parasitics read it lower. Only setup at SS in functional mode was
timed. The classes of R15 and R16 keyed on start points were not
timed again. Sign-off's own timing of the u_odd1 read is taken from step
7, which reproduces sign-off's endpoint slacks, and not from a sign-off
run. No design file, constraint or flow script was changed.
