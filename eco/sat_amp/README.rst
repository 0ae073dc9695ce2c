.. ============================================================
.. README.rst    Release 1.4 saturated-amplitude and ID change
.. ============================================================

=======================================
Swiftlet-DPE saturated-amplitude change
=======================================

1 Testbench
===========

From release 1.4 a pixel that is saturated for finalize leaves with amplitude
255, as well as with range 0 and confidence 0, and ID reads 0x44504532.
``model.patch`` sets a saturated pixel's amplitude to 255 in the model's
finalize, before fusion, next to the range of release 1.1.
``tb.patch`` changes the ID that the bench expects and extends the run
test=sat_range, because the bench already has the twelve runs that the bench
rules allow. Every run compares every pixel with the patched model, so the
other eleven runs check the change wherever a saturated pixel leaves.

Every run reads ID at its end. test=resets and test=axil read it in the
first clk_cfg cycle after a configuration reset, and test=resets also after
all three resets together. test=resets now reads it as well after each core
reset and each pixel reset alone that it applies in the cycles of a
crossing.

At the AMP_SHIFT of the other runs a saturated pixel's amplitude clamps to
255 without the mark, so a mark that is missing or lands on the wrong pixel
would not show. Frame 0 of test=sat_range therefore runs at AMP_SHIFT 9. No
amplitude can then reach 255 before the mark, because the largest CORDIC
magnitude, that of (-32768, -32768), is 76,312, and 76,312 >> 9 is 149.
Frame 3 runs at AMP_SHIFT 3, where many clean pixels clamp to 255. The
following table gives what changes against release 1.1. Every other setting
and scene of the run is that of 1.1.

=====  =========  =========================================================
Frame  AMP_SHIFT  Scene
=====  =========  =========================================================
0      9          lit row 2: even columns saturated, odd columns clean
                  lit row 4: odd columns saturated, even columns clean
1      5          as in 1.1
2      5          as in 1.1
3      3          as in 1.1
=====  =========  =========================================================

In lit rows 2 and 4 of frame 0 tap A of a saturated pixel clips in one
step, which moves from pair to pair, so each frequency and field is hit.
The pixels of a lane pass finalize back to back along a row, the even pixel
before the odd one, so these rows alternate saturated and clean pixels in
both lanes. A mark that takes the saturation bit of the next or the
previous pixel lands on a clean pixel just before or just after a saturated
one, and leaves the saturated one unmarked. Rows 1, 3, 5 and 6 still clip in
every sample and rows 0 and 7 in about half the pixels, so the shared row
has pixels with one side and with both sides saturated.

At the ports a saturated pixel, and a shared pixel whose held side is
saturated and that leaves with confidence 0, must leave with amplitude 255.
A shared pixel whose new side alone is saturated must leave with the held
pixel's amplitude. The run fails unless each case of the following table
has occurred in both lanes. Where the table says the mark shows, the frame's
AMP_SHIFT keeps every amplitude below 255 before the mark.

=================  =======================================================
Case               Condition
=================  =======================================================
marked             saturated pixel, the mark shows
clean before       clean pixel just before a saturated one in its lane,
                   leaving below 255
clean after        clean pixel just after a saturated one in its lane,
                   leaving below 255
shared, held       held side alone saturated, the mark shows
shared, new        new side alone saturated, the mark shows
shared, both       both sides saturated, the mark shows
clean clamped      clean pixel leaving with 255
=================  =======================================================

2 Mutants of the change
=======================

Each file in ``mutants/`` is applied on top of the patched copy by
``make sat-amp-src SAT_AMP_MUTANT=eco/sat_amp/mutants/NAME.patch``, and the
faults check of the release 1.4 sign-off requires the bench to fail on it.
The following table lists the runs that failed on each mutant in
``make sim-all RELEASE=1.4`` with the same variable. ``id_bit1`` was added
after that measurement. It was judged by the sign-off command's faults
check alone, which S27 passed with the first ID read of test=workload
(read 44504530); the bench compares every ID read with 0x44504532.

