.. ============================================================
.. r05_second_full_pass.rst    Bench timing fix and second sign-off
.. ============================================================

=============================================
R08 and S02: router steps, bench timing fix
=============================================

S01 failed gate simulation on every run, and with it power and IR drop. The
bench set the DUT's inputs with non-blocking assignments at the rising edge.
In Verilator a flop can see such a change at that same edge; on the RTL this
made every input one cycle early but consistently, and in a netlist, where
the clocks pass buffers and clock gates, some flops saw the change early and
others did not. Small test designs showed the same in Verilator and standard
timing in the simulator. The bench now changes its inputs on the falling
edge and samples the outputs there, and every run passes on the RTL in both
simulators and on the synthesized and the routed netlist, from seed 1 and
from all ones.

The flow also took the router's own steps through hooks in tools/: a skew
bound on the tree, hold repair only at the ends that miss, wiring repair after
detailed routing and repair on extracted parasitics. R08 (commit 93da2d4) is
the layout built with them, in a clean build folder.

.. table:: Table 1. R07 against R08

   ===========================  =========  =========
   Figure                       R07        R08
   ===========================  =========  =========
   Setup at SS, final (ps)      +46.1      +77.7
   Hold at FF, final (ps)       +3.3       +5.1
   Hold buffers (cells)         8,018      5,015
   Hold-buffer share            7.04%      4.70%
   clk_core insertion, SS (ps)  298.6      296.6
   clk_core skew, SS / FF (ps)  50.4/27.1  48.1/27.0
   clk_cfg match, SS / FF (ps)  +12.2/+5.1 +13.7/+6.2
   Router violations            0          0
   ===========================  =========  =========

A whole sign-off run on c3c9aad was stopped, because the bench fix had made
it stale. S02 ran on R08 with the fixed bench and --record, which wrote
runs/signoff.csv. Every check passed its items; the verdict was SIGNOFF FAIL
only because the pending list still held the rows for gate simulation, power
and IR drop, under which nothing failed any more::

   FAIL  power   5 of 6 items passed
         fail pending/*: nothing fails under the pending row swiftlet_dpe:power: remove the row
   FAIL  ir      2 of 3 items passed
         fail pending/*: nothing fails under the pending row swiftlet_dpe:ir: remove the row
   SIGNOFF FAIL swiftlet_dpe (not signed off): 25 passed; failed: gatesim, power, ir

The rows were removed afterwards. The run was not repeated with the shorter
list, so no run has yet printed SIGNOFF PASS.

.. table:: Table 2. S02 figures

   ===============================  =======================
   Figure                           S02
   ===============================  =======================
   Setup, func, SS / TT / FF        +77.6 / +180.7 / +233.1 ps
   Setup, shift, SS                 +1980 ps
   Hold, both modes, FF             +3.8 ps
   Power, workload run              138.4 mW (SRAMs 124.0)
   Static IR drop                   1.85%, 12.9 mV
   Synthesized cells                50,172
   Coverage, lines and branches     100%, 100%
   Mutants, all and control         30 of 30, 19 of 20
   DRC beyond stock, router         0, 0
   ===============================  =======================

The project's own checks on R08 passed: floorplan (chain length open, as
listed), clock tree at SS and FF, hold-buffer share, scan flush through all
16 chains of the routed netlist, the four-state reset check on the RTL and
both netlists, and the SLVT share (8.82%). The power and IR figures rest on
the SRAM's typical view and the 2.0 mW per SRAM that the limits state, so they
are estimates.
