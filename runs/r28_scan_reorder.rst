.. ============================================================
.. r28_scan_reorder.rst    R29 and R30, scan reorder by clock leaf
.. ============================================================

=================================================
R29 and R30: scan reorder after the clock tree
=================================================

1 Question
==========

In release 1.3, 5,172 of the 10,579 hold buffers sit on scan stitches,
because the chains are stitched by location before the clock tree and
consecutive flops often hang on different leaves (design review Q1). With
the four HB cells at 11 ps (run R28, run record r27), 4,097 of 7,231 still
did. The reorder of specification Section 17.2 makes the chains again
after the clock tree by leaf, so that leaf changes are few and mostly pass
from a later to an earlier clock at FF, while the stitch wire stays near
that of release 1.3. R29 chose the height of its bands, and R30 built
release 1.5 with it.

2 Band height
=============

The reorder (flow/scan_reorder.tcl, committed in bc9390e) cuts each
domain's leaves into strips by x, one per chain, and runs each chain north
through the western half of its strip and back south through the eastern
half. Along that path it groups the leaves in bands by y and takes the
leaves of a band in falling arrival at FF. A low band follows the path
closely and keeps the wire short, while a high band gives the arrival
order more room. R29 ran the reorder on the tree database of release 1.3
with three band heights. Table 1 gives the
stitch wire, the leaf changes from an earlier to a later arrival and the
hold cells on scan stitches.

.. table:: Table 1. Band height on the tree database of release 1.3

   ===========  ============  ==================  ==================
   Band (um)    Stitch wire   Earlier to later    Stitch hold cells
                (mm)          changes
   ===========  ============  ==================  ==================
   10           31.7          157                 362
   20           32.8          104                 349
   40           33.9          59                  300
   ===========  ============  ==================  ==================

The 40 um bands need the fewest stitch cells for 2.2 mm more wire than the
10 um bands, and the step was committed with them. With 40 um bands the
whole clock-tree stage on release 1.3's placed database, at 1.3's margins,
cut the leaf changes from 7,863 to 534 and the stitch wire from 40.1 to
33.9 mm. The hold cells that the stage put in fell from 9,219 (774.7 um2)
to 4,520 (399.9 um2), and those on scan stitches alone from 4,542 to 350.
Without SCAN_REORDER the stage wrote 1.3's released clock-tree DEF byte
for byte. The trial's 300 stitch cells and the stage's 350 come from
different runs and were not reconciled.

``make test-check-scan-reorder`` runs the reorder's own check on seven
bad chains of a tree database (a split synchronizer pair, a leaf taken in
two runs, a chain of 1,002 flops, two chains four flops apart, a clk_pix
flop and a spare flop on a clk_core chain, and a scan_out gate left on the
second-to-last flop). On the tree database of release 1.3 with the reorder
it found all seven and passed the restored chains after each, in 7 s.

3 Build with the reorder
========================

