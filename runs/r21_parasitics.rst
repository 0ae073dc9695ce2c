.. ============================================================
.. r21_parasitics.rst    R21, the flow's parasitics against sign-off's
.. ============================================================

=====================================================
R21: the flow's SPEF against sign-off's extraction
=====================================================

1 Question
==========

The final stage writes its SPEF with the router's own extraction
(``extract_parasitics`` with the kit's ``rcx_patterns.rules``). Sign-off
extracts the same final DEF again with OpenRCX in openroad, with the same
rules file, the cut resistances set per layer and process corner 0, and
writes one file that serves SS, TT and FF alike. On the released 1.0
layout the flow's file holds 65.96 pF and sign-off's 60.35 pF, 9.3% less.
The hand-off SPEF is the flow's, and the flow reads hold at FF 1.2 ps
(1.0) and 3.4 ps (1.25 GHz grade) better than sign-off does. R21 traced
the difference, timed both files, and tried a change that makes the flow
extract as sign-off does.

2 Finding
=========

The 9.3% has two parts, one in each extraction, and no setting of the
flow or of sign-off produces it.

The router's extraction engine reads 6.6% more than OpenRCX does when
OpenRCX keeps every coupling (65.96 against 61.90 pF). Both use the same
rules file and the same nominal settings (a coupling reach of 10 tracks
and a context of 5 layers, the default of both), but they read the rules'
tables differently. Against one wire drawn for each case (Section 5),
OpenRCX gives the rules file's own value within 0.3% wherever the wire
has metal on its own layer, on the layers next to it or three layers
away. The router reads up to 49% more where a wire has metal both below
and above it (most on M2 between the cells' M1 and M3, then on M6, and up
to 6% on M3 to M5), up to 15% more beside crossing wires three layers
away, and 7% less beside neighbours whose spacing lies between two rows
of the table (M6 and M7). The router follows the tables
better only beside parallel wires two layers away with the layer between
empty, which OpenRCX reads at 0.71 to 2.14 times the table.

OpenRCX, as sign-off runs it, loses 1.54 pF (2.5%) at its coupling
threshold of 0.1 fF. A coupling below the threshold is moved to ground on
one of its two nets only: against an extraction that keeps every coupling,
sign-off's file has 1.540 pF more ground and 3.081 pF less coupling summed
over both sides. The router grounds such a coupling on both nets, so its
total does not move with the threshold.

The process corner, the cut resistances, the resistance reduction, the
choice of the DEF or of the router's own database, and fill and tap cells
each leave the total within 0.01%. The supply grid adds about 7% in both
engines and leaves their ratio at 1.091.

Measured against the rules file, which is OpenRCX's own format and the
only reference on this machine, the flow's extraction is in error for the
6.6%, in the configuration that is commonest in a routed block, and
sign-off's for the 2.5%. The hand-off SPEF should follow sign-off's
extraction, threshold included, because the block is signed off on it and a chip that
times the block from the hand-off files then sees the wire delays that
sign-off saw. The threshold's loss moves the 1.0 layout's timing by 0.4 ps
at SS setup and 0.01 ps at FF hold (Section 6). The change of Section 7
makes the flow extract as sign-off does when a release asks for it.

The capacitance difference explains the whole hold gap between the flow
and sign-off on 1.0 and on the grade. Timed by one timer, with one corner
a session and the flow's libraries, the flow's SPEF reads FF hold at
+5.08 ps on 1.0 and sign-off's SPEF at +3.95 ps, and +5.05 against
+1.70 ps on the grade, which are sign-off's own figures. The extra
capacitance slows short paths, so the flow's file reads hold better and
setup worse. Corner handling plays no part in the flow: the router's
timer gives the same slacks whether the SPEF is read once for both
corners or once for each.

3 Runs
======

Each extraction read the final DEF, or the router's final database, in a
session of one thread and took 6 to 35 s. ``scripts/parasitics_extract.tcl``
takes the settings from the environment (DEF or ODB, CUTS, CORNER,
EXTRACT_ARGS, CELL_LEFS) and runs in either tool, for example::

   DEF=build/swiftlet_dpe/final/swiftlet_dpe.def CUTS=on CORNER=on SPEF_OUT=x.spef \
       openroad -no_splash -no_init -threads 1 -exit scripts/parasitics_extract.tcl

With CUTS=on and CORNER=on in openroad it wrote sign-off's
``parasitics/SS.spef`` of the 1.0 layout byte for byte but for the date
line. Timing ran ``scripts/spef_timing.tcl`` on the final netlist with the
flow's libraries (flow/setup.tcl), the committed functional constraints
with DPE_GRADE unset (1250 for the grade) and propagated clocks, one
corner a session unless stated, at about 75 s a session in openroad::

   CORNERS=ff NETLIST=build/swiftlet_dpe/final/swiftlet_dpe.v SPEF=x.spef \
       SDC=constraints/swiftlet_dpe.func.sdc REPORT=ff.rpt \
       openroad -no_splash -no_init -threads 1 -exit scripts/spef_timing.tcl

On 1.0 these sessions gave every slack of sign-off's report.json that
they time (setup and hold at SS, TT and FF in functional mode, and at FF in
shift mode) to 0.001 ps from sign-off's SPEF.

The comparisons are ``make spef-compare`` (SPEF_A, SPEF_B, SPEF_DEF; 18 s
with the DEF), and the single-wire cases ``make parasitics-cases`` (5 s).
``make test-spef-compare`` (13 s) builds three bad inputs from SPEF_A (the
file cut inside a net, the net of clk_core left out, the first net's
total doubled) and passes only when each fails for its own reason.

The layouts were those of the release 1.2.1 build: 1.0 (final DEF sha256
17373495c99d), the grade (819c899885c2) and their sign-off parasitics.
The 1.3 layout was the one of the main build folder at the time (final DEF
5677f970223e), which the route, ECO and final stages of commit c9e6d4b
rebuilt byte for byte from its CTS database.

4 The two files
===============

Table 1 gives ``make spef-compare`` of the 1.0 layout, the flow's final
SPEF (A) against sign-off's (B). The four nets that only the flow's file
holds are unread address ports with one connection.

.. table:: Table 1. Parasitics of the 1.0 final layout, flow (A) against sign-off (B)

   =========================  =======  =========  =========  ======
   Nets                       Count    A          B          A/B
   =========================  =======  =========  =========  ======
   all, total capacitance     64,291   65.958 pF  60.354 pF  1.0928
   all, ground capacitance             48.220 pF  33.357 pF  1.4456
   all, coupling capacitance           17.738 pF  26.997 pF  0.6570
   all, resistance summed              17.69 M    18.01 M    0.9827
   clock                      1,300    4.988 pF   4.568 pF   1.0921
   signal, under 1 fF         52,445   13.395 pF  11.331 pF  1.1822
   signal, 1 to 3 fF          5,849    10.735 pF  9.656 pF   1.1117
   signal, 3 to 10 fF         3,831    22.970 pF  21.457 pF  1.0705
   signal, 10 to 30 fF        853      13.454 pF  12.928 pF  1.0407
   signal, 30 fF and over     13       0.416 pF   0.414 pF   1.0036
   =========================  =======  =========  =========  ======

Over the 41,634 nets of more than 0.1 fF the ratio A/B per net is 0.957
at the 1st percentile, 1.049 at the 10th, 1.138 at the median, 1.307 at
the 90th and 1.657 at the 99th. Sorted by the layer that holds most of
each net's wire, the ratio is 1.201 on M2 (24,466 nets), 1.145 on M3,
1.089 on M4 and M5, 1.019 on M6 and 1.006 on M7. Both files carry the
cut resistances (17.2 ohm a V1 cut). The flow's has 17% more resistors
and 1.7% less resistance in sum, and it grounds more of the coupling,
which leaves the timing alone because neither timer here times crosstalk.

The grade's layout gives 68.555 against 62.859 pF (1.0906) and the 1.3
layout 66.336 against 60.689 pF (1.0931), with the same pattern by class.

5 Factor by factor
==================

Table 2 gives the total capacitance of the 1.0 final layout under each
extraction, against sign-off's 60.354 pF. The options are those of
``extract_parasitics``, which both engines take.

.. table:: Table 2. Extractions of the 1.0 final layout

   ========  ============================================  ==================================
   Engine    Input and setting                             Against sign-off
   ========  ============================================  ==================================
   OpenRCX   DEF, sign-off's settings                      1.0000 (same file)
   OpenRCX   no process corner                             1.0000 (same file)
   OpenRCX   no cut resistances                            1.0000
   OpenRCX   ``-cc_model 10 -context_depth 5`` given       1.0000 (same file)
   OpenRCX   ``-max_res 0``                                1.0000
   OpenRCX   ``-coupling_threshold`` 0, 1                  1.0255, 0.9997
   OpenRCX   fill and tap cells taken out                  1.0000
   OpenRCX   supply nets taken out                         0.9329
   OpenRCX   ``-context_depth`` 0, 1, 2, 3                 0.867, 0.918, 0.960, 0.990
   OpenRCX   the same with ``-coupling_threshold 0``       0.867, 0.918, 0.960, 1.016
   OpenRCX   ``-cc_model`` 2, 3, 5                         0.979, 0.997, 1.002
   router    own database, as in the final stage           1.0928
   router    final DEF with cut resistances                1.0928
   router    process corner 0, ``-max_res`` 0 or 50        1.0928
   router    ``-coupling_threshold`` 0, 0.1, 1             1.0928
   router    ``-context_depth`` 0, 1, 2, 3, 5, 10          0.892, 1.010, 1.073, 1.083, 1.093, 1.093
   router    ``-cc_model`` 1, 2, 3, 5, 10, 20              1.011, 1.069, 1.086, 1.093, 1.093, 1.093
   router    its three older engines                       1.0641
   router    supply nets taken out                         1.0909 of OpenRCX's on the same DEF
   ========  ============================================  ==================================

"Same file" marks a SPEF equal to sign-off's but for its header. The
router's extraction of its own database and of the DEF gives every net
the flow's capacitance. With every coupling kept, the router reads 2.8%
more than OpenRCX with no layer above or below in view (depth 0), 10.0%
more with the next layers (depth 1), 11.8% with two, and 6.6% from three
layers on, where OpenRCX gains 5.6 points and the router one. Cutting the
cells' signal pins down to one 18 nm square moved OpenRCX's total by
0.06% and raised the router's, so the pins are not where the excess lies.

Table 3 gives selected rows of ``make parasitics-cases``: one 10 um wire
on each layer, alone, between two neighbours on its own tracks, with
planes of crossing wires on the layers next to it, and with wires one
more layer away, extracted by both engines and set against the rules
file's table for the case (both sides, no wire ends).

.. table:: Table 3. One wire against the rules file's tables (ratio to the table)

   =====  ======================================  ======  =======
   Layer  Case                                    Router  OpenRCX
   =====  ======================================  ======  =======
   M2     alone, below only, above only           1.003   1.002
   M2     metal below and above                   1.240   1.002
   M2     neighbours, metal below and above       1.486   1.002
   M3     metal below and above                   1.033   1.002
   M3     neighbours, metal below and above       1.025   1.002
   M4     neighbours, metal below and above       1.061   1.002
   M5     neighbours, metal below and above       1.055   1.002
   M6     neighbours                              0.930   1.003
   M6     metal below and above                   1.124   1.003
   M6     neighbours, metal below and above       1.195   1.003
   M7     neighbours                              0.929   1.003
   M3     crossing wires three layers above       1.151   1.002
   M6     crossing wires three layers below       1.098   1.003
   M4     parallel wires two layers below         1.021   2.042
   M3     parallel wires two layers above         1.003   0.706
   =====  ======================================  ======  =======

Every case with a single plane next to the wire or with neighbours on M2
to M5 reads within 0.4% of the table in both engines. Beside parallel
wires two layers away, with the layer between empty, OpenRCX reads 0.71
to 2.14 times the table and the router 1.00 to 1.09 times. Such stretches
are short in a routed layout, and the part that each case takes of the
layout's total was not measured.

6 Timing on the two files
=========================

Table 4 gives the worst slack in functional mode, each corner in a
session of its own in openroad, on the flow's SPEF and on sign-off's (for
1.3, OpenRCX's extraction by sign-off's settings, Section 3), beside
sign-off's own figures from its report.json.

.. table:: Table 4. Worst slack in ps, functional mode, one corner a session

   =======  ========  ===========  ===============  ============
   Layout   Check     Flow's SPEF  Sign-off's SPEF  Sign-off run
   =======  ========  ===========  ===============  ============
   1.0      SS setup  +89.8        +93.6            +93.6
   1.0      SS hold   +6.1         +6.3             +6.3
   1.0      TT setup  +209.5       +211.1           +211.1
   1.0      TT hold   +5.9         +6.3             +6.3
   1.0      FF setup  +251.7       +252.6           +252.6
   1.0      FF hold   +5.1         +3.9             +3.9
   1.2      SS setup  +63.2        +66.4            +66.4
   1.2      SS hold   +12.6        +11.6            +11.6
   1.2      TT setup  +140.6       +140.7           +140.7
   1.2      TT hold   +9.0         +8.3             +8.3
   1.2      FF setup  +178.1       +177.8           +177.8
   1.2      FF hold   +5.1         +1.7             +1.7
   1.3      SS setup  +99.0        +98.8            not run
   1.3      SS hold   +24.8        +25.8            not run
   1.3      TT setup  +191.9       +192.8           not run
   1.3      TT hold   +18.0        +18.5            not run
   1.3      FF setup  +240.3       +239.8           not run
   1.3      FF hold   +14.0        +11.3            not run
   =======  ========  ===========  ===============  ============

The FF hold endpoints on sign-off's file are scan stitches on 1.0 and 1.3
(the SI pins of u_fusion1.even_pair[2] and of
u_fusion0.pixel[0].compare_amp_base[7]) and the write data of the lane 1
fusion SRAM on the grade (wd_in[7]). On 1.0, OpenRCX with every coupling
kept reads +93.2 ps at SS setup and +3.94 ps at FF hold. The router's
timer reads the same files within 0.05 ps at FF hold (+5.085 and
+3.937 ps on 1.0), but 4.2 to 4.7 ps lower at SS setup on 1.3, which R21
did not trace.

Table 5 gives FF hold on 1.0 with both corners in one session, as in the
final stage, with the SPEF read once for both corners or once for each.

.. table:: Table 5. FF hold in ps on 1.0 with SS and FF in one session

   ==========  ===========  =========  ===============
   Timer       SPEF         Read once  Read per corner
   ==========  ===========  =========  ===============
   openroad    flow's       +2.1       +5.1
   openroad    sign-off's   +1.8       +3.9
   router      flow's       +5.1       +5.1
   router      sign-off's   +3.9       +3.9
   ==========  ===========  =========  ===============

One read serves both corners correctly in the router's timer, which the
flow uses. In openroad one read gives FF hold 2 to 3 ps low, which makes
no figure of the flow better than sign-off's.

7 The change
============

``flow/route.tcl`` and ``flow/final.tcl`` take OpenRCX's extraction when
the environment sets SPEF_EXTRACTOR=openroad. The final stage then runs
``flow/extract.tcl`` in openroad on the final DEF that it has just
written, and each extraction of the route stage's rounds writes a DEF of
the layout and does the same. ``flow/extract.tcl`` holds sign-off's
settings: the kit's LEFs, the platform's cut resistances, process corner 0
and the rules file. Without the variable both stages run as before, and
any other value stops them. The repair hook of the route stage still
prices its own rounds on the router's extraction.

To enable it for a release, ``flow/config.mk`` would export
``SPEF_EXTRACTOR ?= router``, the release's block of the Makefile would set
``export SPEF_EXTRACTOR := openroad``, the variable would join the stamped
flow variables, and ``flow/extract.tcl`` the inputs of the route and final
stages.

On the 1.0 ECO database, the final stage with four threads wrote the
released final DEF, SPEF and netlist without the variable, and with it
sign-off's SPEF byte for byte but for the date line, reporting +93.5 ps
setup and +3.9 ps hold (62 s against 29 s). Table 6 gives the route, ECO
and final stages of 1.3 from its CTS database, with the release's margins
(14 ps hold margin and target), two threads each.

.. table:: Table 6. Release 1.3 built from CTS with and without the change

   ======================================  ==============  ================
   Figure                                  Router's SPEF   SPEF_EXTRACTOR
   ======================================  ==============  ================
   final DEF (sha256)                      5677f970223e    6b18eb99a520
   route stage, final stage                152 s, 34 s     278 s, 72 s
   rounds of the route loop                none            one (at +11.2)
   flow's final report, setup and hold     +94.3, +13.5    +94.5, +14.0
   OpenRCX, FF hold, functional            +11.3           +14.0
   OpenRCX, FF hold, shift                 +11.3           +13.3
   OpenRCX, SS setup, functional           +98.8           +97.6
   hold buffers, share of cell area        10,636, 8.81%   10,818, 8.93%
   ======================================  ==============  ================

With the change the route loop sees sign-off's hold after the hook, adds
182 hold buffers in one round, and the layout keeps +13.3 ps at FF on
OpenRCX's extraction instead of +11.3 ps. The rows marked OpenRCX are
openroad sessions on OpenRCX's extraction of each final DEF, not sign-off
runs. The shift-mode figure is 0.7 ps under the flow's own, and the
router's timer in a shift-mode session of its own reads +13.2 ps, so the
difference lies in the final stage's session with both modes.

8 Not checked
=============

Neither extraction was checked against a field solver, as none is
installed, so the rules file's tables are the only reference. How much of
the layout's difference each case of Table 3 carries was not measured.
The SPEF difference on 1.3 is measured on a layout that was not signed
off, and its sign-off figures are open. The 1.3 trial of Section 7 ran
the route, ECO and final stages only, with two threads instead of the
release's, and its layout was not signed off or checked by the project's
own scripts. Coupling was compared only in sum: neither timer here times
crosstalk. The 4.2 to 4.7 ps between the two timers at SS setup on 1.3,
and the 0.7 ps between the final stage's shift-mode hold and a session of
shift mode alone, were not traced. Shift mode was timed only at FF on
1.0 and 1.3. No design file or constraint was changed, and the flow's
default path was not.
