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

Table 1 lists the clock pins and what the chip drives on them in each
release. Release 1.2 is the 1.25 GHz speed grade, with the pins of 1.0.

.. table:: Table 1. Clock pins

   ========  ==========================  ==================  ==========  ======================================================
   Pin       Edge                        1.0, 1.1, 1.3, 1.4  1.2         Source
   ========  ==========================  ==================  ==========  ======================================================
   clk_core  south, west end             1.125 GHz           1.25 GHz    chip PLL
   clk_cfg   south, beside clk_core      562.5 MHz           625 MHz     same PLL, divided by 2, phase-aligned with clk_core
   clk_pix   west, beside the pixel bus  500 MHz             500 MHz     sensor receiver, asynchronous to the PLL clocks
   ========  ==========================  ==================  ==========  ======================================================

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

Table 2 gives the insertion delay of each clock at SS, TT and FF, from its pin
to the clock pins of the registers and SRAMs that it reaches, on the layout of
the release run, S05 (commit 4e4827d). Each corner was timed in a
session of its own with the extracted parasitics of that layout. The figures
are late arrivals of the rising edge and carry the block's late derate of 5%.
They are printed by ``make insertion``, which runs the project's clock-tree
script once for each corner.

.. table:: Table 2. Clock insertion delay

   ========  ======  =========  =====  ============  =========  ============
   Clock     Corner  Registers  SRAMs  Minimum (ps)  Mean (ps)  Maximum (ps)
   ========  ======  =========  =====  ============  =========  ============
   clk_core  SS      12,018     24     248.4         280.1      296.6
   clk_core  TT      12,018     24     189.7         210.6      223.8
   clk_core  FF      12,018     24     155.6         171.8      182.7
   clk_cfg   SS      326        0      293.1         294.8      296.2
   clk_cfg   TT      326        0      220.1         221.4      222.6
   clk_cfg   FF      326        0      177.4         178.6      179.8
   clk_pix   SS      1,068      0      106.1         107.9      109.3
   clk_pix   TT      1,068      0      79.4          80.8       82.1
   clk_pix   FF      1,068      0      64.4          65.9       67.3
   ========  ======  =========  =====  ============  =========  ============

2 Resets
========

rst_core_n, rst_cfg_n and rst_pix_n are active low and asynchronous. The block
synchronizes each of them in every domain that it clears, so the chip may
assert and release them at any time and in any order. rst_core_n and rst_pix_n
must stay low for at least 8.0 ns and rst_cfg_n for at least 7.11 ns
(Swiftlet-DPE specification, Section 2.4). The lengths count rising edges of
running clocks, so clk_pix must run while rst_core_n or rst_pix_n is low, at
power-up too. clk_pix may stop only while no zone is open. At power-up all
three are asserted together.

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
10 fF. The external delays of Table 3 are the budgets that the chip must keep
outside the block. Minimum delays are 0 ns.

.. table:: Table 3. Port budgets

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

Table 4 lists the signal pins by edge, as they stand in the final DEF of run
S05 (commit 4e4827d). Each span runs along its edge from the die's
south-west corner, that is from the south end of the west and east edges and
from the west end of the north and south edges, and covers the pin shapes.
The table is printed by ``make pin-table`` (scripts/pin_table.py). VDD and
VSS are not listed, because they are the M9 straps of Section 5.

