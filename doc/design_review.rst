==========================
Swiftlet-DPE design review
==========================

The plan of Swiftlet-DPE was reviewed against its requirements before design
work began. Each fault was shown with a concrete failing case, and the plan was
then changed. A second set of cases was later worked through the same plan.
Table 1 keeps every fault with its severity, the fix or the reason for none,
and the test or run that covers it. Rows R, O and B come from the first
review, except B5, which the first placement found, and rows S come from the
second. Row M1 is a mutant that the bench cannot kill, with the proof that
stands in for a test. Rows C come from a review of the release 1.1 change
(range 0 for a saturated pixel), made against the requirements, the
specification, the interface and the change alone, which worked concrete cases
through the documents. Rows G come from a review of the plan of the 1.25 GHz
grade (specification, Section 14), made against the requirements, the
specification with that section, the interface and the reports of release
1.1, including run R15. Rows W and Y come from a review of release 1.2
(runs S13 to S16) and of its testbench, read from the released
repository. Release 1.2.1 and run R18 answer W1, W2, Y1 and Y2. Rows H
come from a review of the plan of release 1.3 (spare cells and hold
margin), and rows Z from a review of release 1.2.1. Rows P come from a
review of specification Section 15, made against the requirements and the
plan alone by a reviewer who had not worked on the design, which worked
concrete changes, placements and margins through the section and the
placed 1.3 layout. Rows Q come from a review of release 1.3 (runs S20 to
S26) read from the released repository, and rows K from a review of the
plan of release 1.4 (a metal-only change on the 1.3 layout). Rows V come
from a review of specification Section 16, made against the requirements,
the plan and that section alone by a reviewer who had not worked on the
change, which worked saturated runs, alternating and shared pixels, an
abort, the first ID read after reset, scan, timing and antennas through the
section, the RTL patch and the change script. Rows D and E come from a
review of release 1.4 read from the released repository and from a review
of the plan of release 1.5. Rows F come from a review of specification
Section 17 as first written, made against the requirements, the plan and
that section alone by a reviewer who had not worked on the release. Unless a row says otherwise, its cases use
BLEND_WINDOW = 0x0400, CORDIC_ITERATIONS = 14 and RANGE_SCALE = 0x3333.

A high fault gives wrong output or a hang in normal use, or misses a target. A
medium fault gives wrong output in a corner case, or leaves a target without
margin. A low fault changes nothing at the ports. Bench runs are named by
their plusarg (test=NAME), and test=sat_range is the run that the release 1.1
testbench adds. The clock-tree checks are in scripts/check_clock_tree.tcl,
which reports insertion delay, skew and the skew schedule, and the floorplan
check in CI is scripts/check_floorplan.tcl.

