.. ============================================================
.. README.rst    Worst-path excerpts of release 1.3
.. ============================================================

=======================================
Worst-path excerpts of run S22
=======================================

These reports are generated files. ``make paths RELEASE=1.3``
(scripts/worst_paths.tcl) wrote them during ``make signoff`` in run S22,
on commit 97e7d67, from the timing reports of that sign-off run, and timed
the SRAM read cycles at SS on the final layout of release 1.3. Times are
in ps in the summaries and in ns in the sign-off paths. The worst hold
paths by class, before and after the 14 ps margin, are in run record R22.

.. table:: Table 1. Reports

   ===================  ===========================================================
   File                 Contents
   ===================  ===========================================================
   setup_func_ss.rpt    five worst setup paths, func mode, SS
   hold_func_ff.rpt     five worst hold paths, func mode, FF
   hold_shift_ff.rpt    five worst hold paths, shift mode, FF
   read_cycle_ss.rpt    read cycle of each SRAM at SS
   ===================  ===========================================================