.. table:: Table 4. Signal pins by edge

   =====  ===================  ====  =====  =========  =======
   Edge   Ports                Pins  Layer  From (um)  To (um)
   =====  ===================  ====  =====  =========  =======
   west   pix_data[95:0]       96    M4     47.904     108.696
   west   clk_pix              1     M4     80.352     80.376
   west   pix_tag[15:0]        16    M4     83.712     92.280
   west   rst_pix_n            1     M4     86.880     86.904
   west   zs_valid             1     M4     88.992     89.016
   west   zs_frame_start       1     M4     90.720     90.744
   west   zs_zone[6:0]         7     M4     91.872     94.008
   west   pix_valid            1     M4     94.080     94.104
   north  s_axil_awaddr[11:0]  12    M5     0.768      64.632
   north  s_axil_araddr[11:0]  12    M5     0.960      62.136
   north  s_axil_rdata[31:0]   32    M5     59.136     65.592
   north  s_axil_bresp[1:0]    2     M5     61.632     62.616
   north  s_axil_arready       1     M5     61.824     61.848
   north  s_axil_arvalid       1     M5     61.920     61.944
   north  s_axil_rready        1     M5     62.208     62.232
   north  s_axil_rvalid        1     M5     62.304     62.328
   north  s_axil_wdata[31:0]   32    M5     62.496     69.048
   north  s_axil_rresp[1:0]    2     M5     62.688     67.416
   north  s_axil_awready       1     M5     65.376     65.400
   north  s_axil_awvalid       1     M5     65.472     65.496
   north  s_axil_wready        1     M5     65.760     65.784
   north  s_axil_bvalid        1     M5     65.856     65.880
   north  s_axil_wstrb[3:0]    4     M5     65.952     66.360
   north  s_axil_bready        1     M5     66.048     66.072
   north  s_axil_wvalid        1     M5     66.432     66.456
   east   m_axis_tdata[63:0]   64    M4     67.296     90.360
   east   m_axis_tlast         1     M4     83.808     83.832
   east   m_axis_tready        1     M4     88.704     88.728
   east   m_axis_tvalid        1     M4     88.800     88.824
   east   m_axis_tuser         1     M4     89.088     89.112
   south  rst_core_n           1     M5     19.968     19.992
   south  rst_cfg_n            1     M5     20.064     20.088
   south  clk_core             1     M5     20.160     20.184
   south  clk_cfg              1     M5     20.256     20.280
   south  test_mode            1     M5     30.336     30.360
   south  scan_in[15:0]        16    M5     38.208     290.904
   south  scan_out[15:0]       16    M5     38.304     291.000
   south  scan_en              1     M5     235.008    235.032
   =====  ===================  ====  =====  =========  =======

s_axil_awaddr[1:0] and s_axil_araddr[1:0] have no load inside the block,
because the registers are addressed by 32-bit word, so their pins were placed
at the west end of the north edge, apart from the rest of the AXI4-Lite
group. The chip may leave them open or tie them.

4 Test
======

Every flop is a scan flop apart from the three asynchronous stages of each of
the four reset synchronizers. Each of the 16 chains stays within one clock
domain, and scan_in and scan_out have the same index for a chain. Table 5
gives the chains of the routed netlist of run S05 (commit 4e4827d), as
``make scan-table`` prints them. It traces every chain from its scan_out pin
back to its scan_in pin and every flop's clock back to its clock pin. The
chains pass no lockup latch and are not compressed, so a load takes as many
shift cycles as the longest chain holds flops, 926, which is 4.6 us at
200 MHz. scan_en and test_mode are single pins on the south edge (Table 4).

.. table:: Table 5. Scan chains

   ========  ======  ==============  ===============  ===============  ======
   Domain    Chains  Input           Output           Flops per chain  Flops
   ========  ======  ==============  ===============  ===============  ======
   clk_core  13      scan_in[12:0]   scan_out[12:0]   921 to 926       11,988
   clk_pix   2       scan_in[14:13]  scan_out[14:13]  530 to 535       1,065
   clk_cfg   1       scan_in[15]     scan_out[15]     323              323
   ========  ======  ==============  ===============  ===============  ======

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

The third rule keeps a margin that the timing does not give. Shift mode
times the paths between clk_pix and the other two clocks for hold, and the
flow repairs them there, but it takes the three pins as driven by one edge.
A tester drives them from separate channels, whose skew the block cannot
bound. clk_core arrives at about 300 ps while clk_pix has a short western
tree, so a capture pulse that reaches clk_core late could let new data from
a clk_pix flop reach a clk_core flop before its own edge. In functional mode
the paths are asynchronous and pass through the synchronizers.
Paths between clk_core and clk_cfg are timed for hold in functional mode with
aligned edges, so a common pulse on them is safe.

5 Power
=======

The block has one supply, VDD, and ground, VSS. Their pins are the block's
M9 power straps, 14 of each net, 1.6 um wide at a pitch of 21.6 um and as
tall as the core. The chip feeds every one of these straps from above, at
points at most 21.6 um apart along it, such as the crossings of its own
straps on the Pad layer. The static IR drop inside the block then stays
within 2.5% of the 0.63 V SS supply per rail (14.9 mV with sign-off's
SRAM power, Swiftlet-DPE specification, Section 11.3). The chip's own drop
down to the feed points adds to this, so the chip's budget for the path to
the block must leave the block its 2.5%. The block uses M8 and M9 for its
power mesh, so the chip routes no signals over the block.

6 Hand-off views
================

Table 6 lists the views that the block's Makefile builds for the chip.

