.. ============================================================
.. r22_hold_margin.rst    R22, hold margin of release 1.3
.. ============================================================

===============================================
R22: the hold margin of release 1.3
===============================================

1 Question
==========

Release 1.3 must keep +10 ps of hold at every endpoint in both modes and
at SS, TT and FF in sign-off, with hold buffers under 10% of the
standard-cell area and +50 ps of setup at SS. The released layouts keep
+3.9 ps (1.0 and 1.1) and +1.7 ps (the grade) at FF. R22 set the repair
margin, measured the gap between the flow's hold and sign-off's endpoint
by endpoint, and read the worst hold paths by class before and after.

2 Builds
========

Every build below is release 1.3 (the 1.1 function synthesized at
1.125 GHz, the 1.0 pins, 64 spare groups). Table 1 gives the margins and
results in sign-off's timing group.

.. table:: Table 1. Builds of release 1.3 and their sign-off timing, in ps

   ======  =================================  ==========  ==========  ==========  ============
   Build   Repair margins and extraction      Setup, SS   Hold, FF    Hold, SS    Hold buffers
   ======  =================================  ==========  ==========  ==========  ============
   before  5 ps hold, 5 ps setup (as 1.0),    +38.0       +2.4        -           4.05%
           router
   first   14 ps hold, 55 ps setup kept by    +98.8       +11.3       +25.8       8.81%
           every repair, router (S20)
   final   14 ps hold, 55 ps setup kept by    +73.2       +14.1       +30.4       8.78%
           every repair, OpenRCX (S21)
   ======  =================================  ==========  ==========  ==========  ============

The "before" build ran with the 1.0 margins on the command line
(``make final RELEASE=1.3 HOLD_MARGIN=5 HOLD_TARGET=0 SETUP_MARGIN=5
SETUP_TARGET=0 HOLD_SETUP_MARGIN=``) in a scratch checkout, and its row
comes from ``signoff run --only timing``. A build before the first one
repaired hold to 14 ps with the 1.0 setup margins: the route stage's hold
repair took setup at SS from +25.5 ps to +5.2 ps at global route, at
u_fusion0.out_data[55], whose capture clock arrives 53 ps early at SS and
27 ps late at FF, behind a hold buffer (hold17875) that the CTS stage had
put in. The setup repair at global route had nothing to do, because +25.5
ps was above its 5 ps margin. A session on that route database showed
that the hold repair keeps whatever setup margin it is given
(``repair_timing -hold -hold_margin 22``: +55.2 ps of setup with
``-setup_margin 55``, +34.9 ps without), so release 1.3 gives every
repair a setup margin of 55 ps (60 ps at CTS) and every hold repair a
setup guard of 55 ps. The first build then read +98.8 ps and +11.3 ps in
sign-off, and the final build, which also extracts with OpenRCX (R21),
+73.2 ps and +14.1 ps. The final build's setup is lower than the first's
because the layouts differ, not because of the extraction: both are above
the 55 ps that the repairs keep.

3 The gap, endpoint by endpoint
===============================

``make hold-endpoints`` times one mode and corner in the router's session
as the ECO stage's timing does (that corner's libraries, the final
database and the flow's own SPEF, the committed constraints, clocks
propagated) and writes the worst hold slack of every endpoint within 40 ps.
``make hold-gap`` joins it by endpoint name with the ``sta.tsv`` of the
sign-off run's timing group of the same mode and corner, and gives the gap
(flow minus sign-off) over the endpoints within 20 ps in sign-off, called
near endpoints below. ``make hold-gaps`` runs both for each mode and the
corners FF, SS and TT. All runs were made with THREADS=2. Each session took 3 to 9 s (one measured at 0.85 GB).

::

   make hold-gaps RELEASE=1.2 THREADS=2 HOLD_GAP_CORNERS="ff ss tt" \
       HOLD_GAP_LAYOUT=.../swiftlet_dpe_1250/final/swiftlet_dpe.odb \
       HOLD_GAP_SPEF=.../swiftlet_dpe_1250/final/swiftlet_dpe.spef \
       HOLD_GAP_TIMING=.../swiftlet_dpe_1250/signoff/timing HOLD_GAP_DIR=...