R30 (build C) ran ``make final RELEASE=1.5`` at 8 threads on commit
59bd699, with the reorder, the four HB cells and the 10.5 ps margin
(run record r27), and without the leakage recovery. The reorder took 0.5 s.
Its report totals were these, and the final build R32 (commit 455ac4f)
reports the same. Every chain's line of R32's cts/scan_reorder.rpt::

   Scan chains reordered by clock leaf after the tree, 13376 flops on 623 leaves
                                    leaf changes    later earlier  earlier   later     stitch   wire um
   chain domain    flops leaves   before   after   before   after   before   after     before     after
       0 clk_core    922     43      553      42      279      38      274       4     2868.2    2296.2
       1 clk_core    922     43      339      42      173      35      166       7     1325.8    2192.4
       2 clk_core    922     47      537      46      274      39      263       7     1584.2    2603.2
       3 clk_core    923     53      565      52      279      47      286       5     1712.8    2819.1
       4 clk_core    922     51      668      50      336      47      332       3     2711.0    2731.7
       5 clk_core    922     49      637      48      322      45      315       3     2663.4    2758.1
       6 clk_core    922     49      632      48      310      45      322       3     3433.0    2702.5
       7 clk_core    922     45      662      44      336      41      326       3     3557.8    2475.6
       8 clk_core    922     40      546      39      277      36      269       3     6597.3    2202.1
       9 clk_core    923     47      630      46      305      43      325       3     1963.5    2262.2
      10 clk_core    922     44      599      43      296      40      303       3     1873.1    2200.5
      11 clk_core    922     39      535      38      258      35      277       3     2266.1    1984.3
      12 clk_core    922     42      622      41      320      38      302       3     3549.9    1912.4
      13 clk_pix     533     15      112      14       57       9       55       5     1032.9    1180.9
      14 clk_pix     532     15      149      14       79      10       70       4     1388.2    1234.7
      15 clk_cfg     323     12      114      11       59      10       55       1     1171.6     793.2
   total           13376    634     7900     618     3960     558     3940      60    39698.9   34349.1
   scan_out gates moved    16
   stitch buffers removed  0
   PASS  chains, ports, domains, lengths, synchronizer pairs, leaves and scan_out gates

The chains take 634 leaf runs for 623 leaves, because a leaf at a cut
between two chains is split. The leaf changes fell from 7,900 to 618,
since each chain changes leaf once fewer than it has runs, and 558 of the
618 pass from a later to an earlier arrival. The stitch wire fell from 39.7 to
34.3 mm. Some chains gained wire (chain 1 from 1,325.8 to 2,192.4 um),
because each now keeps to its strip, while chain 8 fell most (from
6,597.3 to 2,202.1 um). The clk_core chains hold 922 or 923 flops,
the clk_pix chains 533 and 532 and the clk_cfg chain 323.

Table 2 gives the hold buffers by class before and after the reorder, as
the hold-buffer check counts them on the final layouts of R28 and R30.

.. table:: Table 2. Hold buffers by class, cells and area in um2

   ======================  ==================  ==================
   Class                   R28, as stitched    R30, reordered
   ======================  ==================  ==================
   scan stitches           4,097, 247.6        279, 17.2
   register D pins         1,439, 97.3         1,329, 87.8
   SRAM pins and trunks    850, 90.3           814, 87.8
   logic                   845, 65.0           622, 54.3
   total                   7,231, 500.3        3,044, 247.1
   share of cell area      5.18%               2.63%
   standard-cell area      9,664.1             9,398.9
   ======================  ==================  ==================

R28 repaired to 11 ps and R30 to 10.5 ps, so part of the fall in the
other classes comes from the margin. The stitch class fell from 4,097 to
279 cells, against 5,172 in release 1.3.

4 Check of the final netlist
============================

``make check-chains RELEASE=1.5`` on the final netlist of R32 passed every
item::

   13376 flops on 16 chains, 13440 scan flops in build/swiftlet_dpe_recovery/final/swiftlet_dpe.v
   PASS  chain_balance          clk_core 922 to 923, clk_pix 532 to 533, clk_cfg 323 to 323 flops, spread limit 2
   PASS  chain_sync             26 first stages, each followed by its second stage
   PASS  chain_scan_out_gate    16 scan_out ports gated by scan_en from their last flops
   PASS  chain_spare            64 spare flops, none on a chain
   PASS  chain_coverage         13376 scan flops, each on one chain

5 Not checked
=============

The arrivals that order the leaves are the nominal late arrivals at FF at
each leaf driver, without derates or common-path credit, so the report's
later-to-earlier count is a guide and the stitch class of the hold-buffer
check is the measure. The setup of the reordered stitches in functional
mode was not reported apart from sign-off's timing. The shift simulation
through the reordered chains is a step of ``make signoff`` and is not part
of this record. No sign-off run was made on R30.