.. table:: Table 6. Hand-off views

   ======================  ====================================================================
   View                    Content
   ======================  ====================================================================
   GDS                     full layout, merged with the kit's standard-cell layouts
   LEF                     abstract with pins, obstructions on M1 to M9 and power on M9
   Liberty, per corner     abstract timing model at SS, TT and FF, with the insertion delay
   Netlist                 scan-inserted Verilog netlist of the routed block
   SPEF                    extracted parasitics of the routed block, one set for every corner
   SDC, per mode           stand-alone swiftlet_dpe.func.sdc and swiftlet_dpe.shift.sdc (Section 9)
   Skew schedule           each SRAM's clock arrival against its read register, read and write slack, offsets
   Spare list              releases 1.3 to 1.5: every spare cell with its cell, placement point
                           and group, with the cells that release 1.4 uses marked
   ======================  ====================================================================

The timing models carry the block's derates but not its clock uncertainty,
and serve functional mode only (Section 9). The kit gives fakeram_256x64 as
an abstract with no layout, so the GDS holds its outline only. The SRAMs also
have a typical timing view only, so every figure that rests on them carries
10% and is an estimate.

7 What the block expects from the chip
======================================

The block expects:

* clk_core and clk_cfg from one PLL, phase-aligned, with the pins delayed to
  the 350 ps balance point,
* clk_pix from the sensor receiver, with the pixel bus launched on it,
* a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output,
* the port budgets of Table 3,
* every M9 supply strap fed at points at most 21.6 um apart (Section 5), and
  no chip signal on M8 or M9 over the block,
* scan patterns that keep the rules of Section 4.

8 Views not delivered
=====================

Two views that a chip usually takes from a hard block are not delivered.

The layout of the SRAMs is missing. The kit gives fakeram_256x64 as an
abstract (LEF) and a typical timing view, with no layout. The GDS therefore
holds the fakeram_256x64 cell, which all 24 SRAM instances place, as an
empty cell with the macro's outline alone. Before its own DRC and LVS the
chip must replace that cell with the memory's layout under the same name.
The memory's own timing views then replace the typical view, on which every
figure of the block that involves an SRAM rests.

The timing models cover functional mode alone. They are written from the
functional constraints, with three clocks and scan_en and test_mode at 0.
Shift mode drives all three clock pins from one 200 MHz clock, holds
test_mode at 1, times scan_en as a test input and gives every port a budget
of 2.0 ns against clk_scan, so it would need a second set of models, one for
each corner. That set is not built. The block meets shift timing with
494.9 ps of setup slack at SS in run S05 (scan_en to scan_out[14]), and the
chip can time its scan paths in shift on the delivered netlist and SPEF with
swiftlet_dpe.shift.sdc.

9 Hand-off constraints and models
=================================

The hand-off constraints, ``swiftlet_dpe.func.sdc`` and
``swiftlet_dpe.shift.sdc``, are written by ``make views`` from the committed
constraints of each mode and source no file. They keep the committed clocks,
clock uncertainties, case analysis, drivers, loads, derates and exceptions.
Only the port budgets change form. Each is written as its number against its
clock with a named reference register (-reference_pin), where the committed
constraints call a procedure of the sign-off command to find that register.
The files are written for OpenSTA, whose port direction values (input,
output) they filter on, and the shift file uses its delete_from_list
command. Another timer may need those two forms rewritten.

The budgets of Table 3 count from the clock's arrival at the block's
registers. Each port delay therefore counts from the clock at a reference
register, with the block's own tree propagated. It is the register nearest
the clock's mean arrival at SS, where setup binds, and it is named on both
the maximum and the minimum delay of a port, because OpenSTA keeps a single
reference pin for the two. Hold binds at FF, where the committed
constraints count from the register nearest the mean at FF instead. Every
minimum delay therefore carries its clock's FF step, the early arrival at
FF of that register less the early arrival at FF of the reference
register. The step is added to an input budget and taken off an output
budget, rounded to 0.001 ps on the tighter side, so hold at FF counts from
the same arrival as with the committed constraints. The header of each
file names the registers, their arrivals and the steps. Table 7 gives them
for the views of run R11, written by ``make views`` at commit cb8477e on the
layout of run S05 (a clean checkout of commit 9831049).

.. table:: Table 7. Reference registers and clock arrivals in ps

   ===============  =============================================  =======  =======  =======  =======
   Clock            Reference register (clock pin)                 SS       SS       FF       FF step
                                                                   early    late     early
   ===============  =============================================  =======  =======  =======  =======
   clk_core         u_cordic1_f1.iteration[7].meta_q[10]$_DFF_P_   236.757  281.651  148.304  -0.057
   clk_cfg          u_csr.s_axil_rdata[5]$_SDFFE_PP0P_             256.605  294.679  156.199  +0.379
   clk_pix          u_cdc_fifo.entry[7][93]$_DFFE_PP_              89.925   107.717  56.341   -0.440
   clk_scan, shift  u_fusion1.out_data[3]$_DFF_P_                  226.150  267.472  139.242  +0.676
   ===============  =============================================  =======  =======  =======  =======