For Section 4 the same two steps ran at FF with
``HOLD_GAP_SPEF`` set to the SPEF of sign-off's own extraction.

The layouts are the final databases of release 1.0 (S17, final DEF sha256
17373495c99d), of the grade (S19, 819c899885c2) and of the first 1.3 build
(S20, 5677f970223e), each with its own sign-off timing group. In every run
all of the flow's endpoints were found in sign-off's rows, and every near
endpoint of sign-off had a flow row. Sign-off lists 28,643 hold endpoints
in func and 42,165 in shift (removal checks included). The flow's window
held 931 to 25,160 of them.

Table 2 gives the worst hold slack of each side, their difference, and the
gap at the endpoint where sign-off is worst, in ps.

.. table:: Table 2. Worst hold slack, flow and sign-off

   =======  =====  ======  ========  ========  ==========  ===========================
   Layout   Mode   Corner  Flow      Sign-off  Difference  Gap at sign-off's worst
   =======  =====  ======  ========  ========  ==========  ===========================
   1.0      func   FF      +5.085    +3.949    +1.136      +1.281
   1.0      func   SS      +5.925    +6.332    -0.407      -0.407
   1.0      func   TT      +5.868    +6.329    -0.461      -0.461
   1.0      shift  FF      +5.085    +3.949    +1.136      +1.281
   1.0      shift  SS      +5.925    +6.332    -0.407      -0.407
   1.0      shift  TT      +5.868    +6.329    -0.461      -0.461
   grade    func   FF      +5.064    +1.695    +3.369      +5.738
   grade    func   SS      +12.645   +11.589   +1.056      +1.056
   grade    func   TT      +9.030    +8.327    +0.703      +0.703
   grade    shift  FF      +5.064    +1.695    +3.369      +5.738
   grade    shift  SS      +12.645   +11.589   +1.056      +1.056
   grade    shift  TT      +9.030    +8.327    +0.703      +0.703
   1.3      func   FF      +14.049   +11.324   +2.725      +3.640
   1.3      func   SS      +24.765   +25.771   -1.006      -1.006
   1.3      func   TT      +17.943   +18.461   -0.518      -0.504
   1.3      shift  FF      +13.747   +11.324   +2.423      +3.640
   1.3      shift  SS      +24.765   +25.771   -1.006      -1.006
   1.3      shift  TT      +17.943   +18.461   -0.518      -0.504
   =======  =====  ======  ========  ========  ==========  ===========================

Table 3 gives the gap over the near endpoints, in ps, with the number of
near endpoints whose gap is over 4 ps and the margin that 10 ps plus the
largest gap would give.

.. table:: Table 3. Gap at each near endpoint (sign-off within 20 ps)

   =======  =====  ======  ======  =======  =====  =====  ======  =========  ==========
   Layout   Mode   Corner  Near    Largest  p99    p95    Median  Over 4 ps  10 + gap
   =======  =====  ======  ======  =======  =====  =====  ======  =========  ==========
   1.0      func   FF      14,815  +7.311   2.230  1.240  +0.330  25         17.3
   1.0      func   SS      73      +2.495   1.927  1.420  -0.182  0          12.5
   1.0      func   TT      3,294   +5.054   2.114  1.525  +0.470  2          15.1
   1.0      shift  FF      14,809  +7.311   2.251  1.244  +0.332  25         17.3
   1.0      shift  SS      76      +2.495   2.287  1.833  -0.178  0          12.5
   1.0      shift  TT      3,247   +5.054   2.117  1.534  +0.486  2          15.1
   grade    func   FF      15,343  +8.654   1.974  1.216  +0.332  18         18.7
   grade    func   SS      40      +1.409   1.381  1.312  +0.149  0          11.4
   grade    func   TT      3,709   +3.309   2.011  1.481  +0.471  0          13.3
   grade    shift  FF      15,439  +8.654   1.964  1.207  +0.329  18         18.7
   grade    shift  SS      40      +1.409   1.381  1.312  +0.149  0          11.4
   grade    shift  TT      3,640   +3.309   2.016  1.500  +0.483  0          13.3
   1.3      func   FF      10,125  +6.582   2.074  1.109  +0.306  6          16.6
   1.3      func   SS      0       -        -      -       -        -          -
   1.3      func   TT      6       +0.595   0.589  0.563  -0.572  0          10.6
   1.3      shift  FF      10,081  +6.582   2.086  1.119  +0.309  6          16.6
   1.3      shift  SS      0       -        -      -       -        -          -
   1.3      shift  TT      8       +0.595   0.586  0.550  -0.665  0          10.6
   =======  =====  ======  ======  =======  =====  =====  ======  =========  ==========

