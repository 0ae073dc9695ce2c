.. ============================================================
.. README.rst    Worst-path excerpts of release 1.2
.. ============================================================

=======================================
Worst-path excerpts of run S15
=======================================

These reports are generated files. ``make paths RELEASE=1.2``
(scripts/worst_paths.tcl) wrote them during ``make signoff`` in run S15,
on commit c8503a4, from the timing reports of that sign-off run, and timed
the SRAM read cycles at SS on the final layout of the 1.25 GHz grade.
Times are in ps in the summaries and in ns in the sign-off paths. The
grade's worst paths by class, before and after its own synthesis, are in
runs/grade_1250.

.. table:: Table 1. Reports

   ===================  ===========================================================
   File                 Contents
   ===================  ===========================================================
   setup_func_ss.rpt    five worst setup paths, func mode, SS, at 1.25 GHz
   hold_func_ff.rpt     five worst hold paths, func mode, FF
   hold_shift_ff.rpt    five worst hold paths, shift mode, FF
   read_cycle_ss.rpt    read cycle of each SRAM at SS, as in run S05
   ===================  ===========================================================
