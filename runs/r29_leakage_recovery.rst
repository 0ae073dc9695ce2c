.. ============================================================
.. r29_leakage_recovery.rst    R31 and R32, leakage recovery of 1.5
.. ============================================================

=====================================================
R31 and R32: leakage recovery and the final 1.5 build
=====================================================

1 Question
==========

Release 1.4 has 9.47% SLVT cells against the 6.0% that release 1.5 must
reach, and its power in the workload stands at the 138.8 mW bound. The
recovery stage of specification Section 17.4 swaps SLVT cells to their LVT
twins after the last timing repair, one at a time, and keeps a swap only
while no path loses the margins that sign-off needs (design review E1).
R31 tried it on the routed database of release 1.3, and R32 is the final
build of release 1.5, the first with the stage in the flow and with a
second route session.

2 Trial on release 1.3
======================

R31 ran flow/recover.tcl on the routed database of release 1.3 with a
hold goal of 10 ps (commit 2819af0), and again once swaps were also held
to the kit's slew and capacitance limits (commit 29f9c6d). Both kept the
same swaps, and none was undone for a slew or capacitance limit. Table 1
gives the figures before and after.

.. table:: Table 1. Recovery on the routed database of release 1.3

   ===================================  ==========  ==========
   Figure                               Before      After
   ===================================  ==========  ==========
   candidates, swaps kept               5,859       4,969
   SLVT share                           9.03%       1.78%
   standard-cell leakage at TT          130.2 uW    93.5 uW
   setup at SS, functional mode         +68.7 ps    +65.05 ps
   worst slew slack                     63.4 ps     29.3 ps
   ===================================  ==========  ==========