Table 8 gives the registers nearest the mean arrival at FF, from which the
steps are taken.

.. table:: Table 8. Registers nearest the mean clock arrival at FF, in ps

   ===============  =============================================  ========
   Clock            Register (clock pin)                           FF early
   ===============  =============================================  ========
   clk_core         u_out.fifo_entry[0][47]$_DFFE_PP_              148.247
   clk_cfg          u_sync_drop.stage2[15]$_DFF_P_                 156.578
   clk_pix          u_cdc_fifo.entry[3][32]$_DFFE_PP_              55.902
   clk_scan, shift  u_cordic1_f1.iteration[9].meta_q[18]$_DFF_P_   139.919
   ===============  =============================================  ========

``make views`` times each file on the hand-off netlist and SPEF, one corner
per session, and compares it with the committed constraints on the same
netlist and SPEF. It fails unless the worst setup slack at SS and the worst
hold slack at FF agree within 0.01 ps, for the block as a whole and for the
inputs and the outputs of every port group (pix\_, zs\_, m_axis\_,
s_axil\_, scan\_ and rst\_) in both modes. The limit covers the rounding of
the steps and of the printed slacks alone. Table 9 lists the worst figures
of run R11. Every group agreed within 0.001 ps, and none was kinder than
the committed constraints. The figures rest on the hand-off SPEF, whereas
the sign-off command extracts its own, so they differ from the figures of
run S05 by a few picoseconds.

.. table:: Table 9. Worst slack in ps, committed and hand-off constraints

   =====  =====  ======  =========  ========
   Mode   Check  Corner  Committed  Hand-off
   =====  =====  ======  =========  ========
   func   setup  SS      +89.8      +89.8
   func   hold   FF      +5.1       +5.1
   shift  setup  SS      +497.8     +497.8
   shift  hold   FF      +5.1       +5.1
   =====  =====  ======  =========  ========

Hold at SS, setup at FF and every check at TT are not compared, because
they do not bind. At those corners the committed constraints count from
the register nearest the mean at that corner, and the hand-off files from
the SS register with the FF step. In run R11 the port figures therefore
differed by up to 0.68 ps for hold at SS and up to 3.2 ps for setup at FF
(clk_core ports in func), in either direction. Setup at FF has more than
240 ps of slack on every port group.

The timing models ``swiftlet_dpe_ss.lib``, ``swiftlet_dpe_tt.lib`` and
``swiftlet_dpe_ff.lib`` are written one corner per session, from the
functional hand-off constraints without set_driving_cell and
set_clock_uncertainty. They carry the block's insertion delay and its
derates (5% on cells and nets, 10% on the SRAMs) and none of the block's
clock uncertainty, which the chip's own clock uncertainty covers. The models
serve functional mode only, as Section 8 explains.

10 Release 1.1
==============

Release 1.1 changes what the chip receives on m_axis and nothing else. A
pixel that is saturated for finalize leaves with range 0 and conf 0, and a
shared-row pixel follows the blend rules of the specification, Section 4.7,
with such pixels (interface, Section 4). The point-cloud stage can therefore
take range 0 as no return without reading the confidence, although range 0
with a confidence above 0 is a measured pixel.

The layout of 1.1 keeps every cell, pin, clock buffer and the outline of
1.0, and adds 34 cells in the rows' whitespace. ``make views RELEASE=1.1``
writes its views and fails unless its LEF, comment lines aside, and the
pins of its DEF equal those of 1.0, so a chip placed and routed against the
1.0 abstract takes the 1.1 block unchanged. The netlist, SPEF, GDS and
timing models must be replaced. Run S10 gave the timing, clock tree,
power and IR figures of release 1.0 to within 1.1 ps and 0.1 mW, and the
hand-off constraints of 1.1 match its committed ones in every port group
(run record r14).

11 Release 1.2, the 1.25 GHz grade
==================================

Release 1.2 runs clk_core at 1.25 GHz and clk_cfg at 625 MHz (Table 1),
with the function of release 1.1. It is a new layout of the same die, with
the pins of 1.0 copied shape by shape, so its LEF equals the 1.0 abstract
and a chip placed and routed against 1.0 takes it unchanged.
``make views RELEASE=1.2`` fails unless its LEF, comment lines aside, and
the pins of its DEF equal those of 1.0, and the sign-off configuration of
the grade checks ports, pins, pin order and outline against the 1.0 final
DEF. The netlist, SPEF, GDS, timing models and stand-alone constraints
must be replaced.

