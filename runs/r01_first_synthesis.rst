.. ============================================================
.. r01_first_synthesis.rst    First synthesis and cell count
.. ============================================================

==================================
R01 and R02: first synthesis
==================================

The full RTL (commit aad8c3c) was synthesized with the SS libraries of the
LVT and SLVT cells, every register kept under its RTL name, and flops without
a scan twin barred. The first run at the planned CORDIC_ITERATIONS = 16 gave
48,335 cells. The script then took the clock tree as zero depth in its
estimate, because the port budgets count from the mean clock arrival, and
the count settled at 48,837 cells (48,813 standard cells and 24 SRAMs) with
13,304 registers and 23,937 um2.

The parameter was swept over its accepted range to find the count nearest
50,000. Builds vary by 500 to 700 cells with small changes.

.. table:: Table 1. Cells against CORDIC_ITERATIONS

   ==========  ======  ======  ======  ======  ======  ======  ======
   Iterations  12      13      14      15      16      17      18
   ==========  ======  ======  ======  ======  ======  ======  ======
   Cells       45,243  46,044  47,520  47,979  48,837  49,477  50,222
   ==========  ======  ======  ======  ======  ======  ======  ======

The largest units at 16 iterations are the four CORDIC pipelines (4,616,
3,658, 4,606 and 3,650 cells), the two fusion units (4,398 and 4,393) and the
output (4,335). The SLVT share is 7.65% of cells against the limit of 25%.

The estimate met the clock with 10 ps to spare. Before buffering, the worst
paths were the fusion blend (quotient to product and add, -29 ps), a CORDIC
iteration (the sign of y with a fanout of about 60 into the 19-bit
add-subtract, -28 ps) and the unwrap products (about +10 ps). Nothing in the
RTL misses the period.

The sweep also showed that, with the angle carried in 16 bits, the ATAN table
rounds to zero from iteration 15 on, so iterations past 14 would add cells
that change no phase. Run R05 records the change that answers this.

The equivalence proof of the synthesized netlist against the RTL passed in
14 to 16 s.
