.. ============================================================
.. README.rst    Worst-path excerpts of release 1.4
.. ============================================================

=======================================
Worst-path excerpts of run S28
=======================================

These reports are generated files. ``make paths RELEASE=1.4``
(scripts/worst_paths.tcl) wrote them during ``make signoff`` in run S28,
on commit 9d19bde, from the timing reports of that sign-off run, and timed
the SRAM read cycles at SS on the final layout of release 1.4. Times are
in ps in the summaries and in ns in the sign-off paths. The worst paths
are those of release 1.3 (runs/paths_1_3). Only the load of two clock
buffers near the register slave differs, by up to 0.008 fF, which moves
some clk_cfg arrivals by 0.1 ps. The paths that the change touches are in
run record R25.

.. table:: Table 1. Reports

   ===================  ===========================================================
   File                 Contents
   ===================  ===========================================================
   setup_func_ss.rpt    five worst setup paths, func mode, SS
   hold_func_ff.rpt     five worst hold paths, func mode, FF
   hold_shift_ff.rpt    five worst hold paths, shift mode, FF
   read_cycle_ss.rpt    read cycle of each SRAM at SS
   ===================  ===========================================================