On the same database a swapped buffer that drives side inputs of a path
moved that path by 3.16 ps through the slew that it passes on, although
no path through the buffer itself lost its bound. A swap is
therefore also undone when an endpoint in the fanout of its input nets
falls under a bound having lost slack. ``make test-check-recover`` runs
the stage on three bad inputs, each of which must fail and leave no
database: a setup goal of 1,000 ps together with a 100 ps slew limit
(9,802 violations on release 1.3's routed database), a route stage without
its SPEF, and the leakage session on a missing layout. It took 57 s.

3 Second route session
======================

R32 (build E) ran ``make final RELEASE=1.5`` at 8 threads on commit
455ac4f, with the reorder, the four HB cells, the 10.5 ps margin (run
records r27 and r28), the second route session and the recovery stage.
Table 2 gives the flow's worst slacks through the route stage and the
second session, in ps, from route/route.log and route_session.log.

.. table:: Table 2. Route stage and second session of R32

   ==============================================  =======  ======
   Step                                            Setup    Hold
   ==============================================  =======  ======
   after global route                              +59.2    -3.0
   after repair on global routes                   +76.2    +10.5
   after detailed route (OpenRCX)                  +89.1    +3.9
   after the hook's round (kept, 6.6 to 0.0 ps)    +89.1    +10.5
   after repair on extracted parasitics            +89.1    +10.5
   second session, modes read on extracted wires   +89.1    +6.2
   after its round (10 hold cells)                 +89.1    +10.5
   ==============================================  =======  ======

The second session printed::

   with the modes read on extracted wires:
   worst slack max 89.1
   worst slack min 6.2
   route hook: round 1 kept, shortfall 4.3 -> 0.0 ps
   after repair in a session of its own:
   worst slack max 89.1
   worst slack min 10.5

The route stage reads the constraints of both modes once, before any wire
exists, so the port budgets that they set from clock arrivals rest on
estimated wires for the whole stage. Sign-off reads them on extracted
wires. A fresh session on the routed database found +6.2 ps of hold in
shift mode at FF, from s_axil_arvalid into u_csr.s_axil_rdata[0], where
the route stage had ended at +10.5 ps. flow/route_session.tcl (commit
2053e95) now reads both modes on the route stage's extraction and runs the
hook's rounds again. In R32 one round put in 10 hold cells.

4 Recovery of the final build
=============================

The recovery stage read the routed database and its OpenRCX SPEF in 124 s.
Its report, recover/recover.rpt, reads::

   hold goal, every scene                          10.50 ps
   cells on the clock network                      14341
   SLVT cells on the clock network                   357
   candidates                                       6263
   swaps tried                                      6263
   swaps kept                                       5348
   undone, a path through the cell                   915
   undone, an endpoint in the fanout                   0
   undone, a slew or capacitance limit                 0
   SLVT share                               10.85%        2.08%
   standard-cell leakage at TT (uW)        126.270       87.483
   slew and capacitance violations               0            0
   worst slew slack (ps)                     62.42        21.97

Table 3 gives the worst slack of each scene before and after, in ps.

.. table:: Table 3. Worst slack of R32 before and after the recovery

   ==========  ==============  ==============  ==============  ==============
   Scene       Setup before    Setup after     Hold before     Hold after
   ==========  ==============  ==============  ==============  ==============
   func SS     +89.11          +65.01          +25.72          +26.17
   func FF     +233.01         +223.83         +10.55          +10.55
   shift SS    +368.11         +289.20         +23.50          +26.17
   shift FF    +534.04         +509.28         +10.55          +10.55
   ==========  ==============  ==============  ==============  ==============

Setup at SS fell to the 65 ps bound of the swaps and no further, and hold
at FF did not move. The 357 SLVT cells on the clock network were left out.
The stage counts 61,013 cells in the routed netlist, 3,156 of them tap
cells, so its share is lower than that of the final netlist. The macro
leakage of the typical SRAM model, about 3.1 mW, is the same before and
after and is not in the figure. The change stage, which starts from the
recovery and holds no change, timed the layout at +65.0 ps of setup and
+26.2 ps of hold at SS and +223.8 ps and +10.5 ps at FF in functional
mode, and +289.2 ps and +26.2 ps at SS and +510.2 ps and +10.5 ps at FF
in shift mode.

5 Final build
=============

The final stage's router checker read 0 markers and 0 wiring faults, and
the final DEF has sha256 c5807d376968. ``make final`` proved the final
netlist equal to the patched RTL of release 1.4 in 13 s. Table 4 gives the
project's checks on that layout against release 1.4.

.. table:: Table 4. Project's checks on the final layout of R32

   ====================================  ======================  ======================
   Figure                                Release 1.4             R32
   ====================================  ======================  ======================
   hold buffers                          10,579, 879.3 um2       3,054, 247.7 um2
   share of cell area                    8.78%                   2.64%
   standard-cell area                    10,010 um2              9,399.4 um2
   SLVT cells of the final netlist       6,193 of 65,419         1,272 of 57,857
   SLVT share                            9.47%                   2.20%
   chains                                nine items pass         nine items pass
   clk_core insertion delay, SS          316.0 ps                303.6 ps
   clk_core skew, SS and FF              50.8 ps, 26.0 ps        77.9 ps, 45.5 ps
   clk_cfg and clk_pix skew, SS          -                       2.0 ps, 3.3 ps
   clk_cfg against clk_core, SS and FF   -10.0 ps, -10.1 ps      +2.8 ps, -4.1 ps
   largest register to spare distance    24.07 um                24.07 um
   ====================================  ======================  ======================

The hold buffers of R32 by class are 279 cells and 17.2 um2 on scan
stitches, 1,331 and 87.9 um2 on register D pins, 815 and 87.9 um2 on SRAM
pins and trunks, and 629 and 54.7 um2 of logic, 10 more than R30 (run
record r28) from the second session. The clk_core skew at SS lies between
the clock pins of u_accum_lane0.u_even0 and u_accum_lane0.u_odd1, 2.1 ps
under the 80 ps limit. The synthesized netlist holds 50,235 cells, 8.49%
of them SLVT.

6 What failed or went unchecked
===============================

The build folder's run-time list shows a recovery stage that exited 1
after 109 s before the route stage ran again with its second session.
Its log was replaced by the later run's, so its message is not quoted
here. The figures of Section 2 rest on the 1.3 routed database and were
not carried into any release. The worst slew slack fell from 62.42 to
21.97 ps, still without a violation. Power in the workload, cell area and
timing by sign-off wait for the sign-off run of this build
(S33).
