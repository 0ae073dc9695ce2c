.. ============================================================
.. README.rst    Layout changes after routing
.. ============================================================

=========================
Swiftlet-DPE layout ECOs
=========================

1 Stage
=======

The ECO stage sits between routing and the final views. It reads the routed
database, applies the change files of this folder in the order of their
names, and writes the database from which the final stage adds fill and
writes the DEF, netlist, parasitics and GDS. With no change file the routed
database, DEF, netlist and parasitics are copied unchanged. ``make eco``
runs the stage, and ``make final`` and ``make signoff`` run it on the way.

A change file is a short Tcl script of OpenROAD commands, named
``NN_subject.tcl`` with a two-digit order. It edits the netlist and nothing
else. The stage then works out what the edits touched and does the rest:

1. Snapshots of every cell (master, place, orientation) and every signal
   net (its pins) are taken before the edits and after them.
2. Every placed cell that the edits did not add or resize is locked, so
   legalization moves only new and resized cells. Each cell gets its own
   placement status back afterwards, and the stage fails if any other cell
   moved.
3. Each net whose pins changed, or that reaches a new, resized or moved
   cell, loses its detailed wires and is routed again, first globally and
   then in detail, inside one incremental global-route session.
4. The placement check, the router's checker on the whole layout and the
   wiring check must all be clean. Otherwise the stage fails and leaves its
   database as ``swiftlet_dpe.failed.odb``, which the final stage never
   reads.
5. The database, DEF and netlist are written, the wires are extracted, and
   each mode is timed at SS and FF, one corner to a session with only that
   corner's libraries.

The stage's files go to ``build/swiftlet_dpe/eco``, as the following table
lists.

============================  ===================================================
File                          Contents
============================  ===================================================
``swiftlet_dpe.odb``          database for the final stage
``swiftlet_dpe.def``          the same layout as DEF
``swiftlet_dpe.v``            netlist, taps included
``swiftlet_dpe.spef``         extracted parasitics
``changes.rpt``               change files applied, cells changed and removed,
                              nets routed again
``drc.rpt``                   markers of the router's checker on the whole
                              layout (empty when clean)
``timing.rpt``                worst setup and hold slack and TNS per mode and
                              corner
``timing_MODE_CORNER.rpt``    the ten worst endpoints of each path group
============================  ===================================================

2 Kinds of change
=================

Each kind of change uses the commands below. Instances are named by their
full name in the database, which for registers is the RTL name.

=====================  ========================================================
Kind                   Commands
=====================  ========================================================
Cell sizing            ``replace_cell INSTANCE LIB_CELL`` (same pins)
Buffer insertion       ``insert_buffer -buffer_cell CELL -load_pins PINS
                       -buffer_name NAME -net_name NAME``
Buffer removal         ``remove_buffers INSTANCE``
Connection change      ``make_instance``, ``disconnect_pin``, ``connect_pin``,
                       ``make_net``, ``delete_instance``
=====================  ========================================================

``remove_buffers`` with an empty or unmatched argument removes every buffer
in the design, clock trees included, so a change file checks that the
instance exists before it calls it. ``insert_buffer`` appends a number to
the names that it is given. A new cell needs no place of its own: the
legalization step puts it on the nearest free sites.

3 Equivalence
=============

After a timing change the new netlist is proved equal to the RTL by
``make equiv-eco``, which runs the equivalence check of ``make equiv`` on
``build/swiftlet_dpe/eco/swiftlet_dpe.v`` in ``build/swiftlet_dpe/equiv_eco``.
Sign-off proves the final netlist again on its own.

4 Functional changes
====================

A functional change keeps the RTL, model and testbench of the release it
changes. Its folder holds three patches for ``patch -p1``, which make
applies to a copy of the sources in the change's build folder, and the
change files that edit the routed database of that release. The copy is
synthesized on its own, and that netlist serves the equivalence checks
only. The layout keeps every cell of the earlier release in place, so the
change is a base-layer ECO with placement frozen. The block has no spare
cells, so no metal-only change is possible.

The change files rebuild the changed registers' fan-in by hand with the
connection commands of Section 2, because register names match between
the two netlists and gate and net names do not. Each new cell is placed on
its load register and legalized with every other cell locked.

Release 1.1 is such a change, in ``eco/sat_range``. ``RELEASE=1.1`` on the
make command line selects its build folder
(``build/swiftlet_dpe_sat_range``), its change files and its sources. The
following table lists its files.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``rtl.patch``                       range forced to 0 where the finalize
                                    saturation flag is set, in both lanes
``model.patch``                     the same rule in the reference model
``tb.patch``                        the bench run ``sat_range``
``mutants/*.patch``                 two mutants of the change, which the patched
                                    bench must catch
``01_range_mask.tcl``               an AND2 in front of each of the 32 range
                                    registers and one buffer per lane
==================================  ==============================================

The stage reads the final database of 1.0 in place of a routed one, takes
its fillers out, applies the change and writes a database from which the
final stage fills the rows again. ``make equiv-eco RELEASE=1.1`` proves
the changed netlist equal to the patched RTL, with the stages of the
copy's synthesis as hints.

5 Changes
=========

The following table lists the committed changes, each with the run that
recorded it.

================================  ====================================  =====
File                              Change                                Run
================================  ====================================  =====
``01_tready_hold_buffers.tcl``    hold buffers hold11588 and            R10
                                  hold11589 removed from the
                                  m_axis_tready trunk (first written
                                  for hold11355 of R08's layout, R09)
``sat_range/01_range_mask.tcl``   release 1.1, range 0 for saturated    R12
                                  pixels (Section 4)
================================  ====================================  =====

6 Checks of the stage
=====================

``make test-check-eco`` runs the stage on two bad change lists in
``tests/cases``. A buffer fixed on top of a flop must fail the placement
check and leave router violations, and a change that names a missing cell
must stop the stage before anything is placed. Neither may leave a database
for the final stage.
