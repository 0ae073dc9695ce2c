.. ============================================================
.. r32_pending_after_reset.rst    PENDING, a frame start and a core reset
.. ============================================================

=============================================
PENDING after a frame start in a core reset
=============================================

1 Question
==========

The interface gives three rules on COMMIT.PENDING that meet when a frame
start falls in the first edges of a core reset: the copy at a frame start
clears PENDING at the next clk_cfg edge, a core reset leaves PENDING as it
was, and no reset of either domain clears a PENDING flag. Read together,
PENDING after such a frame start could be either clear or set. In dpe_csr
the clear is taken only while core_srst_n is high, because the sequencer's
toggle returns to 0 in a core reset, and core_srst_n falls at the second
clk_core edge after rst_core_n falls. So the clear of a copy whose first
clk_cfg edge comes after that edge is lost, and PENDING stays set until the
first frame start after the reset, which copies every shadowed register
anyway. The design was kept and the interface states the case (Section 6,
COMMIT bullet).

2 Probe
=======

A directed probe bench drove swiftlet_dpe in the simulator with the 1.5
sources (the RTL with the 1.1 and 1.4 patches, which touch none of the
logic below), ZONES 1, READS 1, TIMEOUT 300 and frames back to back. It is
the bench of run record r31 with one more case, and it is not kept in the
repository. clk_cfg rises with every odd clk_core edge, so an odd edge is a
clk_cfg edge. In each run the bench wrote BLEND_WINDOW (0x0201) and COMMIT
during a frame, read PENDING as 1, predicted the next frame start's edge E
from the drain count, and lowered rst_core_n for 20 ns between edges
E-1-k and E-k. It read COMMIT at the first clk_cfg edge after E and 6 and
12 clk_core edges later, then at the first free slot after the first frame
start after the reset (E'). The runs with E even were started one
clk_core period later after power-on. The sensor model ends its frame at a
core reset. Table 1 gives what the six runs printed.

.. table:: Table 1. PENDING around a frame start that meets a core reset

   ==  ====  ==========  ============================  ==================================================
   k   E     Start at E  PENDING read at               First start after the reset
   ==  ====  ==========  ============================  ==================================================
   0   odd   yes         E+2, E+8, E+14: 1, 1, 1       E'=E+584 copies all (0x0201), PENDING 1 -> 0 at
                                                       E'+2
   0   even  yes         E+1: 1 (the read at the       E'=E+29,148 copies all (0x0201); PENDING was
                         first clk_cfg edge after a    already clear
                         copy), E+7, E+13: 0, 0
   1   odd   yes         E+2, E+8, E+14: 1, 1, 1       E'=E+29,147 copies all (0x0201), PENDING 1 -> 0
                                                       at E'+1
   1   even  yes         E+1, E+7, E+13: 1, 1, 1       E'=E+29,148 copies all (0x0201), PENDING 1 -> 0
                                                       at E'+1
   2   odd   no          E+2, E+8, E+14: 1, 1, 1       E'=E+582 copies all (0x0201), PENDING 1 -> 0 at
                                                       E'+2
   2   even  no          E+1, E+7, E+13: 1, 1, 1       E'=E+582 copies all (0x0201), PENDING 1 -> 0 at
                                                       E'+1
   ==  ====  ==========  ============================  ==================================================

With k = 0 the frame start is at the first clk_core edge after rst_core_n
falls (A), and with k = 1 at the second (A + 1). In both the sequencer
raised zs_valid with zs_frame_start and copied the shadows, and the core
reset returned them to their reset values two edges later. PENDING stayed
set through the reset in every case but one: with k = 0 and E even, the
first clk_cfg edge after the copy is A + 1, where core_srst_n is still
high, and the clear was taken as in a frame without a reset. With k = 2
the frame start fell in the reset and did not happen. In every run the
first frame start after the reset copied BLEND_WINDOW's written value and
cleared PENDING, and the start after it copied nothing (take_commit 0), so
no request was lost or taken twice. The sentence added to the interface
covers the case in the words "can leave PENDING set".

In three runs E' lies one whole frame later. There the sensor model's wait
of 10 clk_pix cycles after zs_valid ended after rst_core_n had risen, so it
sent the whole frame that the core had abandoned, and the core's quiet
period waited until those beats stopped. This is the model's timing, not a
rule of the interface, and it does not touch PENDING.

3 Not checked
=============

The case was probed with ZONES 1 and READS 1 only, and with rst_core_n
held low for 20 ns. No committed test holds it; the testbench does not
reset the core in the first edges of a frame start. The specification's
sections on shadow registers still say that the copy clears the pending
flag without naming this case; the rule is stated once, in the interface.