At FF every gap over 4 ps is at an SRAM input (write data, address or
write enable) but for two scan stitches and, in 1.0, one fusion register.
The largest gaps of the grade and of 1.3 at FF, from ``make hold-gap``:

::

    gap     flow  sign-off  class        endpoint <- startpoint
 +8.654  +19.595   +10.941  sram         u_fusion1.u_sram.u_macro/wd_in[62] <- u_fusion1.pair_data[62]$_DFF_P_/QN
 +5.738   +7.433    +1.695  sram         u_fusion1.u_sram.u_macro/wd_in[7] <- u_fusion1.pair_data[7]$_DFF_P_/QN
 +6.582  +25.848   +19.266  sram         u_accum_lane0.u_odd3.u_macro/wd_in[42] <- u_accum_lane0.write_word[42]$_DFF_P_/QN
 +5.412  +24.997   +19.585  scan stitch  u_fusion0.even_pair[0]$_DFF_P_/SI <- u_confidence0.out_meta[22]$_DFF_P_/QN
 +3.640  +14.964   +11.324  scan stitch  u_fusion0.pixel[0].compare_amp_base[7]$_DFF_P_/SI <- u_cordic0_f2.iteration[1].x_q[0]$_DFF_P_/QN

4 Cause of the gap
==================

The positive gap is the extraction. The same session with sign-off's own
SPEF (``signoff/parasitics/FF.spef`` of each run) in place of the flow's
reads every near endpoint at FF within +0.14 ps of sign-off on 1.0 and on
1.3, and within +0.35 ps on the grade, in both modes (Table 4). The
largest gaps are on the nets into the SRAM pins. That fits the flow's SPEF
carrying more capacitance than sign-off's extraction (design review row
Z1), though the capacitance of those nets was not compared.

Table 4 gives the largest gap over the near endpoints at FF with each
SPEF, in ps.

.. table:: Table 4. Largest near gap at FF by SPEF

   =======  =====  ==========  ==============
   Layout   Mode   Flow SPEF   Sign-off SPEF
   =======  =====  ==========  ==============
   1.0      func   +7.311      +0.134
   1.0      shift  +7.311      +0.134
   grade    func   +8.654      +0.349
   grade    shift  +8.654      +0.185
   1.3      func   +6.582      +0.127
   1.3      shift  +6.582      +0.127
   =======  =====  ==========  ==============

The gaps where the flow reads less than sign-off (down to -12 ps at near
endpoints and -27 ps over all endpoints) stay with sign-off's SPEF, so they
come from the two sessions (libraries or settings), not from the
parasitics. They are on the safe side and were not traced.

5 Classes before and after
==========================

Table 5 gives the worst hold slack at FF and the endpoints within 20 ps of
each class, in functional mode, timed by scripts/timing_classes.tcl on the
final DEF with sign-off's own SPEF (``parasitics/FF.spef`` of each run).
Shift mode gives the same figures but for the port classes.

.. table:: Table 5. Hold at FF by class, before and after, functional mode

   ====================  =====================  =====================
   Class                 Before: worst (near)   Final: worst (near)
   ====================  =====================  =====================
   scan stitches (SI)    +2.4 (9,849)           +14.0 (6,897)
   SRAM write data       +3.6 (340)             +14.2 (130)
   crossings             +8.4 (898)             +14.1 (744)
   pixel ports           +5.2 (113)             +14.4 (112)
   AXI4-Lite ports       +6.5 (214)             +15.2 (83)
   background            +4.3 (397)             +14.1 (235)
   CORDIC                +5.2 (1,037)           +14.1 (525)
   fusion units          +6.2 (1,486)           +14.1 (879)
   unwrap units          +6.3 (561)             +14.1 (306)
   lanes                 +4.7 (152)             +14.2 (81)
   ====================  =====================  =====================

