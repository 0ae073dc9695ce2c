===============================
Swiftlet-DPE integration notes
===============================

Swiftlet-DPE is delivered as a hard block of one flat level, swiftlet_dpe,
with its own clock trees, scan chains and power mesh. These notes give what
the chip must provide around it and what it receives. The function and the
ports are specified in the Swiftlet-DPE specification and the Swiftlet-DPE
interface.

1 Clocks
========

Table 1 lists the clock pins and what the chip drives on them.

.. table:: Table 1. Clock pins

   ========  ==========================  =========  ======================================================
   Pin       Edge                        Frequency  Source
   ========  ==========================  =========  ======================================================
   clk_core  south, west end             1.125 GHz  chip PLL
   clk_cfg   south, beside clk_core      562.5 MHz  same PLL, divided by 2, phase-aligned with clk_core
   clk_pix   west, beside the pixel bus  500 MHz    sensor receiver, asynchronous to the PLL clocks
   ========  ==========================  =========  ======================================================

clk_core and clk_cfg must arrive at their pins with rising edges together,
because paths between them are timed as synchronous paths in both directions.
The block's own trees keep clk_cfg within 30 ps of clk_core's insertion delay
at SS and FF.

The insertion delay of every clock, from its pin to the farthest register or
SRAM clock pin, is at most 350 ps and is planned at 300 ps. The chip balances
the neighbours on the PLL at 350 ps. It delays the clk_core and clk_cfg pins of
this block by the difference between 350 ps and the insertion delay in the
block's timing model, so that the block's registers are clocked with those of
its neighbours. The port budgets of Section 3 count from the mean clock
arrival at the registers, so they hold once the chip has balanced the block.

clk_pix is not balanced by the chip. The sensor receiver launches the pixel
bus on clk_pix, and its budget counts from the mean clk_pix arrival at the
receiver's registers, which the timing model gives.

2 Resets
========

rst_core_n, rst_cfg_n and rst_pix_n are active low and asynchronous. The block
synchronizes each of them in every domain that it clears, so the chip may
assert and release them at any time and in any order. rst_core_n and rst_pix_n
must stay low for at least 8.0 ns and rst_cfg_n for at least 7.11 ns
(Swiftlet-DPE specification, Section 2.4). At power-up all three are asserted
together.

A reset of one domain alone is allowed in operation. A core reset also clears
the pixel receiver. A pixel reset alone clears the receiver and the crossing
FIFO, and it aborts the frame when it meets one that is receiving beats. A
configuration reset alone lets the frame in progress complete and stops the
block from starting another until CTRL.ENABLE is set again. The consumer of
m_axis is reset with the core, or treats the next m_axis_tuser as the start of
a frame.

3 Ports and budgets
===================

The chip drives every input with BUFx4_ASAP7_75t_R and loads every output with
10 fF. The external delays of Table 2 are the budgets that the chip must keep
outside the block. Minimum delays are 0 ns.

.. table:: Table 2. Port budgets

   ==================================  ========  ==================  =============
   Ports                               Clock     Edge                External delay
   ==================================  ========  ==================  =============
   pix_data, pix_tag, pix_valid        clk_pix   west                input 0.80 ns
   zs_valid, zs_zone, zs_frame_start   clk_core  west                output 0.31 ns
   m_axis_tdata, tvalid, tlast, tuser  clk_core  east                output 0.44 ns
   m_axis_tready                       clk_core  east                input 0.44 ns
   s_axil_* inputs                     clk_cfg   north               input 0.95 ns
   s_axil_* outputs                    clk_cfg   north               output 0.95 ns
   scan_in, scan_en, test_mode         clk_scan  south               shift mode only
   ==================================  ========  ==================  =============

The sensor receiver must keep the rules of the Swiftlet-DPE interface,
Section 2, and the consumer of the depth stream the m_axis_tready rule of its
Section 4.

4 Test
======

Every flop is a scan flop apart from the three asynchronous stages of each of
the four reset synchronizers. Each of the 16 chains stays within one clock
domain and holds at most 800 flops. scan_in[12:0] and scan_out[12:0] serve
clk_core, bits 14:13 serve clk_pix and bit 15 serves clk_cfg.

The tester must keep these rules:

1. In shift, one 200 MHz test clock, clk_scan, drives clk_core, clk_cfg and
   clk_pix, with scan_en and test_mode high. This is the only test timing that
   the block signs off.
2. test_mode bypasses the reset synchronizers, so each reset port drives its
   domain's synchronous reset directly. The resets are held high during shift.
3. In capture, scan_en is low and the clock gates follow their functional
   enables. clk_pix is pulsed apart from clk_core and clk_cfg, never in the
   same capture cycle, and patterns are generated that way. clk_core and
   clk_cfg may be pulsed together.

The third rule is needed because the paths between clk_pix and the other two
clocks have no hold check in any signed-off mode. In functional mode they are
asynchronous, and in shift they are not exercised. clk_core arrives at about
300 ps while clk_pix has a short western tree, so a common capture pulse could
let new data from a clk_pix flop reach a clk_core flop before its own edge.
Paths between clk_core and clk_cfg are timed for hold in functional mode with
aligned edges, so a common pulse on them is safe.

5 Power
=======

The block has one supply, VDD, and ground, VSS, each fed from the chip at
points on M9. The feed points are 2 um squares on a lattice of 50 um per rail,
over the M8 and M9 mesh. The static IR drop inside the block stays within 2.5%
of the supply per rail, taking 2.0 mW for each of the 24 SRAMs and the cell
power of the workload run. The chip's own drop down to the feed points adds to
this, so the chip's budget for the path to the block must leave the block its
2.5%. The block uses M8 and M9 for its power mesh, so the chip routes no
signals over the block.

6 Hand-off views
================

Table 3 lists the views that the block's Makefile builds for the chip.

.. table:: Table 3. Hand-off views

   ======================  ====================================================================
   View                    Content
   ======================  ====================================================================
   GDS                     full layout, merged with the kit's standard-cell layouts
   LEF                     abstract with pins, obstructions on M1 to M9 and power on M9
   Liberty, per corner     abstract timing model at SS, TT and FF, with the insertion delay
   Netlist                 scan-inserted Verilog netlist of the routed block
   SPEF                    extracted parasitics of the routed block, one set for every corner
   SDC, per mode           swiftlet_dpe.func.sdc and swiftlet_dpe.shift.sdc
   Skew schedule           clock-tree report with every scheduled offset, its path, reason and slack gain
   ======================  ====================================================================

The timing models carry the block's own 5% derates and clock uncertainties,
so a chip that derates the block cell again counts them twice. They are
written for functional mode only. The kit gives fakeram_256x64 as an abstract
with no layout, so the GDS holds its outline only. The SRAMs also have a typical timing view only, so every
figure that rests on them carries 10% and is an estimate.

7 What the block expects from the chip
======================================

The block expects:

* clk_core and clk_cfg from one PLL, phase-aligned, with the pins delayed to
  the 350 ps balance point,
* clk_pix from the sensor receiver, with the pixel bus launched on it,
* a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output,
* the port budgets of Table 2,
* power fed at every M9 feed point, and no chip signal on M8 or M9 over the
  block,
* scan patterns that keep the rules of Section 4.
