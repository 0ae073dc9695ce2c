.. ============================================================
.. r03_cordic_precision.rst    CORDIC precision and final size
.. ============================================================

====================================
R05 and R06: CORDIC precision, size
====================================

The first synthesis sweep (R01, R02) pointed at 18 iterations for the count
nearest 50,000. An emulation of the CORDIC numerics showed that this would
add cells that do nothing: with a 16-bit angle the table entries are 0 from
iteration 15 on, and with integer x and y the shifted terms of the late
iterations truncate to zero. The phase at 15 to 18 iterations was the same,
and 12 iterations were better than 16 below a magnitude of 4096.

x and y now carry four fraction bits and z four guard bits, with z started at
half an output step so that the top 16 bits come out rounded. An exhaustive
sweep of all input pairs gave the worst phase error in LSB of the 16-bit
angle, before and after.

.. table:: Table 1. Worst phase error above a magnitude of 16384 (LSB)

   ==========  ===========  ==========
   Iterations  Integer x,y  Guard bits
   ==========  ===========  ==========
   12          8.09         5.79
   14          not run      1.99
   16          4.80         1.09
   18          4.80         0.91
   ==========  ===========  ==========

R05 synthesized the new RTL at 13 to 18 iterations (commit 865d8c0, three
threads a run, SS libraries).

.. table:: Table 2. Cells against iterations, with guard bits

   ==========  ======  ======  ======  ======  ======  ======
   Iterations  13      14      15      16      17      18
   ==========  ======  ======  ======  ======  ======  ======
   Cells       49,067  50,356  51,465  52,438  53,786  54,731
   ==========  ======  ======  ======  ======  ======  ======

Fourteen iterations give the count nearest 50,000, 356 over, and became the
RTL default. The SLVT share is 8.23% of cells.

R06 (commit 1bddb1e) placed the 14-iteration netlist with scan_out gated.
Setup at SS before repair was -302.8 ps, on the accumulator lanes' five-way
SRAM read mux::

   u_accum_lane0.held_sram[0]/QN  ->  13 rebuffer inverters  ->  AO32x1
   ->  AO221x2  ->  OR4x1  ->  u_accum_lane0.read_word[32]/D   1126 ps

The SRAM select register fans out to every bit of the five-way mux, and
timing-driven placement had strung it through chains of small inverters.
Repair rebuilt them, and the worst slack after repair is +59.6 ps with no
failing endpoint. Hold at FF with ideal clocks is -14.8 ps at the background
SRAM's write data. The equivalence proof of the placed netlist passed in
18 s, the scan flush passed on all 16 chains and the four-state reset check
found all 26 control outputs known after every reset.

The select fanout remains the lanes' weak point once the clock tree and real
wires are in; a registered one-hot select per bank would cut it.
