.. ============================================================
.. README.rst    Worst-path excerpts of the release run
.. ============================================================

=======================================
Worst-path excerpts of run S05
=======================================

These reports are generated files. ``make paths`` (scripts/worst_paths.tcl)
wrote them during ``make signoff`` in run S05, on commit 4e4827d, from the
timing reports of that sign-off run. The SRAM read cycles were timed by the
same script at SS on the final layout with its extracted parasitics, because
the sign-off reports do not list them. Times are in ps in the summaries and
in ns in the sign-off paths.

.. table:: Table 1. Reports

   ==================  ===========================================================
   File                Contents
   ==================  ===========================================================
   setup_func_ss.rpt   five worst setup paths, func mode, SS
   hold_func_ff.rpt    five worst hold paths, func mode, FF
   hold_shift_ff.rpt   five worst hold paths, shift mode, FF
   read_cycle_ss.rpt   read cycle of each SRAM at SS, with the clock arrival at
                       the SRAM and at the read register, and the worst path of
                       each lane in full
   ==================  ===========================================================
