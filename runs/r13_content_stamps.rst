.. ============================================================
.. r13_content_stamps.rst    R13, stages rebuilt on content
.. ============================================================

==========================================
R13: stages rebuilt on content, not dates
==========================================

1 Cause
=======

During S06 a test of the views ran synthesis again into the release build.
The release checkout was newer than the build folder, and synthesis, unlike
the layout stages, still compared file dates. The view and test targets
also named the final files as prerequisites, so make could reach every
stage through them.

2 Fix
=====

Synthesis now has a content stamp like every layout stage: a list of the
sha256 sums of its inputs, rewritten only when a sum changes, so a stage
reruns when the content of an input changes and never for a date. The
checks, tables, pictures, views and bad-input tests no longer name built
files as prerequisites. Each checks instead that the files it reads exist
and that every stamp of the build folder still matches its inputs
(``sha256sum --check``), and stops otherwise with the name of the stale
stage. Only ``make final``, ``make place``, ``make ci-flow``, ``make synth``
and the other stage targets build.

3 Run
=====

R13 ran on a fresh clone of commit 7ed1d00, whose build folder was a copy
of a complete 1.0 build of the same commit. Every committed file was then
touched (``git ls-files | xargs touch``), so that every source was newer
than every built file, and ``make final THREADS=4`` ran.

::

   $ make final THREADS=4
   real    0m1.466s
   (no stage ran; runtimes.txt unchanged)

One constraint was then changed: the hold uncertainty of clk_scan in the
shift constraints, from 8 to 10 ps. The shift constraints are read first by
the clock-tree stage. A check on the stale build stopped at once:

::

   $ make check-hold-buffers
   build/swiftlet_dpe/stamps/cts.sha256: the stage's inputs changed since it ran: run make final

``make final`` then reran the clock tree and every stage after it, and
neither synthesis nor the floorplan, power grid or placement:

::

   cts: running, log in build/swiftlet_dpe/cts/cts.log
   cts 169 s exit 0
   route: running, log in build/swiftlet_dpe/route/route.log
   route 96 s exit 0
   eco: running, log in build/swiftlet_dpe/eco/eco.log
   eco 19 s exit 1
   Error: eco.tcl, 124 hold11588 is not within five cells of m_axis_tready

The ECO stage stopped, as its change file requires, because the rerouted
layout gave the name hold11588 to another buffer. The constraint was then
restored and ``make final`` run again, which rebuilt the same stages from
the clock tree on (Section 4).

4 Result
========

With the constraint restored, the clock tree, routing and ECO stages ran
again and gave the databases of the first build, byte for byte. The final
stage's inputs therefore had their old content, and neither the final
stage nor the GDS merge ran. The final DEF (sha256 17373495c99d), the GDS
(8bb2070bd280), the routed DEF and the clock-tree database equal those of
the build that was copied.

::

   cts 158 s exit 0
   route 70 s exit 0
   eco 31 s exit 0
   func   ss  setup    +89.7 ps  tns     0.0 ps  hold     +5.9 ps  tns     0.0 ps
   real    4m30.481s

The following table summarizes the three calls.

==========================  ====================================  ===========
Change                      Stages run                            Wall time
==========================  ====================================  ===========
every source touched        none                                  1.5 s
shift hold uncertainty      cts, route, eco (stopped)             4 min 46 s
constraint restored         cts, route, eco                       4 min 30 s
==========================  ====================================  ===========

Not run: a change of the functional constraints, which synthesis reads
first and which would rerun every stage.
