.. ============================================================
.. make_targets.rst    Make targets of the repository
.. ============================================================

==============================
Swiftlet-DPE make targets
==============================

The README names the commands that a user of the block runs. The
following table gives the other targets of the Makefile and of its
includes in make/ and tools/. Most checks have a test-check target
beside them that runs the check on its bad inputs.

.. list-table:: Table 1. Make targets
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``
     - synthesis to ``build/swiftlet_dpe/synth/``
   * - ``make place``
     - floorplan, power grid, scan insertion and placement
   * - ``make final RELEASE=1.1``
     - the 1.1 layout change on the 1.0 final database
   * - ``make final RELEASE=1.2``
     - the 1.25 GHz grade from synthesis to GDS, with the pins of the 1.0 floorplan
   * - ``make final RELEASE=1.3``
     - release 1.3 from synthesis to GDS, with the pins of the 1.0 floorplan, the spare groups, the 14 ps hold margin and OpenRCX extraction
   * - ``make views RELEASE=1.3``
     - the hand-off views of 1.3, with the spare list, and the LEF and pins against 1.0's
   * - ``make final RELEASE=1.4``
     - release 1.4: the change of ``eco/sat_amp`` on the 1.3 final database, the touched nets routed alone, the final views and the proof of the final netlist against the patched RTL
   * - ``make views RELEASE=1.4``
     - the hand-off views of 1.4, with the used spares marked in the spare list
   * - ``make change-timing RELEASE=1.4``
     - the changed endpoints timed on the 1.3 and 1.4 layouts, with the table of both
   * - ``make spare-list RELEASE=1.3``
     - the list of spare cells from the final DEF (``RELEASE=1.4`` marks the used ones)
   * - ``make hold-gaps``
     - the flow's hold slack against sign-off's, endpoint by endpoint
   * - ``make spef-compare``
     - two SPEFs compared by total, class and layer
   * - ``DPE_GRADE=1250 signoff run signoff/swiftlet_dpe_1250.toml``
     - the sign-off command on the grade; the constraints take the grade from the environment
   * - ``make check-scene-seed``
     - one bench run at seeds 1 and 2 in the sign-off simulator, which must give two scene digests
   * - ``make check-zone-order``
     - every bench run on the RTL with the zone-order checker bound into the fusion units (``RELEASE=1.1`` or ``1.4`` for a patched bench)
   * - ``make change-paths RELEASE=1.1``
     - worst setup and hold paths through the cells of the 1.1 change
   * - ``make paths``
     - worst setup and hold paths and the SRAM read cycles of the last sign-off run
   * - ``make proof-fusion-read``
     - proof of the surviving fusion mutant at the fusion unit's ports
   * - ``make sim TEST=frame``
     - one bench run in the simulator
   * - ``make check-chains RELEASE=1.5``
     - the nine chain items on the final netlist (ports and domain of each chain, count per domain, at most 1,000 flops, balance, synchronizer order, the scan_out gate on the last flop, no spare flop, every flop on one chain)
   * - ``make check-hold-buffers``
     - the hold-buffer share of the standard-cell area, by class (scan stitches, register D pins, SRAM pins and trunks, logic)
   * - ``make recover RELEASE=1.5``
     - the leakage recovery stage on the routed database
   * - ``make hold-gaps SIGNOFF_DIR=DIR``
     - the flow's FF hold slack against a sign-off run's, endpoint by endpoint, with the repair margin that lands +10 ps
