.. ============================================================
.. r14_release_1_1.rst    Release runs of Swiftlet-DPE 1.1
.. ============================================================

=====================================
S09, S10 and S11: release 1.1
=====================================

The release runs used two clean clones of commit 5fbf471, each with an
empty build folder. The first ran the CI entry point with an empty home
folder. The second ran ``make signoff``, which built release 1.0 from the
RTL to GDS and signed it off (run S09), then built the 1.1 change on that
layout and signed it off (run S10), each followed by the project's own
checks. On the same build it then ran ``make views`` for 1.0 and for 1.1,
the bad inputs of the 1.1 view checks, the paths through the new cells, and
``signoff run --release`` on the 1.1 configuration (run S11).

.. table:: Table 1. Steps of the release run

   ==============================================  ============  =========
   Step                                            Result        Time
   ==============================================  ============  =========
   ``.ci/run`` (first clone)                       18 passed     828 s
   1.0 build to GDS                                pass          264 s
   1.0 sign-off command (S09)                      SIGNOFF PASS  2,225 s
   1.0 paths and own checks                        16 passed     about 540 s
   1.1 layout change to GDS                        pass          132 s
   1.1 synthesis of the patched sources            pass          13 s
   1.1 sign-off command (S10)                      SIGNOFF PASS  2,435 s
   1.1 paths and own checks                        16 passed     about 430 s
   ``make views``, 1.0                             pass          287 s
   ``make views RELEASE=1.1``                      pass          283 s
   ``make test-views-match RELEASE=1.1``           pass          7 s
   ``make test-check-views RELEASE=1.1``           pass          188 s
   ``make change-paths RELEASE=1.1``               pass          294 s
   ``signoff run --release``, 1.1 (S11)            SIGNOFF PASS  2,465 s
   ==============================================  ============  =========

The verdict lines of S09, S10 and S11::

   SIGNOFF PASS swiftlet_dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS swiftlet_dpe_sat_range: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS swiftlet_dpe_sat_range: 31 passed; not applicable: antenna, rebuilt, levels

S09 rebuilt the layout of release 1.0 from a clean checkout after the
changes to make, synthesis stamps and checks of this release. Its final DEF
has the sha256 of S05's (17373495c99d), and it gave the figures of S05 (setup +93.6 ps at SS, hold +3.9 ps at FF, power 138.4 mW)
with its frozen check against the routed database passing. S10 compared its
figures with the record that S08 wrote, and passed. S11 applied the release
bars to the 1.1 configuration (report.json: verdict PASS, release true),
with the faults check catching both mutants of the change again. Table 2 gives the
figures of S10 beside those of S09.

.. table:: Table 2. Figures of S09 (1.0) and S10 (1.1)

   =====================================  ======================  ======================
   Figure                                 S09                     S10
   =====================================  ======================  ======================
   Setup, func, SS / TT / FF              +93.6 / +211.1 /        +93.6 / +210.0 /
                                          +252.6 ps               +252.0 ps
   Setup, shift, SS (scan_en, scan_out)   +494.9 ps               +494.9 ps
   Hold, both modes, FF                   +3.9 ps                 +3.9 ps
   Output setup, func, SS                 +232.5 ps               +231.9 ps
   Power, workload run, TT                138.4 mW                138.4 mW
   Static IR drop, VDD / VSS              1.81% / 1.85%           1.81% / 1.85%
   Coverage, lines and branches           100% (892, 294)         100% (894, 298)
   Mutants, all and control               30 of 30, 19 of 20      30 of 30, 19 of 20
   Faults (mutants of the change)         -                       2 of 2 caught
   Bench, all runs together               31.7 s                  38.1 s
   Frozen check                           against routed 1.0      against final 1.0
   cells_added, nets_rerouted             0, 3 (ECO 01)           34, 68
   cells_removed, moved, resized          2, 0, 0 (ECO 01)        0, 0, 0
   clk_core insertion, SS / FF            296.6 / 182.7 ps        296.6 / 182.7 ps
   clk_core skew, SS / FF                 48.2 / 27.1 ps          48.2 / 27.1 ps
   Hold-buffer share                      4.76%                   4.76%
   SLVT share, routed                     9.53%                   9.52%
   =====================================  ======================  ======================

The bench of 1.1 took 38.1 s for its twelve runs on a loaded host, against
the 40 s that sign-off allows for all runs together. It passed, but with
little margin.

The paths through the 34 new cells were those of R12: setup +621.2 ps at
SS and hold +30.3 ps at FF in func mode (runs/paths_1_1).

Hand-off views
==============

``make views RELEASE=1.1`` wrote every view of 1.1 and read each back.
The stand-alone constraints gave the committed worst setup at SS and hold
at FF within 0.01 ps in both modes, for the whole block and for every port
group, in 48 compared figures; the other corners are printed as
information only. The abstract and pins equal those of 1.0::

   PASS  setup func ss: hand-off +89.774 ps, committed +89.774 ps, difference +0.000 ps, limit 0.010 ps
   PASS  hold func ff: hand-off +4.966 ps, committed +4.966 ps, difference +0.000 ps, limit 0.010 ps
   PASS  zs_ output_setup func ss: hand-off +314.501 ps, committed +314.501 ps, difference +0.000 ps, limit 0.010 ps
   PASS  lef  2771 lines equal to those of build/swiftlet_dpe/views/swiftlet_dpe.lef
   PASS  pins  1380 lines equal to those of build/swiftlet_dpe/final/swiftlet_dpe.def

The skew schedule of 1.1 needs no offset: least SRAM read slack 245.5 ps at
SS, least write-data hold 7.2 ps and address hold 15.5 ps at FF, as in 1.0.
``make test-views-match`` failed, as it must, on a 1.0 abstract and on a
1.0 DEF with the pin clk_core moved, and ``make test-check-views`` failed
each read-back of the 1.1 views on its bad input.
