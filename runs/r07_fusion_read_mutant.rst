.. ============================================================
.. r07_fusion_read_mutant.rst    Surviving read-select mutant, proof
.. ============================================================

=============================================
Mutant 99: the fusion unit's late-read select
=============================================

The mutant check of sign-off run S02 (commit 93da2d4) caught 19 of 20
control mutants. The survivor is::

   99,control,survived,,"rtl/dpe_fusion.sv:47: u_fusion0.read_late inverted
   in '(even_valid & even_blend_row & ~phase) | read_late', in the logic of
   u_fusion0.read_now"

read_now enables the shared-row SRAM read for the even pixel of a pair on a
blended row. Reads must fall in even cycles, because the held row is
written in odd ones, so an even pixel whose even_valid falls in an odd
cycle reads one cycle late through read_late. With the mutation read_now is
high in every cycle in which read_late is low, and low in the cycle of the
late read.

At CORDIC_ITERATIONS = 14 every read is the late one. A probe in a copy of
dpe_fusion.sv (not committed) counted 480 reads of u_fusion0 in test=fusion,
all in even cycles with read_late high, and 480 writes, all in odd cycles.
The mutant drops the late read, and held_data keeps the read of the cycle
before, from the same address (even_pair), which the compare stage takes
two cycles later. The word differs only when that cycle also carries a
write of a held row-7 pair, which needs the row-7 pair to be issued in the
slot just before the row-0 pair. The SRAM then returns the old word at the
write address. With an odd CORDIC_ITERATIONS the read is immediate and the
mutant only reads the same word again in the next, even, cycle. Every other
extra read is taken by nothing, so it costs power and shows at no port.

No sequence at the block's ports can issue those two pairs back to back.
Fusion sees only pixels of final reads, with a fixed latency from the lane.
Row 7 ends zone z, and row 0 of zone z+1 comes in that zone's final read,
after at least seven steps of ten rows and two guard rows, 72 rows of 160
beats at one beat per even cycle, so at least 23,040 cycles later. After an
abort or any reset the next pixels belong to zone 0 of a new frame, whose
row 0 is not blended, and a core reset clears read_late, stage_valid and
the lanes' valid bits together. The last zone does not hold its row 7,
m_axis_tready never stalls fusion, and u_fusion1 is fed in the same way.
No bench run was added.

The proof compares dpe_fusion with a mutated copy, each with its own SRAM,
at the fusion unit's ports in every cycle (make proof-fusion-read). The
environment in tests/fusion_read feeds both as the lanes do. phase is
cleared by the same reset, the even pixel arrives in cycles of one parity
(taken at every reset, so odd and even CORDIC_ITERATIONS are covered) and
the odd pixel follows with the same place. Places, pixels, BLEND_WINDOW,
gaps and resets are free, apart from one rule from the zone order above
(ZONE_ORDER): a blended row-0 pair is never issued in the slot right after
a held row-7 pair. Clock gates become enables on their flops, every signal
outside the read path is matched by name, and Yosys proves the matched
signals equal through a held reset and then by induction over eight cycles.
The specification's shortest core reset is nine cycles, so the agreement
starts in every run and never ends.

The equivalence checker was tried first (mode reset, free registers, 1200 s
budget on two threads), in a trial job with the default power-up and as
make equiv-fusion-read with coupled power-up. Both runs ended undecided,
because held_data agrees between the designs only in the cycles that use
it::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 902 s; no-proof no relation between the
   registers was found

.. table:: Table 1. Runs on the mutant, sources of commit b9896ab

   ====================================  ==========  =========  =========================================
   Run                                   Result      Wall time  Note
   ====================================  ==========  =========  =========================================
   equivalence checker, default start    exit 2      910 s      trial job, no register relation found
   make equiv-fusion-read                exit 2      905 s      coupled start, no register relation found
   proof-fusion-read, reset step         proven      111 s      two cycles
   proof-fusion-read, induction step     proven      823 s      eight cycles
   test-proof-fusion-read, reset step    proven      102 s      rule off
   test-proof-fusion-read, induction     fails       1042 s     206 compare-register bits unproven
   ====================================  ==========  =========  =========================================

The two make targets ran side by side on one thread each, about 16 and 19
minutes in all, so neither runs in CI. The induction matches 18,461 signal
bits, of which 16,880, the SRAM words among them, follow in one cycle and
are merged first, which leaves 1,305 to the induction. A trial of it peaked
at 3.1 GB. Without the rule the 206 bits left unproven are the compare
registers of both pixels, the first that take held_data. An induction over
six cycles left the compare registers unproven even with the rule, because
the earlier pair's issue lies seven cycles before the compare. A simulation
of the environment with both designs side by side (not committed) agreed in
all 4,064 cycles with the rule and differed in 74 without it.

The zone-order rule is argued above from the RTL and the specification,
not proved at the block's ports. A sequential proof of the whole block was
not attempted. The design, the bench and the mutant list are unchanged, so
the mutant check was not run again and still reports 19 of 20.
