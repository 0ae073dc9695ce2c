.. ============================================================
.. README.rst    Release 1.1 saturated-range change
.. ============================================================

===================================
Swiftlet-DPE saturated-range change
===================================

1 Testbench
===========

From release 1.1 a pixel that is saturated for finalize leaves with range 0
as well as confidence 0, and the held shared row stores it that way.
``model.patch`` zeroes the range in the model's finalize, before fusion.
``tb.patch`` adds the run test=sat_range, which is the twelfth and last run
that the bench rules allow. The eleven runs of 1.0 check the change as well,
because they compare every pixel with the patched model, and test=reads and
test=saturation have pixels whose sums reach 32767.

The run sends the frames of the following table at READS = 1. In frames 0,
2 and 3 every sample of lit rows 1 to 6 clips, and rows 0 and 7 clip in
about half the pixels, so each side of the shared row is saturated or not
at random.

=====  =====  ============  =========  ===================================
Frame  Zones  BLEND_WINDOW  SAT_LEVEL  Event
=====  =====  ============  =========  ===================================
0      2      0xFFFF        4095       tag fault in lit row 3 of zone 1
1      12     0x0400        0          none, SAT_COUNT passes its ceiling
2      2      0x000B        4095       core reset in lit row 4 of zone 1
3      1      0x0400        4095       none
=====  =====  ============  =========  ===================================

The bench finds each pixel's clip flags from the taps that it sends (raw
tap or guard tap of the column at SAT_LEVEL or above), apart from the model.
At one read no sum can reach 32767, so these flags are exactly the
saturation of Section 4.3 of the specification. At the ports a saturated
pixel, and a shared pixel with both sides saturated, must leave with range 0
and confidence 0. A shared pixel whose held side alone is saturated must
leave with range 0 whenever its confidence is 0. The run fails unless each
blend case of Section 4.7 has met a saturated side, as the following table
lists, and unless SAT_COUNT reads 65,535 after frame 1.

=========================  =============================================
Case                       Condition
=========================  =============================================
held saturated             new confidence 0, inside the window, outside it
new saturated              held confidence 0, inside the window, outside it
both saturated             both confidences 0
image row 0                saturated pixel of zone 0, local row 0
image row 7 ZONES          saturated pixel of the last zone, local row 7
=========================  =============================================

2 Mutants of the change
=======================

Each file in ``mutants/`` is applied on top of the patched copy by
``make sat-range-src SAT_RANGE_MUTANT=eco/sat_range/mutants/NAME.patch``,
and the faults check of the release 1.1 sign-off requires the bench to
fail on it.

======================  =================================================
Mutant                  Change
======================  =================================================
``mask_condition``      lane 1's mask tied off
``mask_field``          only the low byte of the range cleared
======================  =================================================

The four faults of the abort cut and counts in ``tests/faults`` are RTL
patches of 1.0. The release 1.1 and 1.2 configurations plant each on
``rtl/`` of a copy of the project and rebuild the patched sources with
``make sat-range-src``, so the change is applied on top of the fault, and
the patched bench must catch it.

From release 1.2.1 ``tb.patch`` is cut again whenever the 1.0 bench
changes, so that it applies without fuzz. Its content is that of 1.1.
