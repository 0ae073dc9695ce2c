.. ============================================================
.. r06_scan_enable_timing.rst    scan_en timed against clk_scan
.. ============================================================

=====================================
scan_en timing in shift mode
=====================================

Both modes held scan_en constant, at 0 in func and at 1 in shift, so its
tree to the SE pins of the 13,376 scan flops, the test enables of the 118
clock gates and the 16 scan_out gates was timed in neither. A capture after a
load needs scan_en to settle at every SE pin within one clk_scan period
(5 ns) at SS and to hold at FF.

The tree of R08 (commit 93da2d4) was first timed by a short script of the
project's own, on the final layout with its extracted parasitics. The
script did not stay in the repository once the sign-off came to time
scan_en. It read the shift constraints without the
case line on scan_en and gave scan_en the 2 ns test budget of scan_in,
because the tester drives both in one timing set. The scan flops and clock
gates kept more than 1 ns of setup slack, but the scan_out gates missed::

   FAIL  scan_en_setup_scan_out_gates shift ss: -303.8 ps at scan_out[6], 16 endpoints

       1    7.8   40.7   19.4 2286.8 ^ scan_en (in)
      34   37.5  126.8  104.2 2555.1 ^ rebuffer6472/Y (BUFx4_ASAP7_75t_L)
      33   39.3  132.4  108.8 2664.0 ^ rebuffer6476/Y (BUFx4_ASAP7_75t_L)
      ...
      63   74.2  128.0  111.7 3309.7 ^ rebuffer6484/Y (BUFx8_ASAP7_75t_L)
       1    0.6   14.1   39.4 3349.1 ^ scan_out_gate_6/Y (AND2x2_ASAP7_75t_L)
                 119.3   17.4 3421.2 ^ scan_out[6] (out)
                       -2000.0 3117.4   output external delay

Repair had buffered scan_en as a chain of BUFx4 and BUFx8 cells, each
driving about 33 SE pins and the next buffer, 19 levels from the port and
about 1.57 ns to the farthest SE pin at SS. The scan_out gates sit at the
chain ends, so scan_en reached scan_out[6] in 1154 ps against the 850 ps
that the two 2 ns budgets and 150 ps of uncertainty leave.

Releasing scan_en in the shift mode adds no path that is not real. The kit's
scan flop keeps an unconditioned check on D beside the checks for SE low, so
every D path, the clk_pix to clk_core paths included, is timed in shift
whatever scan_en holds. Compared pin by pin on R08 at SS and FF, releasing
scan_en added the SE pins, the paths from scan_en to scan_out and the 118
clock-gate enable checks, none of which starts at a clk_pix or clk_cfg
register. It moved the hold slack of 108 SI pins at SS and 84 at FF by at
most 4.8 ps, and that of 162 D pins at FF by less than 0.1 ps. The shift constraints now leave
scan_en free with the test budget (commit 50f2740), so the sign-off and the
flow's repair both time it, and the own script was dropped.

The layout was then rebuilt from the clock tree on with the new constraints.
Repair gave scan_en 582 buffers and inverters in 13 levels. Table 1 compares
the two layouts. The per-class figures come from the own script, and the
sign-off figures of the rebuild from its slack and clocks groups alone.

.. table:: Table 1. R08 against the rebuild with scan_en free

   ========================================  ==================  ==================
   Figure                                    R08                 Rebuild
   ========================================  ==================  ==================
   scan_en tree, cells and levels            335, 19             582, 13
   Setup at SS, 13,376 scan flops (ps)       +1053.1             +2064.7
   Setup at SS, 118 clock gates (ps)         +1566.6             +2045.1
   Setup at SS, 16 scan_out gates (ps)       -303.8              +497.8
   Hold at FF, scan flops (ps)               +19.7               +22.9
   Hold at FF, clock gates (ps)              +94.1               +89.7
   Hold at FF, scan_out gates (ps)           +190.7              +89.3
   Sign-off setup, shift, SS (ps)            +1980 (S02)         +494.9
   Sign-off hold, shift, FF (ps)             +3.8 (S02)          +3.9
   Sign-off setup, func, SS (ps)             +77.6 (S02)         +78.1
   Sign-off hold, func, FF (ps)              +3.8 (S02)          +3.9
   Port registers in shift, port skew, SS    1,319, 151.3 ps     13,388, 151.6 ps
   Hold-buffer share                         4.70%               4.76%
   clk_core insertion and skew, SS (ps)      296.6, 48.1         296.6, 48.2
   ========================================  ==================  ==================

The sign-off's worst shift setup item on the rebuild is now scan_en itself
(scan_en to scan_out[14], +494.9 ps at SS), and its early run counts 70,824
timed endpoints against the 57,330 that runs/signoff.csv then held, the
difference being the 13,376 scan-flop and 118 clock-gate SE pins.

The whole sign-off run S04 (commit 6df6267), on the same constraints and
with ECO 01 applied after routing, gave the same scan_en figures: scan_en to
scan_out[14] at +494.9 ps and scan_en to the SE pins at +2061.5 ps, both at
SS, shift hold at +3.9 ps at FF, and 70,824 timed endpoints. Its only
failure was the record check, on the timed endpoints and the exceptions
(17 against 18), so
runs/signoff.csv was written again from its slack, constrained and
exceptions groups with --record.

test_mode is not timed. In the routed netlist it reaches the four bypass
cells (u_rst_*.u_bypass) and four gates that merge the bypass with the
synchronized reset, whose other inputs come only from the reset
synchronizers, and it is held through a whole test.

Not run on the rebuild: the sign-off's other groups, gate simulation,
equivalence and DRC. TT was run only within the sign-off's slack group. The
pin-by-pin comparison was a timer session outside make, on scratch copies of
the kit's clock-gate views that let the clock pass the gates with scan_en at
1. The own script's figures use the flow's extraction, and the sign-off's
use its own.