Table 10 gives what changes for the chip. The port budgets of Table 3 are
the same in ns at both grades. Latencies, DRAIN, the abort wait and TIMEOUT
count clk_core cycles, so each takes 0.9 of its 1.125 GHz time, and a
TIMEOUT set for a sensor gap in ns needs 1.25/1.125 times as many cycles.

.. table:: Table 10. The chip's side of release 1.2

   ======================================  ======================  ======================
   Item                                    Release 1.1             Release 1.2
   ======================================  ======================  ======================
   clk_core, clk_cfg                       1.125 GHz, 562.5 MHz    1.25 GHz, 625 MHz
   clk_pix, shift clock                    500 MHz, 200 MHz        500 MHz, 200 MHz
   rst_core_n, rst_pix_n low for at least  8.0 ns                  8.0 ns (10 clk_core)
   rst_cfg_n low for at least              7.11 ns                 6.4 ns
   tready rule (interface, Table 3)        12 + W/9 low in W       12 + W/5 low in W
   insertion delay, clk_core, SS           296.6 ps                308.8 ps
   clk_cfg against clk_core, SS / FF       +14.6 / +6.8 ps         +6.0 / -0.8 ps
   power, workload at TT                   138.4 mW                147.9 mW
   static IR drop, of 0.63 V               2.05%                   2.19%
   hold at FF inside the block             +3.9 ps                 +1.7 ps
   ======================================  ======================  ======================

The chip balances the block's clock pins to the 350 ps point from the
insertion delay in the grade's own timing models, which differs from that
of 1.1. The 1.1 reset lengths serve the grade too. Hold at FF inside the
grade is 2.2 ps thinner than in 1.1, so flat timing at the chip must leave
no less margin than it leaves for 1.1.

``make views RELEASE=1.2`` writes the grade's timing models one corner per
session, as for 1.0 (Section 9), with the grade's clocks, and its
stand-alone constraints with the grade's figures as plain numbers. On the
release build (run S15, commit c8503a4) every port group of both modes
matched the committed constraints within 0.01 ps, and the skew schedule
needed no offset: the least SRAM read slack was 159.7 ps at SS, and every
SRAM clock pin arrived within 16.3 ps of its read register (run record
r17).

The grade is signed off at 1.25 GHz only. Its constraints at 1.125 GHz
differ in periods, uncertainties and maximum delays alone, all of which are
looser, but no sign-off run judged the grade at 1.125 GHz.

12 Release 1.3, with spare cells
================================

Release 1.3 has the function, clocks, port budgets, pins and abstract of
release 1.1 and is a new layout of the same die. ``make views RELEASE=1.3``
fails unless its LEF, comment lines aside, and the pins of its DEF equal
those of 1.0, so a chip placed and routed against 1.0 takes it unchanged,
and the sign-off configuration checks ports, pins, pin order and outline
against the 1.0 final DEF. The netlist, SPEF, GDS, timing models and
stand-alone constraints must be replaced. Table 11 gives what changes for
the chip, from the sign-off run S21 of the final layout (sha256
d702e162ba62).

.. table:: Table 11. The chip's side of release 1.3

   ======================================  ======================  ======================
   Item                                    Release 1.1             Release 1.3
   ======================================  ======================  ======================
   hold at FF inside the block             +3.9 ps                 +14.05 ps
   setup at SS inside the block            +93.6 ps                +73.2 ps
   insertion delay, clk_core, SS           296.6 ps                316.0 ps
   clk_cfg against clk_core, SS / FF       +14.6 / +6.8 ps         -10.0 / -10.1 ps
   power, workload at TT                   138.4 mW                138.8 mW
   static IR drop, of 0.63 V               2.05%                   2.05%
   hand-off SPEF                           the router's            OpenRCX, as sign-off
   spare cells                             none                    768 in 64 groups
   ======================================  ======================  ======================

The spare list (``swiftlet_dpe.spares.txt``) names every spare cell with
its cell, its placement point in um, its orientation and its group. A
later change of the function uses them as the specification, Section 15.4,
allows: it may change signal wiring and vias on M1 to M7 and V1 to V6,
never a cell's own shapes, a supply shape or a layer below M1. Ports, pins
and outline stay. A chip that takes such a change replaces the netlist,
SPEF and timing models again, and keeps the GDS's base layers.

