.. ============================================================
.. r04_first_full_pass.rst    First routed layout and sign-off
.. ============================================================

===========================================
R07 and S01: first routed layout, sign-off
===========================================

R07 (commit a983399) took the 14-iteration design through the clock tree,
routing, fill and the GDS merge, in a clean build folder of its own, on 8
threads: synthesis, floorplan and placement in under a minute, the clock tree
85 s, routing 46 s, the final stage 12 s and the GDS merge 32 s. The first
global route overflowed 13,345 tracks and cleared in three passes to none,
and the router's checker found no violation.

.. table:: Table 1. R07 after each stage (setup at SS, hold at FF, in ps)

   =========  ======  ======  ========  ==========  ======
   Stage      Setup   Hold    Overflow  Violations  Area
   =========  ======  ======  ========  ==========  ======
   place      +59.6   -14.8   0         -           25,807
   cts        +18.6   +3.3    -         -           -
   route      +46.1   +3.3    0         0           -
   final      +46.1   +3.3    -         0           26,625
   =========  ======  ======  ========  ==========  ======

The project's clock-tree check on the extracted final layout read:

.. table:: Table 2. Clock trees of R07 (ps)

   ==========  ==============  =======  ==============  =======
   Clock       Insertion, SS   Skew SS  Insertion, FF   Skew FF
   ==========  ==============  =======  ==============  =======
   clk_core    298.6           50.4     184.1           27.1
   clk_cfg     295.4           3.6      179.2           2.7
   clk_pix     109.0           3.0      67.2            2.9
   ==========  ==============  =======  ==============  =======

clk_cfg matched clk_core within +12.2 ps at SS and +5.1 ps at FF, and no
offset was scheduled: the worst read cycle had 230 ps of slack. Hold buffers
came to 8,018 cells and 681.7 um2, 7.04% of standard-cell area. The scan
flush passed on all 16 chains of the routed netlist after the trace was
taught to follow scan_en through the inverter pairs that timing repair put
in its tree; before that fix, chain 7 failed the trace::

   7  0  0  FAIL AND2x2_ASAP7_75t_L scan_out_gate_7 is not gated by scan_en alone

S01 was the first whole run of the sign-off command on R07, with every
check. It ended SIGNOFF FAIL with 25 groups passed and four failed::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  gatesim      1 of 22 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed

Setup slack was +53.2 ps at SS, +164.1 at TT and +220.5 at FF in functional
mode, and hold +4.1 ps at FF in both modes. Coverage was 100% of lines and
branches, mutants 30 of 30 and 19 of 20, and the DRC found no marker beyond
the stock ones.

Every bench run failed on both the synthesized and the final netlist at the
1 ms watchdog, although the netlists are proved equal to the RTL. The axil
run shows the cause most plainly::

   register CTRL (004): read 44504531, expected 00000000

The ID value came back for the CTRL address, so the netlist took the read
address one edge early. The bench drives its inputs at the clock edge, and in
a netlist the flops sit behind clock buffers and gates, so a zero-delay run
lets them see the new value in the same edge. Power and IR drop failed only
because their workload is that run on the final netlist. The record check
failed because runs/signoff.csv did not exist yet. The bench is being changed
to drive every input away from the active edge, and the next run records its
figures.
