.. ============================================================
.. r08_eco_tready_buffer.rst    ECO 01, tready hold buffer removed
.. ============================================================

================================================
R09: ECO 01, hold buffer off the tready trunk
================================================

R09 is the first run of the ECO stage, at commit 3531af6. It started from
the routed database of the layout that S02 signed off (the route stage of
commit 9c165f1, whose sign-off figures equal those of runs/signoff.csv)
and applied one change, ``eco/01_tready_hold_buffer.tcl``.

Cause
=====

In S02 the two worst setup paths at SS in functional mode ran from the
m_axis_tready port to the output stage's tuser and tlast registers, at
+77.6 and +79.7 ps. The next path, inside CORDIC 0, had +85.3 ps. The flow's
timer on the routed database showed a hold buffer on the shared part of
both paths, between an OR gate of the output stage and the inverters that
fan the signal out to 24 loads::

     4    4.9   18.5   37.1  808.4 v u_out._6118_/Y (OR2x6_ASAP7_75t_L)
                18.6    0.6  808.9 v hold11355/A (BUFx4_ASAP7_75t_L)
     2    3.1   17.5   36.1  845.0 v hold11355/Y (BUFx4_ASAP7_75t_L)
                17.6    0.2  845.2 v rebuffer4126/A (INVx2_ASAP7_75t_SL)
   ...
                              76.1   slack (MET)

Every hold path through hold11355 had at least 37.2 ps of slack at FF in
functional mode and 29.9 ps in shift mode, against the 16.7 ps that the
buffer adds there, so the routed layout no longer needs it.

Fix
===

The change file removes hold11355 once it has found the buffer among the
first four cells from the m_axis_tready port, so that a layout routed again,
where the name may mean another buffer, stops the stage instead. Given the
name of an unrelated hold buffer (hold9000) and of a missing one, the stage
stopped at the change file both times. The stage locked every other cell, so
legalization moved nothing, and it routed the one net that took the
buffer's loads again. The router's checker and the wiring check found no
fault, and the placement check was clean::

   eco: applying 01_tready_hold_buffer.tcl
   eco: 0 cells changed, 1 removed, 1 nets to route
   eco: placement check passed
   eco: router violations 0, wiring faults 0

On the unchanged layout the flow's timer reads setup at SS 1.5 ps below
sign-off and hold at FF 1.3 ps above it. The stage's own timing, one corner
to a session on the extracted ECO database, compares with the same sessions
on the routed database (the stage with an empty change list) as follows.

.. table:: Table 1. Flow timer before and after ECO 01 (ps)

   ================================  ==========  ==========
   Figure                            Routed      R09
   ================================  ==========  ==========
   Setup, func, SS                   +76.1       +81.1
   Setup, func, FF                   +231.7      +240.8
   Setup, shift, SS                  +1971.2     +1971.2
   Hold, func, FF                    +5.1        +5.1
   Hold, shift, FF                   +5.1        +5.1
   Hold, func and shift, SS          +7.0        +7.0
   tready to tuser, setup, SS        +76.1       +97.7
   tready to tlast, setup, SS        +77.8       +104.1
   tready, worst hold, func, FF      +33.3       +22.7
   tready, worst hold, shift, FF     +25.9       +15.3
   ================================  ==========  ==========

The sign-off command then ran the slack, placement and routing checks on
the final layout of R09 (``signoff run signoff/swiftlet_dpe.toml --only
slack,placement,routing``). All 55 items passed.

.. table:: Table 2. Sign-off figures, S02 against R09

   ===============================  ===========  ===========
   Figure                           S02          R09
   ===============================  ===========  ===========
   Setup, func, SS (ps)             +77.6        +85.3
   Setup, func, TT (ps)             +180.7       +199.8
   Setup, func, FF (ps)             +233.1       +245.5
   Setup, shift, SS (ps)            +1979.8      +1979.8
   Hold, both modes, FF (ps)        +3.8         +3.8
   Hold, both modes, SS (ps)        +8.1         +8.1
   Router violations                0            0
   Placement check                  clean        clean
   Hold buffers (cells)             5,015        5,014
   Cell area (um2)                  9,482.9      9,482.8
   ===============================  ===========  ===========