The SPEF of release 1.3 is OpenRCX's extraction of the final DEF with the
kit's rules and cut resistances, the extraction that sign-off times, so
the chip times the block on the parasitics it was signed off with. The
SPEFs of releases 1.0 to 1.2 are the router's own extraction, which holds
9.3% more capacitance than sign-off's on the 1.0 layout (65.96 against
60.35 pF), 9.06% more on the grade and 9.31% more on the first 1.3 build,
and one file serves SS, TT and FF in both cases, so the difference is the
same at every corner. On the 1.0 layout its timing, one corner per
session, differs from sign-off's as Table 12 gives (run R21).

.. table:: Table 12. Release 1.0 timed with the router's SPEF and with sign-off's, functional mode, in ps

   ======  ==================  ===================  ==================  ===================
   Corner  Setup, router SPEF  Setup, sign-off's    Hold, router SPEF   Hold, sign-off's
   ======  ==================  ===================  ==================  ===================
   SS      +89.8               +93.6                +6.1                +6.3
   TT      +209.5              +211.1               +5.9                +6.3
   FF      +251.7              +252.6               +5.1                +3.9
   ======  ==================  ===================  ==================  ===================

The router's SPEF makes the older releases' hold look up to 7.3 ps better
at an endpoint than sign-off reads it (8.7 ps in the grade, run R22),
mostly at SRAM write-data and address pins, so a chip that times 1.0, 1.1
or 1.2 from its hand-off SPEF must keep that much margin of its own, or
extract the block itself with OpenRCX. Sign-off's OpenRCX also grounds a
coupling capacitance under 0.1 fF on one of its two nets only, which
loses 2.5% of the total. That moves the block's setup by 0.4 ps and its
hold by under 0.01 ps on 1.0, and the hand-off SPEF of 1.3 keeps it, so
that the chip sees what sign-off saw.

``make views RELEASE=1.3`` on that layout matched the committed
constraints in every port group of both modes within 0.01 ps, and the
skew schedule needed no offset: the least SRAM read slack is 237.4 ps at
SS, and the least write-data and address hold at FF 14.2 and 15.9 ps. The
chip balances the block's clock pins to the 350 ps point from the
insertion delay in release 1.3's own timing models.

13 Release 1.4, a metal-only change
===================================

Release 1.4 is release 1.3 with two changes of function, made in the
metal and via layers of the 1.3 layout with its spare cells
(specification, Section 16). A saturated pixel leaves with amplitude 255
as well as with range 0 and confidence 0, and ID reads 0x44504532
(interface, Sections 4 and 6). Every cell, tap, fill cell and supply
shape of 1.3 stays where it is, so a chip that has taped out release 1.3
takes release 1.4 with new masks for M1 to M7 and V1 to V6 and keeps
every base-layer mask. The pins, the abstract, the outline, the supply,
the clocks and the port budgets are those of release 1.3.
``make views RELEASE=1.4`` fails unless the PIN blocks of its LEF, taken
as a set, and the pins of its DEF equal those of 1.0, so the LEF of release
1.0 serves release 1.4 as well. The netlist, SPEF, GDS and timing models must be
replaced. Table 13 gives what changes for the chip, from the sign-off
runs S27 and S28 of the final layout (sha256 e13d9824ff91).

.. table:: Table 13. The chip's side of release 1.4

   ========================================  ======================  ======================
   Item                                      Release 1.3             Release 1.4
   ========================================  ======================  ======================
   saturated pixel on m_axis                 range 0, amplitude      range 0, amplitude
                                             computed, confidence 0  255, confidence 0
   ID                                        0x44504531              0x44504532
   new masks against release 1.3             -                       M1 to M7, V1 to V6
   hold at FF inside the block               +14.05 ps               +14.05 ps
   setup at SS inside the block              +73.2 ps                +73.2 ps
   insertion delay, clk_core, SS             316.0 ps                316.0 ps
   power, workload at TT                     138.8 mW                138.8 mW
   static IR drop, of 0.63 V                 2.05%                   2.05%
   free spare cells                          768 in 64 groups        761 in 64 groups
   ========================================  ======================  ======================

Releases 1.0 to 1.3, the 1.25 GHz grade included, all read ID
0x44504531, and release 1.4 reads 0x44504532 (interface, Table 5).
Software can therefore tell release 1.4 from the others, but it cannot
tell release 1.0 from 1.1, 1.2 or 1.3 by register, although release 1.0
gives a saturated pixel its computed range and the later ones give it
range 0. A chip whose software must know which of these it drives keeps
the block's release in its own identification.

