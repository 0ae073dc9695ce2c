.. ============================================================
.. r02_first_placement.rst    First placements at SS
.. ============================================================

==================================
R03 and R04: first placement
==================================

R03 placed the scan-swapped netlist on the planned floorplan: a core of
300.24 by 150.12 um (2:1), 53.74% starting utilization from 7,366 um2 of
cells and 16,854 um2 of SRAM, and the 24 macros in their rows. After setup
repair the worst slack at SS was -1904 ps with a total of -20,750 ps. Every
one of the failing endpoints was the SI pin of a chain's first flop::

   endpoint   u_*/SI (first flop of each chain)
   start      scan_in[*], input delay 2000 ps on clk_core

The functional constraints gave scan_in the 2 ns test budget of shift mode on
clk_core, on the reading that an SI pin has no check while scan_en is low. The
timer keeps the SI setup check with SE held at 0, so a 2 ns input delay
against a 888.9 ps clock cannot be met. Every functional endpoint met.

The fix times each scan port in functional mode against its own chain's clock
(ports 12 to 0 on clk_core, 14 and 13 on clk_pix, 15 on clk_cfg) with the
stream interface's budget of 440 ps, which needs no exception. The chain order
in the stitch was turned round at the same time to match the specification's
port assignment.

R04 (commit 25b0fce) reached detailed placement with the worst setup slack at
SS of +64.2 ps and no failing endpoint. Before repair it was -32.5 ps,
led by the unwrap product (u_unwrap0.fraction_high) and the five-way SRAM
read mux of the accumulator lanes, whose select the placer had buffered as
chains of small buffers. Hold at FF with ideal clocks is -13.9 ps at the
background SRAM's write data, which the clock-tree stage repairs.

.. table:: Table 1. Placement before and after

   =====================  ========  ========
   Figure                 R03       R04
   =====================  ========  ========
   WNS at SS (ps)         -1904     +64.2
   TNS at SS (ps)         -20,750   0
   Hold at FF (ps)        -14.5     -14.5
   Utilization after      57%       57%
   Trial route overflow   0         0
   =====================  ========  ========

The trial global route used 14% of the resources, with M6 the busiest at 31%.
The hottest spot, 91%, is the pin channel between lane 1's second even and
odd SRAMs. The floorplan check passes every item except the chain lengths:
the 13 clk_core chains hold 915 to 920 flops against 800, because the design
has 13,299 flops where the plan's 16 chains hold 12,800. That item stands
open in signoff/pending. The early sign-off on the placed DEF passed lock,
placement taps, constrained, exceptions and sdc.