The worst setup path at SS is now the CORDIC path at +85.3 ps, which the
change did not touch. The hold-buffer counts are those of the project's
hold-buffer check on the final DEF before the change and on that of R09,
and the share stayed at 4.70%.

Equivalence and frozen layout
=============================

``make equiv-eco`` proved the ECO netlist equal to the RTL (exit 0, 15 s,
24 SRAMs compared at their pins, 3,156 tap cells dropped). A sign-off run of
the frozen check alone, from a configuration outside the repository that
adds the following table to signoff/swiftlet_dpe.toml, passed all eight
items, with 1 cell removed, none added, resized or moved, and 2 nets
rerouted::

   [frozen]
   start  = "build/swiftlet_dpe/route/swiftlet_dpe.def"
   keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
   except = ["hold11355"]
   reason = "ECO 01 removes the hold buffer hold11355 from the m_axis_tready trunk"

Runtime
=======

On 4 threads the stage took 26 s and its four timing sessions 10 s. With
an empty change list it copies the routed views in 1 s and the timing takes
14 s. The final stage took 18 s and the GDS merge 37 s, as before.

``make final`` in a clean clone of commit 18953d3, on 4 threads, went from
the RTL to the GDS in 4 min 28 s, of which the stage took 21 s and its
timing 9 s. Its routed, ECO and final DEF files were byte for byte those of
R09, so the change applies to the layout that the flow rebuilds.

Not done
========

The hold margin at FF, +3.8 ps in sign-off, is unchanged. It is not set by a
few paths: in the flow's timer 156 hold endpoints at FF in functional mode
lie within 1 ps of the worst and 1,878 below +10 ps, 1,370 of them scan-in
pins. That floor is the 5 ps hold margin of the route stage's repair, so a
few delay cells cannot raise it, and an ECO that did would add several
hundred buffers. The rest of the sign-off command (DRC, LVS, gate
simulation, power, IR drop and the other timing checks) was not run on
R09. The detailed-route stop on a pin without access, which the tool notes
warn of for ECOs, did not occur. The change is bound to the instance name
hold11355 in this routed database, so a layout that is routed again needs
the change checked against its own reports.

R10: the change on the rebuilt layout
=====================================

The shift constraints then came to time scan_en as a test input (run record
r06), and the tree and route stages rebuilt the layout with them. The
rebuilt layout has no hold11355: the change file stopped the stage, as its
guard intends, with "hold11355 is not within four cells of m_axis_tready".
The worst setup paths at SS in func still ran from m_axis_tready to tuser
(+71.7 ps) and tlast (+76.7 ps), now through two hold buffers in series,
hold11588 and hold11589, which add 52 ps at SS and 25 ps at FF. Every hold
path through them had at least 43.2 ps of slack at FF in func and 35.0 ps in
shift, so the change file, now ``eco/01_tready_hold_buffers.tcl``, removes
both, after checking that each is within five cells of the port. The
[frozen] table of the sign-off configuration lists the two names.

Table 3 gives the flow's timer on the routed database and after the stage,
one mode and corner per session, from the stage's own timing report. The
stage removed 2 cells, moved none, routed one net again and left no router
marker.

.. table:: Table 3. R10, routed database against the ECO (ps)

   =====================  ========  ========
   Figure                 Routed    ECO
   =====================  ========  ========
   Setup, func, SS        +71.7     +89.7
   Setup, func, FF        +222.6    +248.4
   Setup, shift, SS       +456.6    +456.6
   Hold, both modes, FF   +5.1      +5.1
   Hold, both modes, SS   +5.9      +5.9
   =====================  ========  ========

The sign-off figures of this layout are those of the release run.