The scan chains, their order and their length are those of release 1.3,
and no D, SI or SE pin changed, so shift patterns carry over. Capture
responses do not: the eight out_amp registers of each confidence unit
capture 0xFF where stage1_sat is 1 (at AMP_SHIFT 7 and above this differs
from 1.3), and with read_word at 0 a read loads 0 into s_axil_rdata[0] and
1 into s_axil_rdata[1]. Capture patterns must therefore be generated from
the 1.4 netlist, and the new gates and nets need coverage of their own.

Release 1.4 uses seven of the 768 spare cells of release 1.3. Table 14
lists them with their placement points from the spare list of release
1.3 (final DEF sha256 d702e162ba62). The group content is given in the
specification, Table 26, and the change that uses the cells in its
Section 16.3.

.. table:: Table 14. Spare cells used by release 1.4

   ==================  ====================  ==================  =====  ============================================
   Instance            Cell                  Placement (um)      Group  Use
   ==================  ====================  ==================  =====  ============================================
   spare_g31_inv_0     INVx1_ASAP7_75t_L     152.226, 79.920     31     u_confidence0, overflow term inverted
   spare_g31_nand2_0   NAND2x1_ASAP7_75t_L   155.304, 79.920     31     u_confidence0, overflow term OR stage1_sat
                                                                        to the eight out_amp gates
   spare_g17_inv_0     INVx1_ASAP7_75t_L     92.232, 68.040      17     u_confidence1, overflow term inverted
   spare_g17_nand2_0   NAND2x1_ASAP7_75t_L   95.310, 68.040      17     u_confidence1, overflow term OR stage1_sat
                                                                        to the eight out_amp gates
   spare_g08_nor2_0    NOR2x1_ASAP7_75t_L    56.916, 92.070      08     u_csr, read value of bit 1 NOR the ID select
   spare_g08_inv_0     INVx1_ASAP7_75t_L     56.268, 92.070      08     u_csr, bit 1 read value OR the ID select, to
                                                                        the AO32 of s_axil_rdata[1]
   spare_g08_tielo     TIELOx1_ASAP7_75t_L   56.106, 92.070      08     u_csr, low level on input E of bit 0's OR5,
                                                                        in place of the ID select
   ==================  ====================  ==================  =====  ============================================

761 spare cells remain free for a later change. The 61 groups that
release 1.4 does not use keep all twelve cells, and Table 15 gives what
remains in the other three. A later change starts from the final
database of release 1.4 under the rules of Section 12. spare_g08_tielo
now also holds input E of bit 0's OR5 low through spare_g08_low, so that
cell must stay the driver of that net and the net must keep that pin.
The spare inputs on spare_g08_low may still leave it.

.. table:: Table 15. Free spare cells of the groups that release 1.4 uses

   ======  =======  ==================================================================
   Group   Free     Cells
   ======  =======  ==================================================================
   08      9        inv_1, buf, nor2_1, aoi21, flop, nand2_0, nand2_1, oai21, tiehi
   17      10       tielo, inv_1, buf, nor2_0, nor2_1, aoi21, flop, nand2_1, oai21,
                    tiehi
   31      10       tielo, inv_1, buf, nor2_0, nor2_1, aoi21, flop, nand2_1, oai21,
                    tiehi
   others  12       all twelve, in each of the other 61 groups
   ======  =======  ==================================================================

The hand-off views of release 1.4 are those of release 1.3 (Table 6),
written by ``make views RELEASE=1.4`` from the final layout of 1.4. The
SPEF is OpenRCX's extraction, as in release 1.3, and the spare list marks
the seven cells of Table 14 as used. On the release build,
``make views RELEASE=1.4`` on a copy of the S27 build, whose final DEF is
the same file as the release build's (e13d9824ff91), wrote every view and
passed its read-back. Its LEF lists the supply pins first, because the
final database of 1.4 is read from DEF, so the abstract is compared with
1.0's as a set of PIN blocks; the pins of its DEF equal 1.0's line for
line.

14 Release 1.5
==============

Release 1.5 has the function, ID, clocks, port budgets, pins and abstract
of release 1.4 and is a new layout of the same die, built from synthesis
with its scan chains ordered again after the clock tree and with SLVT cells
swapped to LVT where timing allows (specification, Section 17). Every mask
changes, the base layers included. ``make views RELEASE=1.5`` fails unless
the PIN blocks of its LEF, taken as a set, and the pins of its DEF equal
those of 1.0, and the sign-off configuration checks ports, pins, pin order
and outline against the 1.0 final DEF, so a chip placed and routed against
1.0 takes it unchanged. The netlist, SPEF, GDS, timing models and
stand-alone constraints must be replaced. Table 16 gives what changes for
the chip. Its timing, power and IR figures come from the sign-off run
S33 of the final layout (run R32, DEF sha256 c5807d376968),
and its clock figures from ``make check-clock-tree`` on that layout with
extracted parasitics.