The hold buffers were sorted by what they finally drive (through chains of
hold buffers), on the final DEF of each build. Table 6 gives their count
and area.

.. table:: Table 6. Hold buffers by what they drive

   ==========================  ================  ================
   Sinks                       Before            Final
   ==========================  ================  ================
   scan stitches (SI)          1,980, 155.9 um2  5,172, 400.1 um2
   register D pins             814, 65.9 um2     1,935, 152.7 um2
   logic                       1,074, 106.0 um2  1,345, 130.4 um2
   SI and D pins together      3, 0.3 um2        1,464, 120.0 um2
   SRAM pins, at the pin       17, 1.3 um2       65, 4.8 um2
   SRAM input trunks (CTS)     431, 54.8 um2     598, 71.4 um2
   total                       4,319, 384.1 um2  10,579, 879.3 um2
   ==========================  ================  ================

Most of the added delay went to the scan stitches, whose QN drives the
next SI directly and holds at FF with little more than a clock-to-output
delay: 3,192 more buffers there. The trunk step put 598 delay cells on the
SRAM input trunks against its 19 ps target. The hold buffers take 8.78% of
the standard-cell area (``make check-hold-buffers RELEASE=1.3``), against
4.05% before, so the margin cost 495 um2 of cells, 1.1% of the core. Setup
at SS was held by the setup guard, and the final build keeps +73.2 ps.

6 Finding
=========

With the router's extraction the gap at one endpoint exceeds 4 ps among
the near endpoints at FF on every layout (largest 7.3 ps in 1.0, 8.7 ps in
the grade, 6.6 ps in the first 1.3 build), never at SS, and the
difference of the worst slacks understates it: the grade's worst sign-off
endpoint (u_fusion1.u_sram.u_macro/wd_in[7], +1.7 ps) has a gap of 5.7 ps,
not 3.4 ps. A margin derived per endpoint from it would be 19 ps. The
first 1.3 build held +11.3 ps only because its six endpoints with gaps
over 4 ps ended at +18.3 to +25.8 ps in the flow.

The final build extracts with OpenRCX as sign-off does (R21). Table 7
gives its gap, from ``make hold-gaps RELEASE=1.3 HOLD_GAP_CORNERS="ff ss
tt"`` against S21's timing group.

.. table:: Table 7. Gap of the final 1.3 build, near endpoints, in ps

   =====  ======  ======  =======  ======  ======  ==========
   Mode   Corner  Near    Largest  p99     Median  10 + gap
   =====  ======  ======  =======  ======  ======  ==========
   func   FF      10,052  +0.163   +0.052  +0.001  10.2
   func   SS      0       -        -       -       -
   func   TT      0       -        -       -       -
   shift  FF      9,962   +0.133   +0.047  +0.001  10.1
   shift  SS      0       -        -       -       -
   shift  TT      4       +0.087   +0.086  +0.053  10.1
   =====  ======  ======  =======  ======  ======  ==========

The 14 ps margin therefore leaves sign-off at +14.05 ps at FF in both
modes, +30.4 ps at SS and +19.0 ps at TT, every timed endpoint included.

7 Not checked
=============

The hold-buffer area and setup that a 19 ps margin with the router's
extraction would cost were not measured. The negative gaps were not
traced. The session was also run in openroad from the 1.0 final DEF with
the flow's SPEF (func, FF, 109 s): at the 23,867 common endpoints it read
at most 0.2 ps below the router's session, and 1,785 endpoints more than
0.5 ps above it (up to 27 ps), so the flow's figures of Section 3 come
from the router's session only. The class tables of Section 5 were timed
in openroad with sign-off's SPEF, which reproduces sign-off's worst slack.
