.. ============================================================
.. README.rst    Worst-path excerpts of release 1.1
.. ============================================================

=======================================
Worst-path excerpts of run S10
=======================================

These reports are generated files. ``make paths RELEASE=1.1``
(scripts/worst_paths.tcl) wrote the first four during ``make signoff`` in
run S10, on commit 5fbf471, from the timing reports of that sign-off run,
and timed the SRAM read cycles at SS on the final layout of 1.1.
``make change-paths RELEASE=1.1`` (scripts/change_paths.tcl) wrote the last
two on the same build, one corner to a session with the extracted
parasitics of the final stage. Times are in ps in the summaries and in ns
in the sign-off paths.

.. table:: Table 1. Reports

   ===================  ===========================================================
   File                 Contents
   ===================  ===========================================================
   setup_func_ss.rpt    five worst setup paths, func mode, SS
   hold_func_ff.rpt     five worst hold paths, func mode, FF
   hold_shift_ff.rpt    five worst hold paths, shift mode, FF
   read_cycle_ss.rpt    read cycle of each SRAM at SS, as in run S05
   change_func_ss.rpt   three worst setup and hold paths through the 34 cells of
                        the change, func mode, SS
   change_func_ff.rpt   the same at FF
   ===================  ===========================================================