.. table:: Table 16. The chip's side of release 1.5

   ========================================  ======================  ======================
   Item                                      Release 1.4             Release 1.5
   ========================================  ======================  ======================
   masks that change against release 1.4     -                       all
   ID                                        0x44504532              0x44504532
   hold at FF inside the block               +14.05 ps               +10.54 ps
   setup at SS inside the block              +73.2 ps                +65.0 ps
   insertion delay, clk_core, SS             316.0 ps                303.6 ps
   clk_cfg against clk_core, SS / FF         -10.0 / -10.1 ps        +2.8 / -4.1 ps
   power, workload at TT                     138.8 mW                138.2 mW
   static IR drop, of 0.63 V                 2.05%                   2.05%
   hand-off SPEF                             OpenRCX, as sign-off    OpenRCX, as sign-off
   free spare cells                          761 in 64 groups        768 in 64 groups
   ========================================  ======================  ======================

What is seen at the ports and registers is that of release 1.4, so ID
reads 0x44504532 in both, and software cannot tell release 1.4 from 1.5.
A chip whose software or records must know which layout it carries keeps
the block's release in its own identification. Every earlier release
keeps its ID (interface, Table 5).

The scan ports, the domain that each port serves and the number of chains
in each domain are those of Section 4, and each chain holds at most 1,000
flops. The order of the flops and the length of each chain are new,
because the chains are ordered by clock leaf after the clock tree, and
each stitch from QN to the next SI inverts, so the polarity of a bit along
a chain changes with the order. Shift and capture patterns and the chain
description must therefore be generated from the 1.5 netlist of the
hand-off, which is the final netlist on which ``make signoff`` checks the
chains and simulates the shift. Patterns of release 1.4 do not fit
release 1.5. ``make views RELEASE=1.5`` adds the view
swiftlet_dpe.chains.txt, which lists every chain from scan_in to scan_out
as that netlist holds it, and writes it only once every chain check
passes. Table 17 gives the chains of the final netlist of run R32, as
``make check-chains RELEASE=1.5`` counts them. A load takes 923 shift
cycles, 4.6 us at 200 MHz, as before. The tester's rules of Section 4 are
unchanged.

.. table:: Table 17. Scan chains of release 1.5

   ========  ======  ==============  ===============  ===============  ===============
   Domain    Chains  Input           Output           Flops per chain  Flops
   ========  ======  ==============  ===============  ===============  ===============
   clk_core  13      scan_in[12:0]   scan_out[12:0]   922 to 923       11,988
   clk_pix   2       scan_in[14:13]  scan_out[14:13]  532 to 533       1,065
   clk_cfg   1       scan_in[15]     scan_out[15]     323              323
   ========  ======  ==============  ===============  ===============  ===============

The spare list of release 1.5 names 768 spare cells in 64 groups, all
free. A later metal-only change starts from the final database of release
1.5 under the rules of the specification, Section 15.4. The hand-off views
are those of Table 6, written by ``make views RELEASE=1.5`` from the final
layout of 1.5, and the SPEF is OpenRCX's extraction, as for releases 1.3
and 1.4. ``make views RELEASE=1.5`` on the build of commit a278d97 (final
DEF c5807d376968, the one that S33 signed off and the release run rebuilt)
wrote every view and passed every read-back: the LEF's 2,771 lines and the
DEF's 1,380 pin lines equal those of 1.0, the hold of every port group
under the stand-alone constraints is within 0.01 ps of that under the
committed ones (setup, which is reported and not judged, within 4.33 ps),
and the GDS box equals the die. The skew schedule needs no offset and gives the
least SRAM read slack at SS as 180.9 ps (u_accum_lane1.u_even0) and the
least write-data and address hold at FF as 10.8 ps (u_fusion0.u_sram) and
11.9 ps (u_background1.u_sram). The chip balances the block's clock pins to
the 350 ps point from the insertion delay in release 1.5's own timing
models.

A new chip at 1.125 GHz takes release 1.5. A chip that has taped out the
base layers of release 1.3 takes release 1.4, which it can have with new
masks for M1 to M7 and V1 to V6 alone, while release 1.5 would need every
mask. A chip at 1.25 GHz takes release 1.2.