.. list-table:: Table 1. Faults found in review
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A pixel reset alone in mid-zone sets the FIFO write pointer to 0 while
       the read pointer is at 11. The core sees five entries, uses five old
       beats again and then waits for a last read that never comes. A core
       reset alone leaves the writer 11 ahead, and stale beats leak into the
       next frame.
     - high
     - Both FIFO sides take the AND of the core and pixel resets. The
       receiver writes only while a synchronized accept flag is set and counts
       what it drops. A pixel reset alone while the frame receives beats, or a
       zone without beats for TIMEOUT cycles, aborts the frame.
       TIMEOUT = 0 turns the timeout off.
     - test=resets (each reset alone in mid-zone, in every cycle of one
       crossing transfer, all together from a random state), test=axil
   * - R2
     - A row of 161 beats writes pair 160, index 480, which is row 3 pair 0.
       In row 7, index 1280 addresses a sixth SRAM that does not exist. A short
       row in the last read leaves 40 pixels neither finalized nor cleared, and
       the next zone adds to them.
     - high
     - The unpacker counts pairs from each start of row and drops beats past
       159. A wrong start of row is a row-length fault, which aborts the frame,
       cuts the output, sweeps the accumulators and restarts at zone 0.
     - test=rowlen (long row, short row in a middle read, short row in the
       last read, and the next frame against the model)
   * - R3
     - At READS = 16 an amplitude of 2000 counts at 20 degrees clamps I1 in
       read 9. CORDIC gives 33.7 degrees, unwrapping can pick the wrong
       interval, and the pixel leaves with high confidence. Any amplitude above
       about 1448 counts saturates at READS = 16.
     - high
     - Sums clamp at plus and minus 32767. Finalize gives confidence 0 to a
       pixel with any field at plus or minus 32767 or at -32768, and counts it
       in SAT_COUNT.
     - test=saturation
   * - R4
     - Guard rows at 3000 per tap and a lit tap clipped at 4095 give a
       subtracted tap sum of 1295, which passes any threshold that also passes
       a dark pixel. A sample that adds nothing biases the phase by up to 18
       degrees, and nothing marks the pixel.
     - high
     - Each raw tap, lit or guard, is compared with SAT_LEVEL before the
       subtraction. A clipped lit sample, or one on a column with a clipped
       guard tap, writes the invalid code -32768, which stays, and finalize
       gives the pixel confidence 0. Clipped samples are counted.
     - test=clip (bright and dark scenes with clipped lit and guard taps)
   * - R5
     - tready low for 40 cycles in a last read drops about 18 beats. If the
       tlast or tuser beat is among them, every later row of the frame lands in
       the wrong place.
     - medium
     - After the first dropped beat every beat up to the next frame start is
       dropped, OUTPUT_LOST is set and LOST_FRAMES counts the frame. The
       interface states how long tready may stay low.
     - test=outstall (tready low past the rule in mid-row and across a tuser
       beat, then a whole frame)
   * - O1
     - The shadows are copied at a frame start, which was raised as soon as
       the last beat was popped. About the last 40 pixels of a frame were then
       unwrapped with the next frame's ratio and scale.
     - medium
     - A frame starts, and the copy is taken, only after the previous frame's
       last pixel has left the output.
     - test=settings (back-to-back frames with new ratio, scale and blend
       window)
   * - O2
     - A held range of 59,980 and a new range of 10 at equal confidence blend
       to 29,995, a distance that neither zone measured. Two zero confidences
       divide 0 by 0.
     - medium
     - Ranges are blended only when they differ by less than BLEND_WINDOW.
       Otherwise, and when both confidences are 0, the pixel of higher
       confidence passes, the held one on a tie.
     - test=fusion (wrapped range and zero confidences on the shared row)
   * - O3
     - Sixteen iterations without a quadrant stage rotate at most 99.9
       degrees. I = -1000, Q = 100 (174.3 degrees) comes out at 99.9 degrees
       with the amplitude scaled by 0.27, and 45% of the circle fails.
     - medium
     - A quadrant stage negates I and Q and adds 180 degrees when I is
       negative, so the pipeline has CORDIC_ITERATIONS + 1 stages. The phase
       error bound comes from an exhaustive sweep and is stated in the
       specification.
     - test=fusion (phases in all four quadrants, on both axes and at the
       extreme codes), test=saturation
   * - B1
     - The route from the southwest clock pin to the farthest SRAM clock pin
       is about 434 um. That is about 265 ps with LVT clock cells at double
       width, 320 ps behind a clock gate and 395 ps with RVT behind a gate,
       against a plan of 280 ps and a limit of 350 ps.
     - high
     - Insertion delay is planned at 300 ps with LVT clock cells and double
       width and spacing. SRAM clock pins are never gated, the north row
       stands in MX and R180 so that its clock pins face the spine, and the
       chip balances neighbours at 350 ps.
     - scripts/check_clock_tree.tcl, every clock with SRAM pins, SS and FF,
       after the tree and after routing
   * - B2
     - A late offset of up to 150 ps on a read register gives 280 + 150 =
       430 ps of insertion delay, over the 350 ps limit, while the read cycle
       has about 470 ps of slack and needs none.
     - high
     - No late offsets. A read path that is measured to need help gets an
       earlier tap for its bank's SRAM clock pins, which eases SRAM input hold
       and costs write setup.
     - scripts/check_clock_tree.tcl, skew schedule with each offset's path,
       reason and measured slack gain
   * - B3
     - A tree fed from the corner pads the western flops by about 170 ps.
       Padding buffers speed up by 0.52 at FF and repeated wire by 0.77, so a
       tree balanced at SS spreads by about 43 ps at FF, and the 30 ps match of
       clk_cfg to clk_core grows by about 40 ps.
     - medium
     - One trunk runs from the pin to the centre of the core, with balanced
       branches from there, so that padding is small. Skew and the clk_cfg
       match are held at SS and at FF.
     - scripts/check_clock_tree.tcl, skew per domain and clk_cfg against
       clk_core at SS and FF
   * - B4
     - Eleven macros per row take 183.9 um of the 202.7 um in the eastern two
       thirds. That leaves 3.1 um channels for 278 pins each, or needs 226 um
       once 2 um halos are added.
     - medium
     - Rows start near x = 74 um, with 6 um pin channels, 2 um back-to-back
       joints and 2 um halos. The macros obstruct M1 to M4 only, so M5 to M7
       route over them.
     - scripts/check_floorplan.tcl in CI, congestion and overflow at the first
       global route
   * - B5
     - Found at the first placement. The plan's 16 chains of at most 800 flops
       hold 12,800, but the synthesized design has 13,388 registers, so the 13
       clk_core chains hold 921 to 926 flops each.
     - medium
     - Settled. The port list keeps its 16 chains, 13 clk_core, 2 clk_pix and
       1 clk_cfg, balanced within each domain, and the limit is raised to
       1,000 flops a chain. Two more chains would need two more scan port
       pairs, while the longer chain adds only 0.6 us to a load, which takes
       about 4.6 us at 200 MHz with 926 flops in the longest chain.
     - scripts/check_floorplan.tcl (chain lengths, and a chain of 1,001 flops
       as its bad input) in CI
   * - S1
     - At READS = 16 a moving edge gives D = +2000 at phase 0 and -2000 at
       phase 2 in reads 0 to 11, so I clips at 32767 in read 8. Reads 12 to 15
       give -500 and +500, and I ends at 28767 against a true 44000. The final
       field is off the limit, so the pixel is neither counted nor given
       confidence 0, and its wrong phase can win in fusion.
     - high
     - Fixed. Saturation is sticky: once a field reaches plus or minus 32767,
       later adds keep it until the clear, as they keep the invalid code. The
       reference model has the same rule.
     - test=saturation, with this moving-edge case
   * - S2
     - A pixel reset falls just before a clk_core edge. Its clk_core reset
       synchronizer clears asynchronously, so its output falls anywhere in the
       cycle and reaches the reset logic of the FIFO read pointer and its
       synchronizers while the unpacker and sequencer run on. Bits can capture
       0, their next value or a metastable level. The core and configuration
       resets do the same to each other's synchronous paths. Neither RTL
       simulation nor timing analysis sees it.
     - high
     - Fixed. Two plain flops follow the three asynchronously cleared stages
       of every reset synchronizer, and every synchronous reset comes from the
       second, so assertion is clocked as well as release. The minimum reset
       lengths include the two stages.
     - test=resets at the minimum length in each phase against every clock,
       the four-state reset simulation, the clock-domain crossing sign-off
   * - S3
     - Zone 16 is open when the core is reset alone. After the 256-cycle
       sweep the block requests zone 0, and the sensor finishes zone 16, whose
       beats carry zone bits 0000, read 0, step 0, exactly as zone 0 expects.
       Sensor rows 113 onward leave as the top of the image, and zones 32, 48
       and 64 alias the same way. Leftovers from a reset in mid-read abort
       every new frame instead.
     - high
     - Fixed. After the sweep that follows a core reset or an abort, the
       block holds zone sync until the receiver has seen no beat for TIMEOUT
       consecutive cycles. TIMEOUT must exceed the sensor's longest gap within
       a zone.
     - test=resets (a core reset, and a pixel reset held past the sweep,
       with zone 0 open and the sensor finishing it), test=rowlen (abort
       followed by leftover beats); no run opens zone 16 itself
   * - S4
     - Frames run continuously at a ratio of 4:5 when software changes to
       3:4, with a matching scale, in separate writes. A frame start between
       the M1 and M2 writes runs a whole frame at 3:5 with the old scale. Every
       range can be wrong with normal confidence and no error.
     - medium
     - Fixed. A COMMIT register requests the copy. A frame start copies the
       whole set only while COMMIT is pending and otherwise keeps its shadows.
       The first frame start after a core reset copies the whole set always,
       because the registers keep their values through that reset.
     - test=settings (a frame start between two writes keeps the old set, and
       COMMIT brings in the whole new set)
   * - S5
     - In test one clock drives all three clock ports, and in capture
       (scan_en low) FIFO data flops on clk_pix feed clk_core flops through the
       read multiplexer. clk_core arrives at about 300 ps and clk_pix at about
       120 ps, so a flop and multiplexer under 180 ps let new data in before
       the capture edge. Functional mode declares this hold false and shift
       does not exercise it.
     - medium
     - No change to the design. Capture pulses clk_pix apart from clk_core and
       clk_cfg, stated as a rule for pattern generation in the integration
       notes. Shift keeps the one test clock.
     - Swiftlet-DPE integration notes, Section 4. The scan shift simulation
       through every chain and the shift-mode sign-off cover shift.
   * - M1
     - The sign-off mutant check leaves read_late inverted in read_now of
       u_fusion0 alive. At CORDIC_ITERATIONS = 14 every shared-row read is
       the late one, and the mutant drops it and keeps the read of the cycle
       before, from the same address. That read is lost only when a held
       row-7 pair writes in the same cycle, which needs a row-0 pair issued
       in the slot right after a row-7 pair.
     - low
     - No change to the design or the mutant list. Zones finalize one at a
       time, so a row-0 pair reaches fusion at least 23,040 cycles after the
       last row-7 pair, and no sequence at the block's ports shows the
       mutant. The proof assumes this zone order, which is now checked in
       every bench run. A checker bound into both fusion units fails a run
       when a row-0 pair enters in the issue slot after a held row-7 pair,
       or when pairs break the timing that the proof's environment gives.
       The sign-off bench may not bind into the design, so make
       check-zone-order runs every bench run of 1.0 and 1.1 on the RTL with
       the checker, in CI. The sign-off bench itself, on the RTL and on the
       netlists, checks the order at m_axis: a blended row must start at
       least 23,040 cycles after the row before it, because every row takes
       the same number of cycles from fusion to the output.
     - make proof-fusion-read (fusion unit and SRAM against the mutant at
       their ports, through a reset and by induction over eight cycles),
       make test-proof-fusion-read, make check-zone-order (fails test=frame
       on a copy of the RTL whose lane-0 fusion unit takes even pairs as
       held row-7 pairs and odd pairs as row-0 pairs, make
       test-check-zone-order), and the bench's own check at m_axis, which
       fails test=frame on a copy of the RTL whose fusion units pass each
       zone's row 7 straight out
   * - C1
     - ZONES = 3. Beat 100 of lit row 0 in zone 2's final read, popped in
       cycle t, has a wrong zone field, while row 0 is blended with the held
       row. The held pixel at lane 0 pair 90 is saturated and the new one has
       conf 0 (case 4, word range 0, amplitude 180, conf 0). Pair 90 was
       popped at t - 22 and its beat would be valid on m_axis at t + 20. The
       text let the held pairs that had been read leave, without saying what
       read means in time or at which edge the cut takes effect.
     - medium
     - Specification, Sections 7.5 and 4.7. The abort edge ends the faulty
       beat's check cycle (t + 1) and sets the ERROR bit. A beat that dpe_out
       writes into its FIFO at that edge or earlier leaves, and later beats are
       dropped, so at 14 iterations the pairs popped at t - 40 or earlier leave
       and pair 90 does not. A shared-row pixel leaves after an abort by this
       rule alone. The interface, Section 4, names the edge. The wording the
       review proposed would also drop the beat written at that edge, which the
       design keeps.
     - test=sat_range (abort with saturated pixels), test=outstall (tag fault
       in a final read). Since release 1.2.1, test=rowlen and test=outstall
       check the exact last beat of six cuts (row W2)
   * - C2
     - A saturated new pixel at lane 0 pair 95 of lit row 0 is popped at
       t - 11, and beat 100 aborts the frame at t + 1. The pixel reaches the
       confidence unit about 30 cycles after the abort. Whether it adds 1 to
       SAT_COUNT, and whether the faulty beat's own samples count in
       CLIP_COUNT and SAT_COUNT, was not stated, so two designs could differ by
       1 or 2.
     - medium
     - Specification, Section 7.5. An abort flushes nothing. Every beat
       checked at its expected position in the abort cycle or earlier goes
       through finalize and fusion and is counted, whether or not its beat
       leaves. The faulty beat and every later beat never reach the lanes.
       Section 4.7 applies this to held pixels.
     - test=rowlen (short row in a final read at READS = 2), test=outstall
       (tag fault in a final read) and test=sat_range (abort), each comparing
       CLIP_COUNT and SAT_COUNT with the model, which counts every beat before
       the faulty one. Since release 1.2.1 the faulty beat and the beats in
       flight carry clipped taps, and test=resets checks a pixel reset with
       pairs in finalize (row W2)
   * - C3
     - A held pixel with n1 = 0, p1 = 40 and conf 40 has U = 40 and range
       (40 x 13107) >> 20 = 0, and with a saturated new pixel (case 5) the word
       leaves with range 0 and conf 40. A blend of r_h = 0, c_h = 200 with
       r_n = 1, c_n = 1 gives q = 1 and r = 0. The specification said that
       only cases 3 and 4 give range 0, and the interface let a consumer take
       range 0 as no return.
     - medium
     - Specification, Sections 4.6 and 4.7. Only cases 3 and 4 give range 0
       because of saturation, and a pixel that is not saturated has range 0
       when U * RANGE_SCALE is below 2^20, as can a blend. Interface,
       Section 4. Range 0 does not mark saturation, and a word with confidence
       above 0 is never a saturated pixel.
     - documentation only
   * - C4
     - r_h = 500, c_h = 100 and r_n = 600, c_n = 100 give q = 128 and
       r = 550, against the statement that no shared-row pixel takes a
       fraction of a range.
     - low
     - Specification, Section 4.7. A shared-row pixel with a saturated side
       leaves as one of its two pixels, unchanged.
     - documentation only
   * - C5
     - Held pixel not saturated with range 3000, amplitude 5 and conf 0, new
       pixel saturated with range 0, amplitude 250 and conf 0. The first rule
       (both conf 0) returns h, as Table 10 says, but the text said that h
       passes on the tie, which is the third rule and is not reached.
     - low
     - Specification, Section 4.7. Case 7 is passed by the first rule.
     - documentation only. The case itself is in test=sat_range.
   * - C6
     - The confidence unit was listed with the two magnitudes, BG and the
       saturation flag as inputs, yet the range was said to be replaced at its
       input. The range comes from the unwrap unit.
     - low
     - Specification, Section 4.6. The confidence unit carries the unwrap
       unit's range through its two stages, and the range is replaced by 0 as
       it enters wherever the flag is set, so the latency is unchanged.
     - documentation only
   * - C7
     - ZONES = 2, READS = 1, SAT_LEVEL = 0 and every pixel saturated. Counting
       at finalize gives 2 x 8 x 640 = 10,240 a frame, while counting the
       saturated pixels that leave gives 15 x 640 = 9,600. The interface said
       only that SAT_COUNT counts saturated pixels.
     - medium
     - Interface, Section 6. SAT_COUNT counts every pixel that finalize finds
       saturated, once in each zone that finalizes it, held shared-row pixels
       included, so a shared-row pixel saturated in both zones adds 2.
     - test=saturation, test=sat_range (saturated held and new pixels and
       both, SAT_COUNT at its ceiling), each comparing SAT_COUNT with the
       model's count at finalize
   * - G1
     - The tready class keeps +37.9 ps at 0.8 ns on the 1.1 layout only
       because a change file removed two hold buffers (52 ps at SS) that the
       hold repair had put on the m_axis_tready trunk. With them the path
       would read 37.9 - 52 = -14.1 ps. The plan dropped that change and
       relied on the repair that had inserted them.
     - high
     - Specification, Table 25. The tready class is judged after hold repair
       on the grade's own layout, and a removal like the 1.0 change is made
       only if the repair puts buffers there again.
     - R16: the grade's repair put none on the trunk, and the class reads
       +66.7 ps at SS (runs/grade_1250/r16_func_ss_max.rpt); S15 setup at SS
   * - G2
     - The read cycle at 0.8 ns was given as 183 ps from the R15 session,
       which reads it 24 ps kinder than the 1.1 read-cycle report (245.5 ps
       at 1.125 GHz, so 159.3 ps at 0.8 ns). With an SRAM clock pin 50 ps
       after its read registers the cycle keeps 151 ps, against the plan's
       150 ps test.
     - medium
     - Specification, Section 14.3 and Table 25. The read cycle is taken as
       159 ps, and the SRAM taps must stay within 50 ps of the read
       registers. The difference is the basis of the two tables: R15
       counts a read path only where it is its register's worst path, and
       the least read path ends at read_word[9], whose worst path comes
       from the bank select. Timed path by path, both sessions agree.
     - R16 (read cycle +159.7 ps, runs/grade_1250/r16_func_ss_max.rpt),
       runs/paths_1_2/read_cycle_ss.rpt (159.7 ps in S15), S15 setup at
       SS, R18 (both sessions +245.5 ps on u_odd1 into read_word[9] and
       +269.6 ps on u_even1 into read_word[35]; +159.3 ps with the grade's
       constraints)
   * - G3
     - A scheduled offset of up to 150 ps does not fit: insertion delay is
       296.6 ps against 350 ps, so a late offset can take 53 ps at most;
       28,218 endpoints lie within 100 ps of a hold miss at FF; neighbouring
       stages of the CORDIC and background pipelines have the same slack, so
       an offset only moves the miss; and an earlier SRAM tap costs setup at
       the SRAM inputs, which keep 91.8 ps at 0.8 ns, not the 676 ps that
       Section 9 gave.
     - medium
     - Specification, Sections 9 and 14.4. Late offsets within 50 ps,
       earlier SRAM taps within about 85 ps, each checked at FF, and none
       for the pipelined arithmetic. Section 9 gives the measured setup at
       the SRAM inputs.
     - No offset was scheduled (skew schedule of make views RELEASE=1.2);
       make check-clock-tree RELEASE=1.2 (insertion within 350 ps)
   * - G4
     - The TIMEOUT register path from clk_cfg to clk_core (u_csr.cfg_timeout
       to u_zone_seq.expect_step) keeps +32.0 ps at 0.8 ns and had no
       planned fix, while the plan said that every crossing keeps 90 ps.
       clk_cfg arrives 14.7 ps after clk_core at SS, and the 30 ps match
       limit would allow 15 ps more.
     - medium
     - Specification, Tables 24 and 25. A row for the sequencer and its
       TIMEOUT path: synthesis at the target and repair, clk_cfg built to
       clk_core's insertion within 30 ps. "Crossings" now means those with
       clk_pix.
     - R16 (sequencer class +91.1 ps), make check-clock-tree RELEASE=1.2
       (clk_cfg match at SS and FF), S15
   * - G5
     - The rule that every cycle count is kept made the core reset 9
       clk_core cycles, which is 7.2 ns at 0.8 ns, below the 8.0 ns (4
       clk_pix cycles) that the pixel domain needs.
     - medium
     - Specification, Section 14.1. Minimum reset lengths are times: 8.0 ns
       (10 clk_core cycles at the grade) for rst_core_n and rst_pix_n, 6.4 ns
       for rst_cfg_n. The bench applies 8.0 ns to the core and pixel resets
       and, since release 1.2.1, 4 clk_cfg cycles of the run's period to
       rst_cfg_n (row Y1).
     - test=resets at 0.8 ns in S15 (8.0 ns core and pixel resets), and in
       S19 with the 6.4 ns rst_cfg_n pulse
   * - G6
     - Table 23 gave 776 ps for both directions between clk_core and
       clk_cfg. A path captured by clk_cfg carries its 48 ps uncertainty,
       so clk_core to clk_cfg has 752 ps.
     - low
     - Specification, Table 23 gives both rows.
     - documentation only; S15 times both directions
   * - G7
     - Section 14.3 gave +5.0 ps of hold at FF "as at 1.125 GHz" on a
       confidence path. That is the R15 session's figure. The 1.1 sign-off
       reads +3.9 ps on a fusion path.
     - low
     - Specification, Section 14.3 gives both figures.
     - documentation only; S15 hold at FF
   * - G8
     - The power breakdown added 3.2 mW of leakage to groups that already
       hold it (141.7 against 138.4 mW), and the 138 mW lower bound
       ignored the ungated SRAM clock pins.
     - low
     - Specification, Section 14.1. Leakage is given inside the four
       groups, and about 147 mW is expected if the SRAM model charges its
       power by clock edge.
     - S15 power from the workload run at 0.8 ns
   * - G9
     - "IR drop below 2.1%" counts against 0.70 V. Against the 0.63 V of
       Table 20 the scaled figure is 2.28%.
     - low
     - Specification, Section 14.1 gives the drop in mV and the supply.
     - S15 static IR drop
   * - G10
     - Table 24 left out classes (scan ports in functional mode at
       +100.0 ps, the clk_core to clk_cfg paths, the output FIFO, the FIFO
       pointers, the pixel inputs), and R15 had no run record.
     - low
     - Specification, Table 24 lists them; run record r15_grade_plan.rst
       gives the settings and the differences from sign-off.
     - R15
   * - G11
     - The interface and the integration notes gave only the 1.125 GHz
       clocks and tready rule.
     - low
     - Interface, Tables 1 and 3, and integration notes, Table 1, give the
       grade beside 1.125 GHz.
     - documentation only
   * - G12
     - The SLVT share "after synthesis" and the reset-input bound credited
       to Section 2.2 had no source.
     - low
     - Section 2.2 now states the bound. The SLVT share is taken from the
       grade's own runs.
     - R16 synthesis (10.11%), make check-slvt RELEASE=1.2 on the routed
       netlist in the make signoff of S15
   * - W1
     - Every scene of the bench was built with seed 0 in the simulator that
       sign-off runs the bench in: a constructor whose argument is a
       function call received 0, so +seed varied the pixel clock phase and
       the tready pattern but never a scene. Run frame at seeds 1 and 2
       printed the same first-zone digest (a9d24b4d).
     - low
     - The bench passes each scene's seed through a variable and checks it
       after construction, and every run prints its seed and a CRC of its
       first zone's samples.
     - make check-scene-seed (CI; digests 066cbd64 and fac5b797), make
       test-check-scene-seed (fails on the old construction), every bench
       run of S17 to S19 on the RTL and both netlists
   * - W2
     - No run checked the beat at which an abort cuts the output stream,
       nor the counts of a pixel-reset abort with clipped beats in flight
       (rows C1 and C2): the bench accepted any part of a cut frame, so a
       cut one beat late or early, or a count that took the faulty beat's
       samples or missed a pixel finished after the abort edge, passed.
     - low
     - test=rowlen and test=outstall end with three cuts each (a short row,
       a long row and a tag fault) placed with the output streaming, idle
       and with tready held low across the abort edge. The sensor leaves a
       gap before the last pairs, so that the rule of Section 7.5 decides
       every pair at least 6 cycles clear of the crossing's uncertainty;
       the bench checks the exact last beat of the frame against the
       model, that the next beat is the next frame's tuser beat, and
       CLIP_COUNT, SAT_COUNT, ABORT_COUNT and ERROR. test=resets ends with
       a pixel reset in a final read with clipped beats in finalize, its
       counts checked exactly.
     - the faults check in S17 to S19 (tests/faults: the cut one beat late
       and one beat early, the faulty beat counted, SAT_COUNT missing the
       pixels after the abort edge), every bench run on the RTL and both
       netlists
   * - Y1
     - The grade's rst_cfg_n minimum of 6.4 ns was applied by no run: the
       bench held rst_cfg_n for 7.112 ns at either period.
     - medium
     - The bench takes the rst_cfg_n length from the run's period (4
       clk_cfg cycles rounded up to the ps: 7.112 ns at 1.125 GHz, 6.400 ns
       at the grade) and holds the core and pixel resets for 8.0 ns. Each
       reset is applied at its minimum alone, all three together (each
       released at its own minimum), from a seeded random point and in each
       cycle of a crossing, with an access in the first cycle after it ends.
     - test=resets and test=axil at 0.8 ns (6.400 ns) in S19, at
       0.888889 ns (7.112 ns) in S17 and S18
   * - Y2
     - Two timings of the same SRAM read cycle on the 1.1 layout differed
       by 24 ps (R15 +269.6 ps against the read-cycle report's +245.5 ps),
       and the grade's least read slack rested on one of them.
     - low
     - The two tables have different bases: R15 counts a read path only
       where it is the worst path into its register, and the least read
       path ends at read_word[9], whose worst path is the bank select. On
       each path both sessions agree. The report's figure is the least
       read slack on the flow's parasitics, and the specification's 159 ps
       at the grade stands. Sign-off's parasitics read the grade's least
       read cycle at +153.3 ps.
     - R18
   * - Y3
     - The grade's configuration takes DPE_GRADE from the environment,
       because with a mode variable the exceptions check counted each
       crossing exception twice (r16).
     - low
     - None. Without DPE_GRADE the constraints give 1.125 GHz and the sdc
       check fails on the period, and the README states it.
     - S12, S15, S19
   * - Y4
     - Hold at FF is +1.7 ps in the grade, on the lane 1 fusion SRAM's
       write data, against the typical-only SRAM view's hold time.
     - low
     - None in this release, whose layouts are those of 1.2. It is positive
       with OCV and an estimate, and the chip must time the block flat with
       its own margin.
     - S15, S19
   * - H1
     - The plan allowed spare cells in the structure check by name, but tied
       inputs and open outputs are none of its findings (ports on constant
       nets, unread input ports, undriven pins, contending drivers, latches,
       loops), and an allowance that matches nothing fails, so every 1.3
       sign-off would have failed structure.
     - medium
     - No allowance for spares. The 1.3 configuration says why in a comment.
     - structure check of S20 and S21 (7 of 7 passed, no spare entry)
   * - H2
     - The plan set +10 ps at FF but let a class fall below it, while the
       goal bounds the worst endpoint. A 10 ps repair margin would have
       landed near +6.6 ps, and the route stage's loop and hook stopped at
       0 and 5 ps.
     - medium
     - Goal hold_slack_ns of at least 0.010 and no class set aside. The
       margin, the route loop's target and the hook's margin are release
       variables, 14 ps in 1.3 and 5 ps, 0 ps and 5 ps as before in 1.0 to
       1.2, and release 1.3 extracts with OpenRCX as sign-off does, which
       takes the per-endpoint gap from 8.7 ps to 0.35 ps (R21, R22).
     - goals and hold of S21 and S22; the three released final DEF
       checksums in S23 to S25
   * - H3
     - The plan counted the spares in the cell count, which is the
       synthesized netlist's and never holds them. Counted by hand they
       would move the CORDIC sizing figure off its nearest-50,000 choice.
     - low
     - The spares are a count of their own beside the synthesized count,
       which stays the sizing figure (specification, Section 15.3).
     - README targets table (1.3 column), specification Table 27
   * - Z1
     - The flow's SPEF carries 9.3% more capacitance than sign-off's
       extraction of the same DEF, untraced, and the hand-off SPEF is the
       flow's.
     - medium
     - Traced in R21: the router's engine reads 6.6% more than OpenRCX with
       every coupling kept, and sign-off's OpenRCX loses 2.5% by grounding
       small couplings on one net only. Release 1.3 extracts with OpenRCX
       in its route and final stages, so its hand-off SPEF is sign-off's
       extraction. Releases 1.0 to 1.2 keep theirs, and the integration
       notes give the difference per corner.
     - R21, make spef-compare, make views RELEASE=1.3
   * - Z2
     - Hold at FF was set by the route stage's 5 ps margin, with scan
       stitches (QN straight into the next SI) among the worst endpoints,
       so a chip or a later metal change had nothing to spend.
     - medium
     - Release 1.3 repairs hold to 14 ps with 55 ps of setup kept through
       every repair (specification, Section 15.5).
     - S21 and S22 hold at FF, run record R22 (classes before and after)
   * - Z3
     - The block had no spare cells, so any later change needed new cells
       in the base layers, as 1.1 did.
     - medium
     - 64 fixed groups of twelve cells in release 1.3, placed by
       flow/spares.tcl, with a check of their number, kinds, ties, open
       outputs, places and reach.
     - make check-floorplan RELEASE=1.3 (CI on the placed layout, make
       signoff on the final one), make test-check-spares, run record R20
   * - P1
     - A spare flop clocked from "the nearest clock leaf" can take the wrong
       domain or gate: beside group 2 a clk_pix and a clk_core register of
       the FIFO stand within 1 um, and the fusion unit's held_data bits sit
       behind their own clock gate. The added pin also changes every sink
       of that leaf.
     - high
     - Section 15.2 requires a leaf of the same clock behind the same gate,
       never an SRAM tap, and timing of every sink of that leaf again.
     - specification, Section 15.2
   * - P2
     - An added flop left off the chains breaks full scan. The text forgot
       SE, a QN net also feeds logic, and one more flop flips the polarity
       of the rest of its chain.
     - high
     - Section 15.2 gives the stitch steps, SE on a scan_en buffer net, and
       the chain list and patterns that change with the polarity.
     - specification, Section 15.2
   * - P3
     - An added register bit had no rule for its QN-only output, its
       synchronous reset (the cell has none) or hold on the new path.
     - medium
     - Section 15.2 covers the polarity, an AND with srst_n and the hold
       check at FF in both modes.
     - specification, Section 15.2
   * - P4
     - A 2:1 mux, AND4, OR4 and XOR2 fit in one group, against the text's
       two groups, and 369 registers of the placed layout have no second
       group within 30 um.
     - medium
     - Section 15.2 gives the one-group forms and says that a second group
       may stand further than the reach.
     - specification, Section 15.2
   * - P5
     - The tie levels put the AND inputs of AOI21 and the OR inputs of
       OAI21 at their controlling values, so any use with fewer inputs had
       to move a tie.
     - low
     - Every input is tied at its non-controlling level (AOI21 A1 and A2
       high, OAI21 A1 and A2 low), and the check judges the ties pin by
       pin.
     - make check-floorplan RELEASE=1.3 (spare_ties), make
       test-check-spares (tie case)
   * - P6
     - An enable term could not be added from the text: enables are either
       a clock gate's ENA or merged into D logic.
     - medium
     - Section 15.2 gives both forms with their cells and the timing to
       repeat.
     - specification, Section 15.2
   * - P7
     - The reach rule had no distance measure, reference points or stage,
       and its figure was left open.
     - medium
     - Straight-line distance from the register cell's centre to the
       group's area-weighted centre, on the final layout, with the placed
       figure beside it.
     - make check-floorplan RELEASE=1.3 on the final DEF (spare_reach),
       specification Table 27
   * - P8
     - The grid pass guarantees nothing (a 36 um grid and an 18 um snap
       reach 43.5 um), six group pairs stand closer than the stated 12 um,
       and the grid origin was missing.
     - low
     - Section 15.3 says that the reach pass enforces the rule, gives the
       origin, and limits the 12 um spacing to the density pass.
     - specification, Section 15.3
   * - P9
     - Section 11.3 lists M1 as a signal layer while 15.4 allowed M2 to M7
       only, and the scan flop's D, SE and SI pins lie on M2 and V1, not M1.
     - medium
     - Section 15.4 allows the signal layers M1 to M7 and keeps every shape
       of a cell, the flop's M2 and V1 included.
     - specification, Section 15.4
   * - P10
     - The text kept only the M8 and M9 mesh, while followpins, the M5 and
       M6 straps and the supply vias lie in the layers a change may alter,
       and no spare is an antenna diode.
     - medium
     - Every supply shape stays. Antenna rules are met by layers alone.
     - specification, Section 15.4
   * - P11
     - No list of the checks that a metal change must pass, and the plan's
       sign-off rules for 1.3 were left out.
     - medium
     - Section 15.4 lists the checks of a change and Section 15.6 the
       sign-off rules of 1.3. The change flow is not part of 1.3.
     - specification, Sections 15.4 and 15.6
   * - P12
     - The 14 ps margin rested on two worst slacks of two layouts, which can
       sit on different endpoints, and the text asked for 10 ps at every
       corner with readings at FF only.
     - high
     - R22 measured the gap endpoint by endpoint (up to 8.7 ps with the
       router's extraction, 0.35 ps with sign-off's), and release 1.3
       extracts as sign-off does. An endpoint under 10 ps is mended by a
       change file of the ECO stage.
     - R22, S21 and S22 hold at SS, TT and FF in both modes
   * - P13
     - The 55 ps setup floor was not explained: the first 1.3 build read
       +25.5 ps before hold repair, and the text did not say which margin
       wins or bound the route rounds.
     - medium
     - Section 15.5 explains the +25.5 ps (above the 5 ps setup margin, so
       nothing was repaired), names each stage's setup target, lets setup
       win and bounds the rounds at two.
     - specification, Section 15.5; R22
   * - P14
     - The hold-buffer share had no defined numerator or denominator.
     - medium
     - Section 15.5 defines both, as scripts/check_hold_buffers.tcl counts
       them.
     - make check-hold-buffers RELEASE=1.3 in make signoff
   * - P15
     - The 1.3 synthesized count, the ceiling and the fate of
       CORDIC_ITERATIONS were not given, and nothing checked that the
       spares survive into the final layout.
     - low
     - Section 15.3 gives them, and the floorplan check runs on the final
       DEF as well.
     - specification Table 27, make check-floorplan on the final DEF in
       make signoff
   * - P16
     - The group numbering was undefined, the trunks' extra 5 ps
       unexplained, and wide enables had no drive rule.
     - low
     - Section 15.2 defines the numbering (west to east, then south to
       north) and the drive, and Section 15.5 the trunks' 5 ps.
     - specification, Sections 15.2 and 15.5
   * - Q1
     - Hold buffers take 8.78% of the cell area against the 10% budget, and
       5,172 of the 10,579 sit on scan stitches, because chains are stitched
       at placement, before the clock tree, so consecutive flops of a chain
       often hang on different leaves.
     - medium
     - None on 1.3 and its metal changes, whose base layers are frozen.
       Release 1.5 orders the chains by clock leaf after the clock tree
       (specification, Section 17.2), and the hold-buffer check reports the
       hold buffers by class.
     - make check-hold-buffers RELEASE=1.5 on the final layout of run R32:
       2.64% of the cell area, 279 cells and 17.2 um2 on scan stitches;
       1.4 keeps 8.78% (no cell changed)
   * - Q2
     - The 1.3 release run ended with one failed step: the disk filled during
       the grade's sign-off (S25). make signoff neither checked free space
       first nor dropped what later steps no longer read, and the next run
       signs off five layouts.
     - low
     - make signoff checks free space first and fails with the figure,
       samples the file system every 30 s and prints the peak, and drops a
       finished sign-off run's scratch (fault copies, compiled benches, DRC
       windows, DEF copies) before the next run.
     - the 1.4 release run (run record r26)
   * - Q3
     - The README was 18.5 kB, with two layout pictures and a release-by-
       release account ahead of the targets table.
     - low
     - The README opens with the design, one picture of the release to
       take and the targets table of the releases offered (1.4, 1.3 and the
       grade); history is in the release notes.
     - the 1.4 README
   * - Q4
     - ID reads 0x44504531 in every release, although 1.1 changed what
       leaves for a saturated pixel, so software cannot tell the 1.0
       function from the 1.1 function by register.
     - medium
     - The released layouts keep their ID. Release 1.4 reads 0x44504532,
       and the integration notes give each release's ID and what it cannot
       distinguish.
     - the 1.4 bench (every run reads ID, also after each reset); mutants
       id_bit0 and id_bit1
   * - Q5
     - The route stage's repair hook still prices its rounds on the router's
       extraction in 1.3, so its repairs overshoot and the OpenRCX rounds
       after it check them.
     - low
     - None on 1.3, and release 1.4 runs no repair. Release 1.5 prices the
       hook's rounds on OpenRCX in the route stage and in a second session
       that reads the modes on the extracted wires (specification, Section
       17.3).
     - route.log and route_session.log of run R32 (one kept round in each,
       hold +10.5 ps at FF after both)
   * - K1
     - The plan let the saturation OR go after the stage-2 register if that
       left more slack. There stage1_sat already holds the next pixel's
       bit: with A, B, C in a lane and only B saturated, A leaves with 255
       and B with its clipped amplitude, and an RTL patch written for that
       point has the same shift, so equivalence cannot see it.
     - high
     - The OR is the clamp's overflow term ahead of out_amp in both
       confidence units, in the RTL patch and at the gate level. Its setup
       at SS went from +254.3 to +223.2 ps (unit 0), so no fallback was
       needed.
     - test=sat_range frame 0 (alternating saturated and clean pixels at
       AMP_SHIFT 9); mutant mark_late
   * - K2
     - The plan proved the gate change on the placed 1.3 database, whose
       netlist lacks the final repair and hold buffers, so a pin query
       could resolve to another driver and the proof would cover a netlist
       that does not ship.
     - medium
     - The change runs on the 1.3 final database only, and the 1.4 build
       proves its final netlist equal to the patched RTL (equiv_final) and
       fails otherwise. The equivalence checker needed its hints' register
       names fitted to the netlist, whose amplitude and confidence flops
       come from the 1.3 synthesis (tools/fit_hints.py).
     - make final RELEASE=1.4 (equiv_final), make test-equiv-final (the 1.3
       netlist fails with a difference found), sign-off's equiv
   * - V1
     - Section 16.3 said the bit-1 read path ends in clk_cfg with 1.78 ns to
       spare, but its read value also gathers counters launched on
       clk_core, which are timed at one core period.
     - medium
     - Section 16 gives the worst setup path to s_axil_rdata[1] with its
       start (u_zone_seq.frame_count[1], clk_core): +495.2 ps before and
       +450.9 ps after the change at SS.
     - make change-timing RELEASE=1.4 (run record r25)
   * - V2
     - At the reset value of AMP_SHIFT (4) a saturated pixel's amplitude
       already clamps to 255, so the change shows only at AMP_SHIFT 7 or
       more, and a bench at the default settings cannot catch a missing or
       misplaced mark.
     - medium
     - Section 16.1 states the range. test=sat_range runs frame 0 at
       AMP_SHIFT 9, where no amplitude reaches 255 before the mark.
     - mutants one_lane and mark_late, caught in test=sat_range
   * - V3
     - Table 29 and Section 16.7 held no figures, and the hold of the one new
       short path (stage1_sat through the NAND2 to out_amp D) was not
       given.
     - medium
     - Filled from S27 and the change-timing run. The path holds +39.9 ps at
       FF in both modes.
     - S27, run record r25
   * - V4
     - The scan chains are those of 1.3, but the capture responses of the
       amplitude registers and read-data bits 0 and 1 change, so 1.3 test
       patterns would fail good 1.4 parts.
     - medium
     - The integration notes say that capture patterns must be generated
       from the 1.4 netlist.
     - integration notes, release 1.4 section
   * - V5
     - stage1_sat's QN nets, rerouted by the change, also feed the scan
       stitch to the next flop through hold buffers, which the changed
       endpoints did not cover.
     - low
     - The change-timing run reports every path from the two stage1_sat
       flops in both modes: hold at FF went from +17.8 to +25.6 ps.
     - make change-timing RELEASE=1.4
   * - V6
     - "A saturated pixel is never blended" is not what fusion does: a
       saturated side enters the blend with weight 0 (or 256), so the
       other pixel leaves exactly.
     - low
     - Section 16.1 is worded that way.
     - test=sat_range shared-row cases in both lanes
   * - V7
     - The bit-1 gate change is right only if the synchronous reset sits in
       the AO32's load enable (A2, A3) and not in the read value (A1),
       because the ID select is 1 for the whole reset (read_word resets
       to 0).
     - low
     - Section 16.3 says so. The proofs cover the reset of every register
       (sign-off's equiv: 13,388 registers' resets and sets).
     - equiv_final, sign-off's equiv, test=resets ID reads
   * - V8
     - Section 16.6 called M1 to M7 and V1 to V6 the layers that may change,
       which invites the plan's failing configuration, since the frozen
       check's layers key names layers that must stay; V9 and Pad were not
       held.
     - low
     - Section 16.6 says what the key holds. It holds V7, M8, V8, M9, V9
       and Pad. The other sections of the DEF are compared with 1.3 by
       scripts/net_diff.py in the change's run record.
     - S27 frozen check, run record r24
   * - V9
     - What counts as a rerouted net was not defined.
     - low
     - The sign-off figure counts the 17 touched nets, the six new ones
       included (S27); run record r24 lists them by name.
     - S27 goals
   * - V10
     - The K1 wording ("back to back along a row") holds within a pair of a
       lane only; between pairs the crossing FIFO can leave gaps.
     - low
     - Section 16.2 words the rule per pair.
     - mark_late, caught in six runs
   * - V11
     - The antenna sentence presented the lack of diodes as a trait of the
       spares, while the kit has no antenna rules at all, so no antenna
       check can find anything.
     - low
     - Section 16.4 says so and gives the exposure instead: the new wiring
       lies on M2 to M5, 173.6 um in all, the longest net 34.6 um.
     - sign-off's antenna check (N/A: the kit has no antenna rules)
   * - D1
     - The 1.4 release run passed 114 of 115 steps. The four-state reset
       check of 1.4 still expected the old ID and failed. With the check
       fixed it passed alone on the same build, but no single run has
       passed every step on one commit since.
     - medium
     - The next release run repeats every check of every release from a
       clean checkout with an empty build folder.
     - the 1.5 release run (145 of 145 steps, run record r30)
   * - D2
     - Plan Section 13 gave the frozen check's layers key as the signal
       metals, while the key names the layers that must stay unchanged, so
       every wire of the change failed it.
     - low
     - A fault of the plan. The 1.4 configuration holds V7, M8, V8, M9, V9
       and Pad and says why.
     - S27 and S28 frozen check (run record r24)
   * - D3
     - The README was 14.4 kB, with a command table of 20 rows beside the
       targets of three releases, still longer than a short README (Q3 in
       part).
     - low
     - The README keeps the commands that a user of the block runs (make
       ci, make signoff, make final and make views with RELEASE), and the
       rest is in the documents.
     - the 1.5 README
   * - D4
     - The Makefile had grown to 1,712 lines, with every release's
       selection in one conditional chain, so a change for one release had
       to be read against all six.
     - low
     - One make include per release for its variables (make/release-1.0.mk
       to release-1.5.mk). make -p prints the same variables for 1.0 to
       1.4 as before the move, and the five released final DEFs rebuilt to
       their checksums on a clean clone of commit 59bd699 (17 min for all
       five).
     - make check-released-defs and its bad input in make signoff
   * - D5
     - The release run took 221 min for five sign-offs run one after
       another, and a sixth brings it past four hours.
     - low
     - Every release is still signed off by make signoff (E3). SIGNOFF_JOBS
       sets how many sign-off runs go side by side, two where memory and
       the free-space check allow. On the 48 GB host one run took about
       26 GB (S33), so the 1.5 release run kept one at a time and took
       227.5 min for six releases.
     - the 1.5 release run's time and peak disk
   * - E1
     - The plan swapped every SLVT cell whose paths kept the setup goal plus
       15 ps, each judged alone. A path at +66 ps through three such cells
       loses about 18 ps and ends under the +50 ps goal, and a swapped cell
       in a clock gate or tree delays every flop behind it at FF, where hold
       repair left about +10 ps.
     - medium
     - The recovery is a stage of its own before the change stage. Swaps go
       one at a time, most setup slack first, with timing updated after
       each. A swap is undone when a pin of the cell or of its input nets'
       drivers falls under 65 ps of setup or the 10.5 ps hold target in any
       of the four scenes, when an endpoint in the fanout of its input nets
       falls under either having lost slack, or when a slew or capacitance
       violation appears. Cells with a pin on a clock of either mode, and
       clock gates, are left out. The stage fails on setup under 50 ps at
       SS, hold under 10.5 ps or any electrical violation, and leaves no
       database then (specification, Section 17.4).
     - make test-check-recover; recover.rpt of run R32 (5,348 of 6,263
       swaps kept, 357 SLVT cells on the clock network left out, setup
       +65.0 ps at SS, hold +10.5 ps at FF); the 1.5 sign-off's setup and
       hold goals
   * - E2
     - After the post-tree reorder the chains of the placed database are
       no longer those that ship, so CI's placement check and a shift
       simulation of a placed netlist pass a chain of 1,004 flops, a split
       synchronizer pair or a scan_out gate left on the old last flop.
       Equivalence holds scan_en at 0 and cannot see chains.
     - medium
     - The chain checks (ports and count per domain, at most 1,000 flops,
       balance, synchronizer order, scan_out gate on the last flop, no
       spare flop, coverage) and the shift simulation run on the 1.5 final
       netlist in make signoff, each with a bad input. That netlist is the
       hand-off's scan-inserted netlist, and each scan port serves the
       domain that it serves in 1.4.
     - make check-chains (nine items pass on the final netlist of run
       R32), make test-check-chains and make check-scan on the final
       netlist, in make signoff
   * - E3
     - The first draft let make signoff sign off only the releases that a
       chip can take and hold 1.0, 1.1 and 1.3 to their DEF checksums. A
       checksum covers no GDS merge, DRC, LVS, bench, mutants or project
       script, so a bench or script change would reach those releases only
       in an occasional full run.
     - medium
     - make signoff signs off all six releases, as before, and also holds
       the five earlier final DEFs to their checksums. Runs may go two at
       a time (D5).
     - the 1.5 release run
   * - E4
     - A synchronizer's two stages must stay consecutive, while the reorder
       keeps each leaf's flops consecutive. With four first stages on one
       leaf and four second stages on another, no order meets both rules.
     - low
     - The two stages of a synchronizer count as one unit on the first
       stage's leaf (specification, Section 17.2).
     - chain_sync of make check-chains on the 1.5 final netlist (26 first
       stages, each followed by its second); the reorder's own check
   * - F1
     - A synchronizer pair whose stages hang on two leaves breaks "the
       flops of one leaf are consecutive" as worded, since the second stage
       sits inside the run of its first stage's leaf.
     - high
     - Section 17.2 counts the second stage on its first stage's leaf for
       that rule, as the reorder and its check read it. The stitch out of a
       second stage on another leaf is one more leaf change, and hold repair
       covers it.
     - the reorder's own check and make test-check-scan-reorder (case
       sync_split); chain_sync of make check-chains on the 1.5 final
       netlist
   * - F2
     - The recovery stage was to fail on any miss of the goals of Section
       17.5, which include the shares, the cell area and the power of the
       workload. The stage cannot measure all of these, so it could never
       pass.
     - high
     - The stage fails on timing, slew and capacitance misses alone. The
       shares, the area and the power are judged by sign-off and the
       project's checks.
     - make test-check-recover (setup goal, slew limit, missing SPEF,
       missing layout)
   * - F3
     - Leaves are ranked by nominal late arrival at FF, without the
       derates and the common-path credit of sign-off, so a change counted
       as later to earlier can still need hold cells.
     - medium
     - None in the ordering. What it leaves is measured, as 279 stitch
       hold cells (17.2 um2) in the final build against 5,172 (400.1 um2)
       in release 1.3.
     - the hold-buffer classes of the final build (run R32)
   * - F4
     - "Where the route allows" had no measure, and the stitch wire had no
       bound, so the text admitted any order.
     - medium
     - Section 17.2 states the algorithm (strips by x, a path north and
       back south through each strip, 40 um bands, falling arrival at FF
       within a band) and the band trial. The stitch wire fell from 39.7 to
       34.3 mm.
     - cts/scan_reorder.rpt of each 1.5 build
   * - F5
     - The power bound has no headroom: it is release 1.4's figure, which
       S28 read as 138.801 mW.
     - medium
     - Section 17.5 names the sources of the saving (fewer hold buffers and
       lower leakage), and the figure is sign-off's (138.2 mW).
     - the power_mw goal of the 1.5 sign-off
   * - F6
     - The hold slack of a stitch within one leaf was not derived, so it
       was open how many such stitches still need a cell.
     - medium
     - On the tree database of run R26, before repair, the hold slack at
       the scan inputs at FF peaks between 14 and 18 ps, so at 10.5 ps few
       stitches within a leaf need a cell.
     - the stitch class of the final build (279 cells)
   * - F7
     - chain and chain_scan_out_gate as worded fail a correct netlist,
       which has output buffers, hold cells and scan_en buffers on the way.
     - medium
     - The check walks through buffers and inverters on both sides of the
       scan_out gate and along every stitch.
     - make check-chains passing on the final netlists of 1.3, 1.4 and 1.5
   * - F8
     - The SLVT bound of 6.0% might be out of reach.
     - medium
     - The recovery took the share from 10.85% to 2.08% of the stage's
       cells, and the final netlist has 2.20%.
     - make check-slvt at 6.0% on the 1.5 final netlist
   * - F9
     - The worked example of Section 17.4 (a path at +66 ps through three
       cells, each swap allowed alone) contradicted rule 3, which undoes a
       swap that leaves a path under 65 ps.
     - low
     - The example is a path at +70 ps through five cells of 5 ps each.
     - recover/swaps.rpt
   * - F10
     - The recovery's hold bound was sign-off's 10 ps goal, not the repair
       margin, so swaps could spend the margin kept for sign-off.
     - low
     - The bound is the release's hold target, 10.5 ps (HOLD_TARGET).
     - recover.rpt (hold goal 10.50 ps)
   * - F11
     - The margin derivation left open which layout and which endpoints
       it reads, and what the margin is when the gap is negative.
     - low
     - The margin is 10 ps plus the largest gap over the endpoints within
       20 ps on the first 1.5 layout, and at least 10 ps. That layout (run
       R26) was built with 14 ps. make hold-gaps runs again on the final
       layout in make signoff.
     - hold_gaps_15 in make signoff
   * - F12
     - Delay per area was given without the slew, load and edge at which
       it is read.
     - low
     - Input slew 10 ps, load 1 fF, slower edge (scripts/hold_cells.py).
       All four HB cells are freed, so a small deficit takes HB1xp67. The
       RVT cells stay barred.
     - the hold cell trial (runs R27 and R28, run record r27)
   * - F13
     - Rule 1 of Section 17.4 named clock muxes, which the design does not
       have.
     - low
     - The stage finds the cells on the clock network by the clocks at
       their pins and reports them, and the text says so.
     - recover.rpt (14,341 cells on the clock network, 357 of them SLVT)
   * - F14
     - Table 37 dropped the class "SI and D pins together" of release 1.3,
       1,464 cells in run R22, without saying where those cells go.
     - low
     - A hold cell whose chain ends at scan inputs and at other pins takes
       the class of those pins, and the check prints how many such cells
       reach scan inputs (1,464 in 1.3, 4 in 1.5).
     - make check-hold-buffers
   * - F15
     - Each bad input was to fail its item alone, but some faults break
       two rules: two clk_pix chains joined into one of 1,065 flops also
       leave clk_pix a chain short.
     - low
     - make test-check-chains lists the items that each bad netlist must
       fail together.
     - make test-check-chains
   * - F16
     - Nothing kept the ends of a chain near its ports.
     - low
     - The path north and back south through each strip brings both ends
       of a chain near the strip's south end, where the ports lie.
     - the shift-mode port timing of sign-off
   * - F17
     - Rule 6 (only the scan_out gates move) cannot hold exactly, since
       legalization moves neighbours to give a moved gate a site.
     - low
     - Section 17.2 says that the gates are placed beside the new last
       flops and that the legalization after repair moves what it must.
       Buffers left driving nothing are removed (none in release 1.5).
     - cts/scan_reorder.rpt (16 gates moved, 0 buffers removed)
   * - F18
     - The cell area bound leaves 47 um2 for a new synthesis and repair to
       differ.
     - low
     - The project's count of the final layout gives 9,399.4 um2, and
       sign-off's cell_area_um2 is 9,399.4 um2.
     - the cell_area_um2 goal of the 1.5 sign-off
   * - F19
     - "Every round on OpenRCX" cannot hold for the repair on global
       routes, which runs before any wire exists to extract.
     - low
     - Section 17.3 says that every round after detailed routing, the
       hook's included, is priced on OpenRCX, and that the repair on global
       routes uses the router's estimate.
     - route.log and route_session.log of run R32