=============  ======================================  ======================
Mutant         Change                                  Runs that fail
=============  ======================================  ======================
``mark_late``  mark ORed in after the out_amp          saturation, clip,
               register, on the pixel before           rowlen, outstall,
                                                       fusion, sat_range
``one_lane``   lane 1 keeps the unmarked amplitude     sat_range
``id_bit0``    ID reads 0x44504533                     all twelve
``id_bit1``    ID reads 0x44504530                     all twelve
=============  ======================================  ======================

In test=sat_range ``mark_late`` leaves every saturated pixel of lit row 2
with its unmarked amplitude, and most of those of lit row 4, where a gap
between pairs now and then puts the mark on the right pixel. ``one_lane``
shows only at an AMP_SHIFT that keeps the unmarked amplitude below 255, so
only test=sat_range catches it.

The two mutants of release 1.1 go on top of the 1.1 patches with
``SAT_RANGE_MUTANT``, and the four faults of the abort cut and counts in
``tests/faults`` are planted in ``rtl/`` of a copy of the project before
``make sat-amp-src``. With the 1.4 patches on top, each still fails at least
one run, as the following table lists.

=======================  ==============================================
Mutant or fault          Runs that fail
=======================  ==============================================
``mask_condition``       reads, saturation, clip, rowlen, outstall,
                         fusion, sat_range
``mask_field``           reads, saturation, clip, rowlen, outstall,
                         fusion, sat_range
``cut_one_beat_late``    rowlen, outstall, resets
``cut_one_beat_early``   rowlen, outstall
``count_faulty_beat``    outstall
``count_after_abort``    rowlen, outstall, resets, sat_range
=======================  ==============================================

3 Layout change
===============

``01_sat_amp.tcl`` is sourced by the change stage (``flow/metal_eco.tcl``)
on the final database of release 1.3 and on nothing else. It finds every
pin by query and stops when a query finds no object or more than one. The
overflow term of each confidence unit is the one net that reaches the gate
in front of all eight out_amp D inputs, and every one of its loads must be
one of those gates. The ID select is the one net in the read-data fan-in of
every bit that 0x44504531 sets and of no other bit. The stage then checks
that no cell was added, removed, moved or resized, removes the wiring of
the 17 nets whose pins changed, routes them alone with every other net
held as special wiring (``flow/metal_route.tcl``), splices their wiring
into the patched DEF (``flow/splice_def.py``) and checks the result
(``flow/metal_load.tcl``).

``spares.txt`` lists the spare cells that the change uses. The following
table gives the reason for each choice. Distances run from cell centre to
cell centre in the final layout, as the change stage prints them.

=====================  ===============================================
Spare                  Reason
=====================  ===============================================
``spare_g31_inv_0``    group 31 is the nearest to u_confidence0's eight
                       out_amp gates (5 um from their centre); the
                       inverter sits 4.1 um from the overflow term's
                       driver
``spare_g31_nand2_0``  the same group, 4.4 to 5.9 um from the eight gates
                       it drives and 11.7 um from stage1_sat
``spare_g17_inv_0``    group 17 is the nearest to u_confidence1's gates
                       (8 um); group 19, 9 um away, is the next
``spare_g17_nand2_0``  the same group, 6.6 to 7.9 um from the eight gates
                       and 6.8 um from stage1_sat
``spare_g08_nor2_0``   group 08 is the nearest to the read-data logic of
                       bits 0 and 1 (12 um from the four cells the change
                       joins); 6.7 um from the read-value driver
``spare_g08_inv_0``    the same group, 27.8 um from the AO32 of
                       s_axil_rdata[1], on a clk_cfg path with over
                       400 ps of setup slack at SS
``spare_g08_tielo``    the group's tie-low cell, 9.2 um from the OR5 whose
                       input E leaves the ID select
=====================  ===============================================

Each group keeps its second NOR2 and NAND2, its second inverter, buffer,
AOI21, OAI21, flop and tie-high cell, so a later change near these units
still finds gates. spare_g08_tielo now drives a functional pin as well as
its group's tied inputs, and a later change must keep it.
