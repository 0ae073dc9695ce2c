.. ============================================================
.. release_notes_1_2.rst    Swiftlet-DPE release 1.2
.. ============================================================

============================
Swiftlet-DPE release 1.2
============================

Release 1.2 of swiftlet_dpe is the 1.25 GHz speed grade of the block: the
function of release 1.1, built anew from synthesis to GDS with clk_core at
1.25 GHz and clk_cfg at 625 MHz at SS (0.63 V, 100 C), in the die and with
the pins of release 1.0. The RTL, testbench and model are those of 1.1,
unchanged. It was built from a clean checkout of commit c8503a4 by
``make signoff``, which signed off release 1.0 (S13), release 1.1
(S14) and the grade (S15), each printing SIGNOFF PASS with every check
of the project's own passing, and judged by ``signoff run --release`` in
run S16 on the same build. CI (``make ci``) passed on another clean
checkout of the same commit, and ``make views RELEASE=1.2`` built and
checked the grade's hand-off views.

1 Grade
=======

Only the clk_core period is set per grade, in the table of the functional
constraints. clk_cfg's period, the setup uncertainties (3% of each period)
and the maximum delays of the crossings and reset inputs (one clk_core
period) follow from it (specification, Section 14, Table 22). Port budgets
stay in ns, latencies and timeouts in clk_core cycles, and the m_axis_tready
rule loosens to 12 + W/5 cycles low in any window of W cycles (interface,
Table 3). ``RELEASE=1.2`` on the make command line builds and checks the
grade, and the sign-off command takes it as ``DPE_GRADE=1250 signoff run
signoff/swiftlet_dpe_1250.toml``.

A chip at 1.125 GHz should take release 1.1, which keeps more hold margin
(+3.9 ps against +1.7 ps at FF) and draws 9 mW less. A chip at 1.25 GHz
takes release 1.2. The grade was not signed off at 1.125 GHz.

2 Contents
==========

Release 1.2 adds the items of Table 1 to those of release 1.1.

.. table:: Table 1. Additions of release 1.2

   ========================  ============================================================
   Item                      Where
   ========================  ============================================================
   Speed grade table         constraints/swiftlet_dpe.func.sdc (DPE_GRADE)
   Grade's build             ``make final RELEASE=1.2`` in build/swiftlet_dpe_1250,
                             pins copied from the 1.0 floorplan (flow/floorplan.tcl)
   Design description        scripts/grade_design.py, clocks 0.8, 1.6 and 2.0 ns
   Sign-off configuration    signoff/swiftlet_dpe_1250.toml, with the locked limits of
                             signoff/swiftlet_dpe_1250.limits.toml and a [frozen] check
                             of ports, pins, pin order and outline against 1.0
   Hand-off views            ``make views RELEASE=1.2``, with LEF and pins equal to 1.0's
   Run records               runs/r15_grade_plan.rst, runs/r16_grade_first_build.rst,
                             runs/r17_release_1_2.rst
   ========================  ============================================================

3 Figures
=========

Table 2 gives the main figures of release 1.2 beside those of release 1.1.

.. table:: Table 2. Figures of release 1.2

   ===================================  ==================================  ==================================
   Figure                               Release 1.1 (S14)                   Release 1.2 (S15)
   ===================================  ==================================  ==================================
   clk_core, clk_cfg                    1.125 GHz, 562.5 MHz                1.25 GHz, 625 MHz
   Setup at SS, func                    +93.6 ps (TT +210.0, FF +252.0)     +66.4 ps (TT +140.7, FF +177.8)
   Setup at SS, shift, 200 MHz          +494.9 ps                           +464.7 ps
   Hold at FF, both modes               +3.9 ps                             +1.7 ps
   Cells                                1.0's cells and 34 added            51,546 synthesized
   Die                                  308.88 x 154.44 um, 47,703 um2      unchanged, pins of 1.0
   Insertion delay, clk_core, SS        296.6 ps                            308.8 ps
   Skew, clk_core, SS / FF              48.2 / 27.1 ps                      36.8 / 25.6 ps
   clk_cfg against clk_core, SS / FF    +14.6 / +6.8 ps                     +6.0 / -0.8 ps
   Least SRAM read slack, SS            245.5 ps                            159.7 ps
   Power, workload run                  138.4 mW                            147.9 mW
   Static IR drop, of 0.63 V            2.05%                               2.19%
   SLVT share, routed netlist           9.52%                               10.56%
   Hold-buffer share                    4.76%                               4.84%
   Coverage, mutants, faults            100%, 30/30 and 19/20, 2/2          100%, 30/30 and 19/20, 2/2
   Throughput, burst_msps               2000                                2000
   ===================================  ==================================  ==================================

Power and IR drop take each SRAM at the power of its Liberty model on the
workload plus the 2.0 mW of the limits, and every figure that rests on an SRAM
uses its typical view with a 10% derate, so both are estimates. The worst hold
path of the grade is the write data of the lane-1 fusion SRAM, which rests on
that view too.

4 Known limits
==============

Hold at FF is +1.7 ps inside the grade, 2.2 ps less than in 1.1, so flat
timing at the chip must keep its own hold margin. The grade's
configuration takes the grade from DPE_GRADE in the environment (run
record r16). No bench run applies the grade's 6.4 ns minimum of
rst_cfg_n; the bench holds it for 7.112 ns. The limits of release 1.1
stand otherwise (README, open items).
