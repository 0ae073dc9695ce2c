==========================
Swiftlet-DPE specification
==========================

1 Design overview
=================

Swiftlet-DPE turns the two-tap samples of a 640 by 480 iToF sensor into depth
pixels. A line illuminator lights one stripe of eight rows (a zone) at a time,
and the sensor reads each zone as eight phase steps, two modulation frequencies
at four phases each, up to 16 times. Every read starts with the two unlit guard
rows that border the stripe. The block subtracts the guard-row background from
every lit sample, accumulates I and Q per pixel and frequency in SRAM, and on
the zone's last read converts the sums into range, amplitude and confidence.
Adjacent zones share one sensor row, which is blended by confidence, and the
depth image leaves in raster order on AXI4-Stream.

The block is one flat level, swiftlet_dpe, built in ASAP7 for 1.125 GHz at the
SS corner (0.63 V, 100 C). It holds about 50,000 standard cells and 24
fakeram_256x64 macros. It is not partitioned, because the accumulate loop joins
the lane logic and 20 macros in one three-cycle read-modify-write that a
partition boundary would cut.

The data path runs from west to east through the units of Table 1. Each module
is one file, and the instance names are those of the top level.

.. table:: Table 1. Units

   ==================  =================================  ==========  ===============================================
   Unit                Module and instances               Clock       Function
   ==================  =================================  ==========  ===============================================
   Pixel receiver      dpe_pix_rx (u_pix_rx)              clk_pix     registers the pixel bus, writes the FIFO
   Crossing FIFO       dpe_cdc_fifo (u_cdc_fifo)          both        112 bits, 8 entries, Gray pointers
   Unpacker            dpe_unpack (u_unpack)              clk_core    pops one beat per even cycle, splits the lanes
   Background          dpe_background (u_background0/1)   clk_core    guard-row sums, subtraction, tap difference
   Accumulate lane     dpe_accum_lane (u_accum_lane0/1)   clk_core    even and odd banks, read-add-write, clear
   CORDIC              dpe_cordic (u_cordic0_f1 ...)      clk_core    phase and magnitude, four pipelines
   Unwrap              dpe_unwrap (u_unwrap0/1)           clk_core    two-frequency unwrapping to range
   Confidence          dpe_confidence (u_confidence0/1)   clk_core    amplitude against background
   Fusion              dpe_fusion (u_fusion0/1)           clk_core    shared-row SRAM, blending by confidence
   Output              dpe_out (u_out)                    clk_core    raster merge, 16-entry FIFO, register slice
   Zone sequencer      dpe_zone_seq (u_zone_seq)          clk_core    zone sync, tag checks, sweep, shadows, status
   Control registers   dpe_csr (u_csr)                    clk_cfg     AXI4-Lite slave and register file
   ==================  =================================  ==========  ===============================================

Four wrappers hold the cells that synthesis must keep as they are:
dpe_sram_256x64 (one fakeram_256x64), dpe_clock_gate (one
ICGx2_ASAP7_75t_L), dpe_sync (two-stage synchronizer) and dpe_reset_sync.
The ports and registers are specified in the Swiftlet-DPE interface, and the
chip's obligations in the Swiftlet-DPE integration notes.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Three clocks enter the block, as Table 2 lists. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps.

.. table:: Table 2. Clocks

   =========  =================================  =========  ===========  ======================================
   Clock      Source and pin                     Frequency  Period       Relation
   =========  =================================  =========  ===========  ======================================
   clk_core   chip PLL, south edge, west end     1.125 GHz  888.889 ps   reference
   clk_cfg    same PLL, pin beside clk_core      562.5 MHz  1777.778 ps  synchronous 1:2, phase-aligned at pins
   clk_pix    sensor receiver, west edge         500 MHz    2000 ps      asynchronous to both
   =========  =================================  =========  ===========  ======================================

Paths between clk_core and clk_cfg are timed in both directions as synchronous
paths of one clk_core period, so no synchronizer stands between them. Crossings
to and from clk_pix use the Gray-pointer FIFO and dpe_sync instances
(u_sync_accept, u_sync_active, u_sync_drop). Their paths are bounded by a
maximum delay of one clk_core period, with the hold side false.

A free-running phase bit in the sequencer splits clk_core cycles into even
(phase 0) and odd ones. It is cleared by the core reset and toggles every
cycle. Lanes issue pairs only in even cycles.

2.2 Reset synchronizer and domains
----------------------------------

Each reset input is active low and asynchronous. It enters its domain through a
dpe_reset_sync, which holds three flops with asynchronous clear followed by two
plain flops. The plain stages make both the assertion and the release of the
synchronized reset (srst_n) synchronous to the clock, so that no logic sees an
edge that starts at an asynchronous port. The three cleared stages are the only
asynchronous flops in the design, and every other flop resets synchronously
from srst_n. After an assertion srst_n is low within two clock edges. After a
release it rises on the fifth edge, or on the sixth when the release falls
inside the first stage's recovery window. In test_mode the synchronizer is
bypassed and srst_n follows the reset port. The reset inputs are timed to
the three cleared stages with a maximum delay of one clk_core period, so
that an assertion reaches every synchronizer of a reset within one core
cycle.

Four synchronizers make the reset domains of Table 3.

.. table:: Table 3. Reset domains

   ==============  ========  =========================  ===================================================
   Reset           Clock     Source                     Logic it clears
   ==============  ========  =========================  ===================================================
   core_srst_n     clk_core  rst_core_n                 all clk_core logic apart from the FIFO read side
   fifo_rd_srst_n  clk_core  rst_core_n AND rst_pix_n   FIFO read pointer and its pointer synchronizers
   pix_srst_n      clk_pix   rst_core_n AND rst_pix_n   receiver, DROP_COUNT, FIFO write side
   cfg_srst_n      clk_cfg   rst_cfg_n                  dpe_csr: AXI4-Lite slave, registers, COMMIT pending
   ==============  ========  =========================  ===================================================

The core domain holds the shadow registers, the error bits and every status
counter apart from DROP_COUNT. Because both sides of the crossing FIFO take the
AND of the core and pixel resets, either reset clears the whole FIFO while both
clocks run (Section 2.4), and both pointers stay cleared until both resets have
been released.

2.3 Each reset alone and together
---------------------------------

Table 4 gives what each reset clears and what keeps running.

.. table:: Table 4. Effect of each reset

   ================  ======================================  =========================  ==============================================
   Reset             Cleared                                 Keeps running              Outcome
   ================  ======================================  =========================  ==============================================
   rst_core_n alone  core, FIFO, receiver, DROP_COUNT        registers and AXI4-Lite    frame lost, outputs idle, then sweep and quiet
   rst_pix_n alone   receiver, FIFO, DROP_COUNT              core, registers            PIX_RESET abort in the zone state, else none
   rst_cfg_n alone   registers, COMMIT pending, AXI4-Lite    core, receiver, frame      frame completes, no next frame (ENABLE is 0)
   all together      everything                              nothing                    as at power-up
   ================  ======================================  =========================  ==============================================

A core reset clears the receiver and its drop counter as well, because the
receiver's reset is the AND of both resets. A core reset leaves COMMIT pending
as it was. After a core reset the outputs stay idle until the sweep
(Section 7.1) and the quiet period (Section 7.6) are over, and the first frame
start copies every shadowed register whether or not COMMIT is pending, so that
the shadows again match the registers. That copy clears a pending COMMIT. A
core reset does not count as an abort.

The core sees a pixel reset alone as fifo_rd_srst_n falling while core_srst_n
is high. In the sequencer's zone state, which lasts from the zone sync of a
frame's zone 0 until the last beat of its last zone or an abort, this raises
the PIX_RESET error and runs the abort of Section 7.5. In every other state
(drain, abort wait, sweep, quiet period and idle) a pixel reset clears the
receiver and the FIFO and nothing else. When the two resets are asserted
together, fifo_rd_srst_n may fall one cycle before core_srst_n, and a PIX_RESET
error that this raises is cleared by the core reset in the next cycle. When
they are released at different times, the core may leave reset while the FIFO
read side is still held. This raises no error, and the sequencer starts no
frame until the FIFO read side is out of reset.

A configuration reset alone sets every register to its reset value and clears
COMMIT pending. The frame in progress keeps its shadows and completes, and the
shadows keep their values until a frame start finds COMMIT pending. TIMEOUT is
live, so the core uses its reset value (0x1000) at once. CTRL.ENABLE is 0 after
the reset, so no new frame starts until software sets it again. The core's
status and counters are not disturbed, and DROP_COUNT reads the receiver's
count again after the synchronizer has refilled.

No port accepts a transfer while the logic behind it is in reset. The
Swiftlet-DPE interface, Section 8, gives the port behaviour in and after each
reset.

2.4 Minimum reset length
------------------------

A reset must stay low until every domain that it clears has taken its
synchronous reset. Table 5 derives this in cycles of the clock of each domain.
The assertion clears the three asynchronous stages at once, the two plain
stages take two edges to pass it to srst_n, and the logic clears on the next
edge. One cycle is added for the unknown phase of the assertion against the
clock.

.. table:: Table 5. Minimum reset length

   ==============================================  =========  =========  =========
   Step                                            clk_core   clk_cfg    clk_pix
   ==============================================  =========  =========  =========
   edges until srst_n is low (plain stages)        2          2          2
   edge at which the logic clears                  1          1          1
   margin for the phase of the assertion           1          1          1
   cycles per cleared clock                        4          4          4
   time                                            3.56 ns    7.11 ns    8.00 ns
   rst_core_n (clears clk_core and clk_pix)        9 cycles   none       4 cycles
   rst_pix_n (clears clk_core and clk_pix)         9 cycles   none       4 cycles
   rst_cfg_n (clears clk_cfg)                      none       4 cycles   none
   ==============================================  =========  =========  =========

rst_core_n and rst_pix_n must therefore stay low for at least 8.0 ns, which is
4 clk_pix cycles and 9 clk_core cycles. rst_cfg_n must stay low for at least
7.11 ns, which is 4 clk_cfg cycles. Both FIFO sides are then in reset together
for at least one edge of each clock. A shorter pulse is outside this
specification. The lengths count rising edges of running clocks, so clk_pix
must run while rst_core_n or rst_pix_n is low, at power-up too. clk_pix may
stop only while no zone is open.

2.5 Modes
---------

Two modes are signed off, as Table 6 lists.

.. table:: Table 6. Modes

   =====  =====================================================================  =======  =========
   Mode   Clocks                                                                 scan_en  test_mode
   =====  =====================================================================  =======  =========
   func   clk_core, clk_cfg and clk_pix as in Table 2                            0        0
   shift  one 200 MHz test clock, clk_scan (5.0 ns), on all three clock ports    timed    1
   =====  =====================================================================  =======  =========

The corners are the kit's SS, TT and FF, with 5% OCV on cells and nets. The
SRAMs have a typical view only and carry 10%. In shift mode scan_en is timed
as a test input against clk_scan, because it changes between the last shift
edge and the capture edge (Section 11.2). Scan capture is not a timed mode of
its own. It pulses clk_pix apart from clk_core and clk_cfg, because the hold
checks between clk_pix and the other clocks assume one edge on all three
pins (Swiftlet-DPE integration notes, Section 4).

3 Pixel word and tag
====================

A beat on pix_data[95:0] holds four pixels of the same row. Pixel i (0 to 3) of
beat k is column 4k+i. Its tap A is pix_data[24i+11:24i] and its tap B is
pix_data[24i+23:24i+12], both 12-bit unsigned. A row is 160 beats.

The tag pix_tag[15:0] gives the position of the beat, as Table 7 lists.

.. table:: Table 7. Pixel tag

   =======  ==============  ================================================
   Bits     Field           Value
   =======  ==============  ================================================
   15       start of row    1 on the first beat of a row, else 0
   14       guard row       1 on guard rows, 0 on lit rows
   13:11    row index       guard row 0 or 1, lit row 0 to 7
   10:8     phase step      0 to 7
   7:4      read index      0 to READS-1
   3:0      zone            zone[3:0]
   =======  ==============  ================================================

Within a zone, each read r from 0 to READS-1 holds the steps s from 0 to 7 in
turn, and each step sends guard row 0, guard row 1 and then lit rows 0 to 7.
Guard row 0 of zone z is sensor row 7z, guard row 1 is sensor row 7z+9, and
lit row j is sensor row 7z+1+j.

The sequencer knows the expected position of every beat, and the unpacker
counts the pairs of each row from its start of row. A start of row before the
row's 160 beats are complete is a row-length fault (short row), and so is a
beat after the 160th without a new start of row (long row). A beat that makes a
row short or long sets ROW_LENGTH alone, whatever its other fields. TAG is set
by a beat that makes no row-length fault and differs from its expected position
in any other field. The pair count runs on from the previous zone, so a zone
whose first beat lacks its start of row gives a row-length fault after a
complete row and a tag fault otherwise, as after a core reset. The unpacker
drops every beat past pair 159, so no address beyond the bank is formed.

4 Data path numerics
====================

The reference model and the RTL agree bit for bit on everything in this
section.

4.1 Lanes
---------

Lane L (0 or 1) takes pixels 2L (the even column, or even pixel) and 2L+1 (the
odd column) of each beat. Its pair index k is the beat's index in its row,
0 to 159. The unpacker passes the four taps of each lane as
{odd B, odd A, even B, even A}.

4.2 Background
--------------

Each lane keeps one background word per pair k at SRAM address k. The word
holds four fields of 14 bits, each a clip flag (bit 13) above a 13-bit sum.

.. table:: Table 8. Background word

   ======  =====================
   Bits    Field
   ======  =====================
   13:0    even column, tap A
   27:14   even column, tap B
   41:28   odd column, tap A
   55:42   odd column, tap B
   63:56   zero
   ======  =====================

Guard row 0 writes each field as {raw >= SAT_LEVEL, raw} and reads nothing.
Guard row 1 reads the word and writes {flag OR (raw >= SAT_LEVEL), sum + raw}.

A lit sample of a column uses the word read for it. With sum_A and sum_B the
column's two sums and A and B its raw taps::

   half_A = sum_A >> 1                 half_B = sum_B >> 1
   a = A - half_A                      b = B - half_B           (14-bit signed)
   D = a - b                           S = a + b                (D in -8190..8190)
   BG = sum_A + sum_B                  (14-bit unsigned, 0..16380)

The sample is invalid when A >= SAT_LEVEL, B >= SAT_LEVEL, or either clip flag
of its column is set. Each invalid lit sample adds 1 to CLIP_COUNT (16 bits,
saturating), counted over both pixels of both lanes.

The lane adds max(S, 0) of every valid lit sample into a 32-bit saturating
intensity total for the zone. A zone completes with the last lit sample of its
final step, and INTENSITY then takes the sum of both lanes' totals, saturating
at 2^32-1. A zone aborted before its last beat has been accepted never
completes and leaves INTENSITY as it was.

4.3 Accumulation
----------------

Pixel (lit row r, pair k) has index 160r+k. Its word lies in SRAM index/256 (0
to 4) at address index mod 256, in the bank of its parity (even or odd pixel)
of its lane. The word holds I1 in bits 15:0, Q1 in 31:16, I2 in 47:32 and Q2 in
63:48, each 16-bit two's complement.

Step s selects the frequency by s[2] (0 for I1 and Q1, 1 for I2 and Q2) and the
field and sign by the phase p = s[1:0]. Phase 0 adds D to I, phase 1 adds D to
Q, phase 2 subtracts D from I and phase 3 subtracts D from Q. Only that field
changes. The sensor's D at phase p follows cos(theta - p x 90 degrees), where
theta is the phase of the light's round trip at the step's frequency. I and Q
then follow cos(theta) and sin(theta), and the CORDIC phase is theta.

The touched field F with contribution c (+D or -D) is updated as follows::

   if F == -32768                 keep -32768         (invalid code)
   else if the sample is invalid  -32768
   else if F == +32767 or -32767  keep F              (saturated, sticky)
   else                           clamp(F + c, -32767, +32767)

Both the invalid code and saturation are sticky until the field is cleared, so
a sum that has reached a limit never moves off it. The rule depends on arrival
order, and the model follows arrival order.

On the final read (read index READS-1, step 7, lit rows) the updated word goes
to finalize and the lane writes 0 instead of it, so the same write clears the
accumulator. After a core reset and after an abort, the sequencer writes 0 to
all 256 addresses of all 20 accumulator SRAMs in parallel (the sweep, 256
cycles).

A pixel is saturated for finalize when any of its four fields is 32767, -32767
or -32768. Frequency 1 reports I1 or Q1 (fin_sat1), frequency 2 reports I2 or
Q2 (fin_sat2), and the pixel's flag is their OR.

4.4 CORDIC
----------

Four vectoring CORDIC pipelines (two lanes by two frequencies) turn (I, Q) into
phase and magnitude. The number of iterations N is the parameter
CORDIC_ITERATIONS (Section 12). The inputs are 16-bit signed. x and y are
23-bit two's complement with four fraction bits, and z is a 20-bit binary
angle (1,048,576 per turn) that wraps. The quadrant stage and each iteration i
from 0 to N-1 are::

   quadrant:   if I < 0:  x = -16 I, y = -16 Q, z = 0x80008
               else:      x =  16 I, y =  16 Q, z = 0x00008
   iteration:  if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + ATAN[i]
               else:      x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i]

ATAN[i] = round(1048576 atan(2^-i) / 2 pi), rounded half up, as 20-bit
constants: 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
163, 81, 41, 20, 10, 5, 3 and 1 for i = 0 to 17. The outputs are the phase,
z bits 19 to 4 (16-bit unsigned), and the magnitude, x bits 22 to 4 (19-bit,
never negative, scaled by the CORDIC gain of 1.64676 at N = 14). The start
value 8 in z rounds the phase to the nearest 1/65536 turn without an adder.
The fraction bits of x and y and the guard bits of z keep the shifted terms
and the small angles of the later iterations, which a 16-bit angle and
integer x and y would lose from iteration 15 on. Each pipeline has N+1 stages
and a latency of exactly N+1 cycles.

The phase error bound comes from an exhaustive sweep of a bit-exact emulation
of these formulas over every input pair except (0, 0), which covers all four
quadrants, both axes and the extreme codes. The error is the wrapped
difference between z and atan2(Q, I), in LSB of the 16-bit angle. Table 9 gives
the worst error overall and above three input magnitudes, sqrt(I^2 + Q^2), in
LSB with degrees in parentheses.

.. table:: Table 9. CORDIC phase error, worst case

   =================  ============  ===============  ==============  ==============  ==============
   CORDIC_ITERATIONS  All inputs    magnitude >= 64  >= 1024         >= 4096         >= 16384
   =================  ============  ===============  ==============  ==============  ==============
   12                 801 (4.40)    32.7 (0.179)     7.43 (0.0408)   6.08 (0.0334)   5.79 (0.0318)
   13                 804 (4.42)    34.7 (0.190)     5.08 (0.0279)   3.54 (0.0194)   3.21 (0.0176)
   14                 805 (4.42)    36.7 (0.201)     3.80 (0.0209)   2.29 (0.0126)   1.99 (0.0109)
   16                 806 (4.43)    37.7 (0.207)     3.44 (0.0189)   1.53 (0.0084)   1.09 (0.0060)
   18                 806 (4.43)    37.7 (0.207)     3.61 (0.0198)   1.38 (0.0076)   0.91 (0.0050)
   =================  ============  ===============  ==============  ==============  ==============

The error is largest for vectors of a few LSB, where even the fraction bits
cannot hold the shifted terms, and such pixels have an amplitude near zero.
Above a magnitude of about 1024 the last iteration's angle dominates, so each
further iteration roughly halves the bound there until the rounding of the
table and of the output limits it near 1 LSB. The largest magnitude of x or y
reached in the sweep is 76,312.5 in integer units, well inside the range of the
23-bit words.

4.5 Unwrap
----------

Each lane's unwrap unit takes the phases p1 and p2 (16-bit) of the two
frequencies and the ratio M1:M2 from FREQ_RATIO (4 bits each, used as
written)::

   e     = M2 * p1 - M1 * p2                  (signed)
   k     = (e + 32768) >>> 16                 (arithmetic shift)
   n1    = UNWRAP_TABLE[k & 31]               (4 bits, written by software)
   U     = n1 * 65536 + p1                    (20 bits)
   range = (U * RANGE_SCALE) >> 20            (16 bits)

For a distance at which frequency 1 has made n1 whole turns and frequency 2 has
made n2, k equals M1 n2 - M2 n1 apart from noise. Software fills the entry at
(M1 n2 - M2 n1) & 31 with n1 for every pair (n1, n2) that the distance range
allows. At 4:5 the unambiguous range holds eight pairs, which give entries 0,
4, 31, 3, 30, 2, 29 and 1 the values 0, 0, 1, 1, 2, 2, 3 and 3.

4.6 Confidence
--------------

Each lane's confidence unit takes the two magnitudes, the pixel's background BG
and its saturation flag, and carries the unwrap unit's range through its two
stages beside them::

   A    = (mag1 + mag2) >> 1
   amp  = min(255, A >> AMP_SHIFT)
   c    = (A >> CONF_SHIFT) - ((BG * BG_WEIGHT) >> 6)      (signed)
   conf = clamp(c, 0, 255)

A saturated pixel gets conf = 0 and adds 1 to SAT_COUNT (16 bits, saturating).
From release 1.1 it also gets range = 0, and its amplitude is computed as
usual until release 1.4, which gives it amp = 255 (Section 16.1). The unwrap unit's range is replaced by 0 wherever the flag is set, as
it enters the confidence unit, so fusion receives and holds the pixel with
range 0 and conf 0, and the latency is unchanged. The flag alone decides, so a
saturated pixel gets range 0 also while SAT_COUNT stands at 65535. A pixel
that is not saturated keeps its computed range at any conf, 0 included.

Range 0 does not mark saturation alone. A pixel that is not
saturated also has range 0 when U * RANGE_SCALE is below 2^20 (Section 4.5),
which at the reset scale of 0x3333 means U of 80 or less, at any conf. A
blend on the shared row can also give range 0 (Section 4.7).

In release 1.0 the range and amplitude of a saturated pixel are computed as
usual, the range from its clipped sums (Section 4.5).

The pixel word is range in bits 15:0, amp in 23:16 and conf in 31:24.

4.7 Fusion
----------

Zone z gives image rows 7z+j for its local rows j = 0 to 6. Local row 7 is the
next zone's local row 0. It is written to the lane's shared-row SRAM (pair k at
address k, even pixel in bits 31:0, odd pixel in 63:32) and held. In zone z > 0,
local row 0 is blended with the held row. In the frame's last zone, local row 7
passes out directly as image row 7 ZONES, so a frame has 7 ZONES + 1 rows of
640 pixels. Zone 0's local row 0 passes unchanged.

A held pixel h and a new pixel n (range r, amplitude a, confidence c) give::

   if c_h == 0 and c_n == 0:           h
   else if |r_n - r_h| < BLEND_WINDOW: q = floor(c_n * 256 / (c_h + c_n))        (0..256)
                                       r = r_h + (((r_n - r_h) * q) >>> 8)
                                       a = a_h + (((a_n - a_h) * q) >>> 8)
                                       c = max(c_h, c_n)
   else:                               the pixel of higher confidence, h on a tie

Fusion has the same latency for every row, blended or not, so both lanes stay
in step. It reads the shared-row SRAM in even cycles and writes it in odd ones.

From release 1.1 a saturated pixel reaches fusion, and is held, with range 0,
conf 0 and its amplitude (Section 4.6). The rules above are those of release
1.0 and are unchanged. A pixel of conf 0 has no weight in a blend. The weight q
is 256 when only the held pixel has conf 0 and 0 when only the new pixel has,
and the blend then returns the other pixel exactly, with nothing lost to
rounding. The window test compares the other pixel's range with 0. It only
selects whether the blend or the higher confidence gives the result, and both
give the same pixel. Table 10 gives the outcome when one side or both are
saturated, with h and n as finalize gave them.

.. table:: Table 10. Shared row with a saturated pixel, release 1.1

   ====  ============================  ============================  =================  =====  =========  ====
   Case  Held pixel h                  New pixel n                   Rule taken         Range  Amplitude  Conf
   ====  ============================  ============================  =================  =====  =========  ====
   1     saturated                     c_n > 0, r_n < BLEND_WINDOW   blend, q = 256     r_n    a_n        c_n
   2     saturated                     c_n > 0, r_n >= BLEND_WINDOW  higher confidence  r_n    a_n        c_n
   3     saturated                     saturated                     both conf 0        0      a_h        0
   4     saturated                     not saturated, c_n = 0        both conf 0        0      a_h        0
   5     c_h > 0, r_h < BLEND_WINDOW   saturated                     blend, q = 0       r_h    a_h        c_h
   6     c_h > 0, r_h >= BLEND_WINDOW  saturated                     higher confidence  r_h    a_h        c_h
   7     not saturated, c_h = 0        saturated                     both conf 0        r_h    a_h        0
   ====  ============================  ============================  =================  =====  =========  ====

Release 1.0 gives the same pixels, apart from the range in cases 3 and 4,
which is the held pixel's computed range. In both releases a saturated pixel
is therefore never averaged with a measured one, and a shared-row pixel with a
saturated side leaves as one of its two pixels, unchanged. Of the cases in
Table 10, only cases 3 and 4 give range 0 because of saturation. Note that the
outcome is not symmetric. In case 7 both pixels have conf 0, so the first rule
passes the held pixel, which leaves with its computed range and conf 0.

Range 0 also comes from pixels that are not saturated (Section 4.6), and from
a blend of two of them. For example, r_h = 0 with c_h = 200 and r_n = 1 with
c_n = 1 give q = 1 and r = 0.

Every other row passes fusion unchanged: local rows 1 to 6 of every zone,
zone 0's local row 0 and the last zone's local row 7 (all eight rows when
ZONES is 1). A saturated pixel on these rows leaves with range 0, conf 0 and
its amplitude. Local row 7 of any other zone leaves only through the blend
with the next zone's local row 0.

SAT_COUNT counts at finalize, as in release 1.0. A pixel of a shared row is
counted once in each zone that finds it saturated, so case 3 adds 2, and a
held pixel is counted whether or not it leaves.

A held row is read only by the next zone of its own frame, and the shared-row
SRAM is not cleared. When an abort ends a frame, a pixel of the shared row
leaves only if its output beat is written into the output FIFO at or before
the abort edge (Section 7.5), whether it was held, blended or neither. The
other pixels of the row never leave, even where finalize and fusion have
still to process them. Every pixel of a beat that passed its check before the
abort edge is still finalized and counted in SAT_COUNT, held pixels included. When a core
reset ends a frame, a pixel leaves only if it passed m_axis before the reset
took effect, and the reset clears SAT_COUNT. The next frame starts at zone 0,
whose local row 0 is not blended, and zone 0's local row 7 writes every pair
of the held row before zone 1 reads it.

4.8 Output and raster order
---------------------------

An output beat carries two pixels of one lane pair, the even column in bits
31:0 and the odd column in 63:32. For each image row, for k from 0 to 159, lane
0 pair k leaves before lane 1 pair k, which is raster order (columns 4k to
4k+3). m_axis_tlast marks lane 1 pair 159 of every row, and m_axis_tuser marks
lane 0 pair 0 of image row 0. Beats pass a 16-entry FIFO of {tuser, tlast,
data} and then an AXI4-Stream register slice. The output never stalls the
lanes. A beat that finds the FIFO full is dropped, and so is every later beat
up to the next frame start (Section 7.5).

A pair of the final read reaches dpe_out CORDIC_ITERATIONS + 24 clk_core
cycles after it enters its lane (lane_valid), which is 38 cycles at 14
iterations and at most 42. The latency is the same for every row. With the
output empty and m_axis_tready high, a final-read beat popped from the crossing
FIFO in cycle t gives its lane 0 output beat (m_axis_tvalid high) in cycle
t + CORDIC_ITERATIONS + 28 and its lane 1 beat one cycle later, unless fusion
holds its row.

5 Memories
==========

All 24 macros are fakeram_256x64. Each is single-port, 16.72 um wide and
42.0 um tall, with every signal pin on the west edge on M4 in orientation R0.
Its clock-to-output time is 218 ps, and its setup and hold times are 50 ps.
Read data appears in the cycle after the read. Table 11 gives their use.

.. table:: Table 11. Memories

   ====================  ======================================  =====  ==========  =====================
   Use                   Instances                               Count  Words used  Word
   ====================  ======================================  =====  ==========  =====================
   Accumulators, lane 0  u_accum_lane0 u_even0..4, u_odd0..4     10     1280 each   I1, Q1, I2, Q2
   Accumulators, lane 1  u_accum_lane1 u_even0..4, u_odd0..4     10     1280 each   I1, Q1, I2, Q2
   Background            u_background0/1 u_sram                  2      160         two columns, two taps
   Shared row            u_fusion0/1 u_sram                      2      160         two pixels
   ====================  ======================================  =====  ==========  =====================

The 1280 words of a bank are eight rows of 160 pixels, which fill four SRAMs
and a quarter of the fifth. The SRAM clock pins are never gated, and ce_in
gates each access.

Each lane issues a pair only in an even cycle t. The even pixel's accumulator
read issues at t and the odd pixel's at t+1, and each write-back issues three
cycles after its read, as Table 12 shows.

.. table:: Table 12. Bank schedule of one pair

   =====  ===========================  ===========================
   Cycle  Even pixel (even bank)       Odd pixel (odd bank)
   =====  ===========================  ===========================
   t      SRAM read
   t+1    read register                SRAM read
   t+2    saturating add, write reg.   read register
   t+3    SRAM write                   saturating add, write reg.
   t+4                                 SRAM write
   =====  ===========================  ===========================

The even bank is therefore read only in even cycles and written only in odd
ones, and the odd bank the other way round. A single-port bank never meets a
read and a write in one cycle, whatever the gaps between pairs. The write must
issue an odd number of cycles after its read so that it lands in a cycle that
the next read leaves free. One cycle is not possible, because the read data
appears only in the cycle after the read. Three cycles give the macro's output
and input each a cycle of their own (read register, then add into the write
register), and the requirements allow no more, so the loop cannot be cut
deeper. The same pixel is next read nine rows (1440 beats) later, so the loop
needs no bypass.

The background and shared-row SRAMs follow the same rule, with reads in even
cycles and writes in odd ones. The background read of a pair issues an even
number of cycles before its accumulator read.

6 Throughput
============

The sensor delivers one beat of four samples per clk_pix cycle, 2.0 Gsample/s
in a burst. The unpacker pops one beat in every even clk_core cycle, 562.5
Mbeat/s, and the two lanes together take 2.25 Gsample/s. The margin is 12.5%,
so the crossing FIFO holds only the beats in flight through its pointer
synchronizers, and the block never back-pressures the sensor. There is no
pixel ready. While the core does not accept beats, or when the FIFO is full,
the receiver drops each beat and counts it in DROP_COUNT.

During the final read's lit rows the output receives 8/9 of a beat per
clk_core cycle and can send one, so it keeps up while m_axis_tready is high.
The Swiftlet-DPE interface, Section 4, states how long tready may stay low.

The testbench's workload run measures the sustained rate over a sensor burst
and prints the figure burst_msps, which must be at least 2000.

7 Control
=========

7.1 Start-up
------------

When the core leaves reset, the sequencer runs the sweep (Section 4.3) with
STATUS.SWEEPING set and then the quiet period (Section 7.6). It then waits
for a frame start.

7.2 Frame start and commit
--------------------------

A frame starts when all of these hold:

* after a core reset or an abort, the sweep and the quiet period are over,
* CTRL.ENABLE is 1,
* the FIFO read side is out of reset,
* the output is empty and idle, which means that the previous frame's last
  pixel has left m_axis and its drain (Section 7.4) is over.

At the frame start the sequencer copies every shadowed register (ZONES, READS,
SAT_LEVEL, FREQ_RATIO, RANGE_SCALE, UNWRAP0 to UNWRAP3, BLEND_WINDOW, CONF)
into its shadows if COMMIT is pending, and the copy clears the pending flag.
Without a copy the shadows keep their values. The first frame start after a
core reset copies them whether or not COMMIT is pending, and this copy also
clears the flag. A COMMIT written while the core is in reset sets the flag at
once, and only a clk_cfg reset clears it otherwise. The frame then runs on its
shadows alone, so a register write during a frame takes effect at the next
frame start that follows a COMMIT, and several writes take effect together.
ZONES is used as 1 for a value of 0 and as 68 for values above 68, and READS
as 1 for 0 and as 16 for values above 16.

At every frame start the sequencer raises zone sync for zone 0 with
zs_frame_start and ends any output cut, and FRAME_COUNT adds 1 at the clk_core
edge after the frame start's edge. Because the frame start waits for the
previous frame's last pixel, finalize, fusion and output never see the next
frame's settings.

CTRL.ENABLE is read only at a frame start. Clearing it lets the frame in
progress complete.

7.3 Zone sequencing
-------------------

zs_valid is a one-cycle pulse that asks the sensor for zone zs_zone[6:0]. The
zone is open, and the core accepts its beats, from zs_valid until its last beat
(read READS-1, step 7, lit row 7, pair 159) has been popped and checked, or
until an abort. The last beat is checked in the cycle after it is popped, and
the next zone's zs_valid is high in the cycle after that check, so the zones
of a frame run back to back. The sensor's first beat of a zone must come no
earlier than 8 clk_pix cycles after zs_valid (Swiftlet-DPE interface,
Section 2).

The accept flag (core_accepts) is set while a zone is open. It stays set from
one zone of a frame to the next, because the next zone opens in the cycle in
which the current one closes, and it falls after the frame's last zone or at
an abort. It reaches the receiver through u_sync_accept. The receiver writes
the FIFO only while the flag is set and the FIFO is not full, and otherwise
drops the beat and adds 1 to DROP_COUNT.

Outside an open zone the unpacker pops beats during the drain (Section 7.4),
the abort wait and the sweep, and the sequencer discards them. This removes
the beats written in the few clk_pix cycles before a falling flag reaches the
receiver. In the quiet period and while idle the unpacker does not pop. The
FIFO is empty then, because the receiver stops writing a few clk_pix cycles
after the flag falls, well before the drain or the sweep ends.

7.4 Drain
---------

After the last zone's last beat has been checked, the sequencer stays in the
drain for DRAIN = 64 clk_core cycles. The frame then ends and
STATUS.FRAME_ACTIVE falls. The next frame starts once the output is also empty
and the other conditions of Section 7.2 hold, in the cycle that the
Swiftlet-DPE interface, Section 3, gives. The last pair enters dpe_out
CORDIC_ITERATIONS + 25 cycles after the check (Section 4.8), at most 43, so it
is inside dpe_out when the drain ends and the empty test sees it.

7.5 Errors and abort
--------------------

The conditions of Table 13 abort the frame. Only the first faulty cycle of a
zone is recorded, because the zone closes at once.

.. table:: Table 13. Abort causes

   ============  =====  ===============================================================================
   ERROR bit     Bit    Condition
   ============  =====  ===============================================================================
   TAG           0      a popped beat that makes no row-length fault differs from its expected position
   ROW_LENGTH    1      a popped beat makes a row short or long (Section 3), whatever its other fields
   PIX_RESET     2      fifo_rd_srst_n falls while the sequencer is in its zone state
   TIMEOUT       3      no beat popped for TIMEOUT cycles while a zone is open
   ============  =====  ===============================================================================

The timeout counter starts at zone sync and restarts at every popped beat, so
TIMEOUT must also cover the time from zone sync to the zone's first popped
beat. TIMEOUT = 0 turns both the timeout and the quiet period off.

The sequencer sees a tag or row-length fault in the check cycle of the faulty
beat, which is the cycle after its pop (Section 7.3). It sees a pixel reset in
the first cycle in which fifo_rd_srst_n is low, and a timeout in the first
cycle without a checked beat in which the count has reached TIMEOUT. That
cycle is the abort cycle, and the clk_core edge that ends it is the abort
edge. The abort edge closes the zone, sets the ERROR bit and starts the output
cut, and ABORT_COUNT adds 1 at the next edge. The sequencer then waits 16 cycles, so that the closed flag reaches
the receiver, runs the sweep and the quiet period, and starts a new frame at
zone 0 when the conditions of Section 7.2 hold. A pixel reset during this
sequence clears the receiver and the FIFO, raises no error and leaves the
sequence running.

An abort does not flush the lanes, finalize or fusion. Every beat checked at
its expected position in the abort cycle or earlier enters its lane and goes
on through finalize and fusion. Its invalid samples are counted in
CLIP_COUNT and its saturated pixels in SAT_COUNT, whether or not its output
beat leaves. The faulty beat of a tag or row-length fault never reaches the
lanes and is not counted, and neither is any beat popped after it, because the
sequencer discards them (Section 7.3). At a pixel reset, a beat checked in the
abort cycle at its expected position does enter its lane and is counted, and
the beats still in the crossing FIFO are lost with the reset.

The cut acts where beats enter the output FIFO. dpe_out writes each beat at
the edge that ends the cycle in which it arrives, and the lane 1 beat of a pair
one cycle after the lane 0 beat. A beat written at the abort edge or earlier
leaves through the FIFO and the register slice as m_axis_tready allows. A
beat that arrives after the abort edge is dropped, and so is every later beat
up to the next frame start, so the consumer sees a frame that stops short and
then a beat with m_axis_tuser. Beats dropped by a cut are not counted.

For a tag or row-length fault whose beat is popped in cycle t, the abort edge
ends cycle t + 1. A final-read pair popped in cycle p enters its lane in cycle
p + 2, so the lane 0 beat of a row that fusion does not hold arrives at
dpe_out in cycle p + CORDIC_ITERATIONS + 26 (Section 4.8). That beat leaves
when p <= t - CORDIC_ITERATIONS - 25, and the lane 1 beat when
p <= t - CORDIC_ITERATIONS - 26. Pops fall in even cycles, so at 14
iterations a pair popped in cycle t - 40 or earlier leaves whole and a later
pair leaves nothing. At an odd CORDIC_ITERATIONS the last pair to leave can
leave its lane 0 beat alone.

A beat that finds the output FIFO full sets OUTPUT_LOST (bit 4) and starts the
same output drop, and LOST_FRAMES adds 1 once for the frame. This does not
abort the frame. Input and finalize go on, and the next frame is whole if
tready allows.

7.6 Quiet period
----------------

After a core reset or an abort, the sensor may still finish the zone it was
sending, and its beats would carry the tag of zone 0 of a new frame when their
zone number is 16, 32, 48 or 64. The sequencer therefore holds zone sync until
the receiver has seen no pix_valid beat for TIMEOUT consecutive clk_core
cycles. The receiver drives an active level, which stays high for 8 clk_pix
cycles after each pix_valid beat, and u_sync_active brings it into clk_core.
The quiet count starts when the sweep ends, clears on every cycle in which the
level is high or the FIFO read side is in reset, and must reach TIMEOUT before
zone sync for zone 0. A receiver held in reset drives the level low, so
without the second condition a long pixel reset would pass for silence. TIMEOUT
must therefore be longer than the sensor's longest gap between beats within a
zone, or 0 with a sensor that abandons the zone (Swiftlet-DPE interface,
Section 2, rule 5).
The quiet period does not apply between the frames of normal operation.

8 Register map summary
======================

The registers lie in clk_cfg behind a 32-bit AXI4-Lite slave with a 12-bit
byte address. Table 14 lists them, and the Swiftlet-DPE interface, Section 6,
gives every field, reset value and access rule.

.. table:: Table 14. Registers

   ==============  ============  =========  ====================================
   Address         Name          Access     Content
   ==============  ============  =========  ====================================
   0x000           ID            RO         0x44504532, 0x44504531 before 1.4
   0x004           CTRL          RW         ENABLE
   0x008           COMMIT        W1S, RO    copy request, pending
   0x00C           ZONES         RW, S      zones per frame
   0x010           READS         RW, S      reads per zone
   0x014           SAT_LEVEL     RW, S      raw clip level
   0x018           FREQ_RATIO    RW, S      M1, M2
   0x01C           RANGE_SCALE   RW, S      range scale
   0x020 to 0x02C  UNWRAP0..3    RW, S      unwrap table
   0x030           BLEND_WINDOW  RW, S      blend window
   0x034           CONF          RW, S      AMP_SHIFT, CONF_SHIFT, BG_WEIGHT
   0x038           TIMEOUT       RW         timeout and quiet length
   0x040           STATUS        RO         frame, zone, sweep state
   0x044           ERROR         W1C        sticky error bits
   0x048 to 0x060  counters      RO         drops, clips, saturation, frames
   ==============  ============  =========  ====================================

S marks a shadowed register, which the core copies at a frame start with
COMMIT pending and at the first frame start after a core reset. The error
clear and the COMMIT pending clear cross between clk_cfg and clk_core by toggle
flags on timed synchronous paths. A reset of either domain, or of both, raises
no false clear. The core's COMMIT toggle returns to 0 in a core reset, and the
register side ignores it while the core is in reset. The clear mask returns to
0 in a clk_cfg reset. Any other toggle difference that a reset leaves behind
meets a PENDING flag or ERROR bits that the same reset has cleared.

9 Timing budget
===============

Table 15 estimates the main single-cycle paths at SS with 5% OCV on cells and
wires, against the clk_core period less its setup uncertainty (888.9 - 26.7 =
862.2 ps). SRAM timing carries 10%.

.. table:: Table 15. Timing budget of internal paths at SS

   ================================  ======================================================  ========  ======
   Path                              Parts (ps)                                              Estimate  Slack
   ================================  ======================================================  ========  ======
   SRAM read to read register        240 clock to output, 63 bank mux, 63 wire, 25 setup     391 ps    471 ps
   Read register to write register   320 select, saturating add and clear, 5% OCV            336 ps    526 ps
   Write register to SRAM            125 clock to output and buffer tree, 5% OCV, 55 setup   186 ps    676 ps
   One CORDIC stage                  280 for a 23-bit add with sign select, 5% OCV           294 ps    568 ps
   ================================  ======================================================  ========  ======

Table 16 gives the time left for the block's own logic on paths that meet a
port or another clock. The external delays count from the mean clock arrival
at the registers.

.. table:: Table 16. Budgets at the ports and between clocks

   ======================================  ==================================================  =========
   Path                                    Derivation (ps)                                     Available
   ======================================  ==================================================  =========
   clk_cfg to clk_core, either way         888.9 less 26.7 uncertainty                         862 ps
   m_axis_tready port to register          862 less 440 input delay                            422 ps
   register to m_axis_* ports              862 less 440 output delay                           422 ps
   register to zs_* ports                  862 less 310 output delay                           552 ps
   pix_* ports to register                 2000 less 60 uncertainty and 800 input delay        1140 ps
   s_axil_* ports to register and back     1777.8 less 53.3 uncertainty and 950 delay          774 ps
   crossings to and from clk_pix           maximum delay of one clk_core period                889 ps
   ======================================  ==================================================  =========

The AXI4-Lite input and output delays together exceed the clk_cfg period, so no
path may run from an AXI4-Lite input straight to an output, and every AXI4-Lite
output comes from a flop or is constant.

The read cycle keeps about 470 ps only if the macros and the read registers
are clocked together. The SRAM clock pins therefore hang on the register tree
near each bank. No late offset is planned, because one on a read register would
add to an insertion delay already near 350 ps. A read path that is measured to
need help gets an earlier tap for its bank's SRAM clock pins instead. This
eases hold at the SRAM inputs and costs setup at the SRAM inputs, whose least
slack was 178 ps in the 1.1 layout (a bank enable from the background unit,
run R15). Each offset stays within 150 ps of nominal and is listed with its path,
reason and measured slack gain in the skew schedule. Hold at the SRAM inputs
(55 ps plus skew at FF) is fixed on each bank's address and write-data trunk,
before its five-way fanout, not at each pin.

10 Floorplan
============

The core is a rectangle of aspect 2:1, east to west. Before RTL freeze its
area followed the netlist: the standard cell area plus the macro area,
divided by the starting utilization of 0.54. The macro area is 24 x 16.72 x
42.0 um, or 16,854 um2. At the planning estimate of 8,000 um2 of cells the
core was 46,026 um2, about 303.4 by 151.7 um.

The outline was fixed at RTL freeze, from the netlist of run R08, so that a
later netlist change cannot move the die that the chip plans around. That
netlist holds 7,623 um2 of cells, so the core needs 45,327 um2, or 301.1 by
150.5 um at 2:1. The core height is a whole number of row pairs of 0.54 um,
and the count of pairs is kept at 2 modulo 4, so that the pins of the flipped
north row sit on the M4 tracks. The nearest such count is 278 pairs, so the
core is 150.12 um high and 300.24 um wide. A margin of eight rows (2.16 um)
at the north and south and twice that at the east and west keeps the die 2:1.
Table 17 gives the frozen figures, which the floorplan stage sets and the
floorplan check holds the layout to.

.. table:: Table 17. Frozen outline

   ====================  ==================================  ===============
   Item                  Corners (um)                        Size (um)
   ====================  ==================================  ===============
   die                   (0, 0) to (308.88, 154.44)          308.88 x 154.44
   core                  (4.32, 2.16) to (304.56, 152.28)    300.24 x 150.12
   die area                                                  47,703 um2
   starting utilization                                      54.31%
   ====================  ==================================  ===============

The 20 accumulator macros fill the eastern three quarters in two rows, lane 0
along the north edge and lane 1 along the south edge, flush with the core
edge. Each row holds five even and odd pairs and the lane's shared-row macro,
with the widths of Table 18.

.. table:: Table 18. Length of a macro row

   ===============================  =====  ==========  ==========
   Item                             Count  Width (um)  Total (um)
   ===============================  =====  ==========  ==========
   fakeram_256x64                   11     16.72       183.92
   pin channel                      6      6.0         36.0
   back-to-back joint               4      2.0         8.0
   halo at the row's west end       1      2.0         2.0
   row                                                 229.92
   ===============================  =====  ==========  ==========

A row therefore starts about 230 um west of the east core edge, near
x = 74 um at the planning size. In each pair the even macro faces the odd one
across a pin channel, with the even macro mirrored so that its pins face east.
The shared-row macro ends the row at the east with its pins facing west
toward fusion, across the sixth channel. The south row stands in R0 and MY and
the north row in MX and R180, so that every clock pin, which sits at the top
corner of the west edge in R0, faces the central spine. The macros obstruct M1
to M4 only, so M5 to M7 route over them and relieve the channels. Every macro
has a 2 um halo.

::

                          north: AXI4-Lite
      x=0          x=74                                              x=304
     +------------+--------------------------------------------------+
     | BG0  csr   | E|O  E|O  E|O  E|O  E|O  |S0   lane 0 (MX, R180)  |
     |            |  lane 0 read-modify-write logic            fus0  |
   W | rx  fifo   |  finalize: CORDIC, unwrap, confidence  ->  out   | E  AXI4-Stream
     | unpack bg  |  lane 1 read-modify-write logic            fus1  |
     | BG1  seq   | E|O  E|O  E|O  E|O  E|O  |S1   lane 1 (R0, MY)    |
     +------------+--------------------------------------------------+
      south: clk_core and clk_cfg at the west end, scan ports

Each lane's read-modify-write logic sits in the spine beside its row, and
finalize runs east along the middle of the spine to fusion and the output
pins. The background macros (BG0, BG1) stand at the north and south edges of
the western part with their pins facing east. The pixel bus, clk_pix and the
zone sync leave on the west edge, AXI4-Stream on the east edge, AXI4-Lite on
the north edge, and clk_core, clk_cfg and their resets at the west end of the
south edge. Each chain's scan_in and scan_out stand together in a slot of
their own along the rest of the south edge, west to east in chain order. Pin
positions along each edge are set from the first placement.

The 1.25 GHz grade (Section 14) keeps this floorplan unchanged: the die,
the macro rows and orientations, the pin channels, the power grid and the
clock tree's plan. Its pins are not placed again but copied shape by shape
from the 1.0 floorplan, so their positions and order stay those of 1.0.
No measured path or congestion called for a change. Global routing of the
grade ended with no overflow, and its least SRAM read slack was 159.7 ps at
SS (run R16), so neither the macro places nor the channels bind.

.. figure:: floorplan.png

   Figure 1. Placed layout of run S02 (commit 93da2d4) before routing, with
   cells coloured by unit, each SRAM marked with its bank and orientation,
   and the port groups and clock entries (orange) beside their edges. The
   picture is generated by ``make picture-floorplan``
   (scripts/floorplan_picture.tcl) from the placed DEF.

11 Clock, scan and power
========================

11.1 Clock trees
----------------

clk_core's tree runs one trunk from its pin to the centre of the core and
balanced branches from there, so that little padding is needed and the spread
between SS and FF stays small. Its buffers are LVT, and trunk and branches
route at minimum width and double spacing. The kit's width table on M4 steps
from 0.024 to 0.120 um, so no double width exists, and the next legal width
left routing violations. Leaves sit at the flop clusters and
at each bank's SRAM clock pins. The route from the pin to the farthest SRAM is
about 434 um, so insertion delay is planned at 300 ps. It must stay within
350 ps for every clock, macros included. Skew stays within 80 ps in each
domain at SS and at FF, apart from the scheduled offsets of Section 9.
clk_cfg is built to clk_core's insertion delay, within 30 ps at both corners,
because paths between them are timed both ways. clk_pix is a short tree in the
western part.

The lane pipelines and all finalize units (CORDIC, unwrap, confidence, fusion)
are clock-gated by their stage valid bits through dpe_clock_gate, whose test
enable is scan_en.

11.2 Scan
---------

Every flop is a scan flop apart from the three asynchronous stages of each of
the four reset synchronizers. The port list's 16 chains are kept, as Table 19
lists. Chains stay within one clock domain, are balanced within it and hold
at most 1,000 flops each. They are stitched by location after the first
global placement, and in release 1.5 ordered again by clock leaf after the
clock tree (Section 17.2). A register estimate had first set 800 flops a chain, but
the frozen netlist has 13,376 scan flops, so the 13 clk_core chains hold 921
to 926 flops (run S02). Two more chains would need two more scan port pairs,
whereas the longer chains add only 0.6 us to a load, which takes about 4.6 us
at the 200 MHz test clock.

.. table:: Table 19. Scan chains

   ========  ======  ===============  ==================  ================
   Domain    Chains  Scan ports       Capacity (flops)    Flops (run S02)
   ========  ======  ===============  ==================  ================
   clk_core  13      scan_in[12:0]    13,000              11,988
   clk_pix   2       scan_in[14:13]   2,000               1,065
   clk_cfg   1       scan_in[15]      1,000               323
   ========  ======  ===============  ==================  ================

scan_out has the same indices as scan_in. It is tied low in the RTL and driven
by the stitched chains.

scan_en is timed in shift mode as a test input, with the 2.0 ns budget of
scan_in, because it falls after the last shift edge and rises after the
capture edge. It must reach the SE pins of the 13,376 scan flops, the test
enables of the 118 clock gates and the 16 scan_out gates within one clk_scan
period at SS, and must hold at FF. In run S04 the scan_out gates had
+494.9 ps and the SE pins +2061.5 ps of setup slack at SS. test_mode is not
timed. It reaches only the bypass cells of the four reset synchronizers and
the gates that merge the bypass with the synchronized reset, and it is held
high through a whole test.

11.3 Power grid
---------------

Signals route on M1 to M7, and M7 also carries power straps. M8 and M9
carry power only. Each net has followpins of 0.018 um on M1 and M2 over the
row rails, straps of 0.12 um on M5 and of 0.288 um on M6 at a pitch of
5.4 um, and straps of 0.544 um on M7 and of 1.6 um on M8 and M9 at a pitch
of 21.6 um. M5, M7 and M9 run north to south, and M6 and M8 east to west.
Over each SRAM, M5 straps at 5.4 um join the macro's M4 supply pins to the
M6 straps. The M7 straps lie under those of M9 and reach them only through
M8, where the layers cross. Where a followpin crosses an M5 strap, a stack
of 3, 2 and 2 cuts joins M2 to M5. The other crossings hold arrays of 2
cuts from M4 to M5 and from M5 to M6, 28 from M6 to M7, 147 from M7 to M8
and 196 from M8 to M9.

The block's VDD and VSS pins are the 14 M9 straps of each net, over the
whole core height. The chip feeds every one of them at points at most
21.6 um apart along the strap (Swiftlet-DPE integration notes, Section 5).
Static IR drop must stay within 2.5% of the 0.63 V SS supply per rail,
which is 15.75 mV, with 2.0 mW for each SRAM.

Sign-off computes the drop at the 0.70 V of the typical corner, with the
power of the workload run and every M9 strap held at the supply over its
length. It takes each SRAM at 5.16 mW, the 3.16 mW that its Liberty model
gives on the workload plus the 2.0 mW of the limits, so the 24 SRAMs draw
124 mW of the 138 mW and set the drop. The 2.0 mW per SRAM of the budget is
39% of that, which more than covers the 11% more current that the same
power draws at 0.63 V. Table 20 estimates the drop in a macro row between
two strap lines, where the current density is highest. The sheet
resistances are those of the kit's RC settings as sign-off takes them, with
M8 and M9 at the 0.40 ohm/sq of M7. A cut is 11.8 ohm on V4 and V5, 8.2 ohm
on V6 and V7, and 6.3 ohm on V8.

.. table:: Table 20. IR drop per rail in a macro row

   =============================================================================  ===============
   Quantity                                                                       Value
   =============================================================================  ===============
   budget, 2.5% of 0.63 V                                                         15.75 mV
   SRAM current, 5.16 mW at 0.70 V                                                7.37 mA
   current density J, 11 SRAMs (one lane's) over the 229.9 x 42.0 um row          8.4 uA/um2
   M7 strap between M8 crossings, J P r7 P^2 / 8, P = 21.6 um, r7 = 0.74 ohm/um   7.8 mV
   M6 straps into the M7 strap, J s r6 P^2 / 8, s = 5.4 um, r6 = 1.32 ohm/um      3.5 mV
   V5 arrays, J s^2 (11.8 ohm / 2)                                                1.4 mV
   M5 straps over the SRAM, J s r5 s^2 / 8, r5 = 3.86 ohm/um                      0.6 mV
   M4 pins and V4 arrays, J m s (11.8 ohm / 2 + r4 s / 8), m = 0.768 um           0.3 mV
   V6 to V8 arrays, J P s (8.2 ohm / 28) + J P^2 (8.2 ohm / 147 + 6.3 ohm / 196)  0.6 mV
   estimate, sum of the terms                                                     14.3 mV (2.27%)
   sign-off, worst accumulator SRAM (lane 0, S40)                                 12.4 mV (1.97%)
   sign-off, worst point (VSS of lane 0's fusion SRAM, S40)                       12.9 mV (2.05%)
   chip feed 21.6 um apart, J P r P^2 / 8 on M9 and M7, r = 0.19 ohm/um           2.0 mV
   worst point with the chip feed (estimate)                                      14.9 mV (2.37%)
   =============================================================================  ===============

The estimate adds the worst of each term, although they fall at different
places, so it lies above the drop that sign-off finds at the accumulator
SRAMs. The fusion SRAMs stand at the east end of the core, where the last
VSS strap is 17.4 um inside the core edge. Their current runs west to it
through the SRAMs' own M4 pins and M6, and the worst point of the block lies
there. The standard cells draw 0.72 uA/um2 on average, and the worst of
them, beside a background SRAM, see 6.5 mV. Along a strap the drop grows
with the square of the feed spacing, to 7.9 mV at 43.2 um, so the chip's
feed points must not be spread further.

12 Sizing parameter CORDIC_ITERATIONS
=====================================

CORDIC_ITERATIONS sets the number of iterations of the four CORDIC pipelines.
It is planned at 16, and values from 12 to 18 are accepted. Its final value is
set after the first synthesis, within that range, to bring the cell count
nearest 50,000, and is recorded here with the synthesis run that set it.

The final value is 14, set by the synthesis runs of Table 21 (run R05 of the
run records), which were made after the fraction and guard bits of
Section 4.4 were added. At 14 the block has 50,356 cells, 356 over the
target, and at 13 it has 49,067. Builds vary by about 500 cells with small
changes. At 14 the phase error above a magnitude of 4096 is 2.3 LSB
(Table 9).

.. table:: Table 21. Cells against CORDIC_ITERATIONS

   ==========  ======  ======  ======  ======  ======  ======
   Iterations  13      14      15      16      17      18
   ==========  ======  ======  ======  ======  ======  ======
   Cells       49,067  50,356  51,465  52,438  53,786  54,731
   ==========  ======  ======  ======  ======  ======  ======

The first synthesis, with a 16-bit angle and integer x and y, gave 48,837
cells at 16 iterations and 50,222 at 18, but its angle table rounded to zero
from iteration 15 on, so iterations past 14 changed no phase. The fraction and
guard bits were added to make every iteration count before the value was
chosen.

13 RTL freeze and releases
==========================

The RTL is frozen at commit c0c534c, after the first full pass through
routing and sign-off. From then on an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message and
in a run record.

Release 1.0 is built from the frozen RTL. Release 1.1 is the 1.0 RTL with one
functional change, range 0 for a saturated pixel (Section 4.6), applied as an
ECO on the final layout of release 1.0. The frozen RTL is not edited. The
change is a patch that the build applies to a copy of it, and the layout
change is made on the 1.0 database. Nothing else differs in release 1.1:
ports, registers, latency, constraints and outline are those of release 1.0.

Release 1.2 is the 1.25 GHz speed grade of Section 14: the function of
release 1.1, built anew from synthesis to GDS at the faster clock, with the
outline and pins of release 1.0. Its RTL is that of release 1.1, unchanged.

Release 1.3 is the function of release 1.1 built anew from synthesis at
1.125 GHz, with the outline and pins of release 1.0, spare-cell groups for
later metal-only changes and more hold margin at FF (Section 15).

Release 1.4 is the function of release 1.3 with two changes, amplitude 255
for a saturated pixel and ID 0x44504532. It is made in the metal and via
layers of the 1.3 layout alone, with its spare cells (Section 16).

Release 1.5 is the function of release 1.4 built anew from synthesis at
1.125 GHz, with the outline and pins of release 1.0, spare-cell groups as
in release 1.3, scan chains ordered by clock leaf after the clock tree and
SLVT cells swapped to LVT where timing allows (Section 17).

14 Speed grade 1.25 GHz (release 1.2)
=====================================

14.1 What changes
-----------------

A second camera processor needs the block faster. In the 1.25 GHz grade
clk_core runs at 1.25 GHz at SS (0.63 V, 100 C), a period of 0.8 ns, and
clk_cfg at 625 MHz (1.6 ns), still synchronous 1:2 with clk_core,
phase-aligned at the pins and timed both ways. clk_pix stays at 500 MHz and
the shift clock clk_scan at 200 MHz. Table 22 lists every figure of the
constraints that differs between the grades. The functional constraints
write only the clk_core period per grade, in one table, and derive the rest
from it as the table's last column says.

.. table:: Table 22. Figures that differ between the speed grades

   ========================================  ============  ============  ==================================
   Figure                                    1.125 GHz     1.25 GHz      Rule
   ========================================  ============  ============  ==================================
   clk_core period                           888.889 ps    800.000 ps    the grade
   clk_cfg period                            1777.778 ps   1600.000 ps   twice clk_core, PLL divider
   setup uncertainty, clk_core               26.67 ps      24.00 ps      3% of the period
   setup uncertainty, clk_cfg                53.33 ps      48.00 ps      3% of the period
   maximum delay, crossings with clk_pix     888.889 ps    800.000 ps    one clk_core period (Section 9)
   maximum delay, reset inputs               888.889 ps    800.000 ps    one clk_core period (Section 2.2)
   ========================================  ============  ============  ==================================

The crossing bound stays within half the shortest time between two changes
of a Gray-coded source: the read pointer changes at most every second
clk_core cycle (1600 ps), and the write pointer and drop count at most every
clk_pix cycle (2000 ps). Hold uncertainty (8 ps), clk_pix's uncertainty
(60 ps), derates, drivers, loads and every port budget in ns are those of
Section 9, so Table 23 restates Table 16 for the grade.

.. table:: Table 23. Budgets at the ports and between clocks, 1.25 GHz

   ======================================  ==================================================  =========
   Path                                    Derivation (ps)                                     Available
   ======================================  ==================================================  =========
   one clk_core cycle, register to         800 less 24 uncertainty                             776 ps
   register, and clk_cfg to clk_core
   clk_core to clk_cfg                     800 less 48 uncertainty of clk_cfg                  752 ps
   m_axis_tready port to register          776 less 440 input delay                            336 ps
   register to m_axis_* ports              776 less 440 output delay                           336 ps
   register to zs_* ports                  776 less 310 output delay                           466 ps
   pix_* ports to register                 2000 less 60 uncertainty and 800 input delay        1140 ps
   s_axil_* ports to register and back     1600 less 48 uncertainty and 950 delay              602 ps
   crossings to and from clk_pix           maximum delay of one clk_core period                800 ps
   ======================================  ==================================================  =========

Latencies (Sections 4 and 7), DRAIN, the abort wait and the quiet period's
TIMEOUT are counted in clk_core cycles and keep their counts, so each takes
0.9 of its 1.125 GHz time. A chip that sets TIMEOUT for a sensor gap in ns
needs 1.25/1.125 times as many cycles at the grade. The minimum reset
lengths of Table 5 are times, set by the slowest domain that a reset
clears. rst_core_n and rst_pix_n must stay low for at least 8.0 ns, which
is 4 clk_pix cycles and 10 clk_core cycles at the grade, and rst_cfg_n for
at least 6.4 ns (4 clk_cfg cycles). The 1.125 GHz lengths of 8.0 ns and
7.11 ns therefore also serve the grade. The unpacker pops 625 Mbeat/s against
the sensor's 500, a margin of 25% (12.5% at 1.125 GHz). During output rows
the output receives 4/5 of a beat per clk_core cycle (one sensor beat in 2.5
cycles), so the tready rule of the interface's Table 3 becomes at most
12 + W/5 cycles low in any window of W cycles, at most 15 cycles in one
low period and at least 4L cycles high after a low period of L. A stream
that keeps the 1.125 GHz rule in cycles keeps this one.

Power is judged from the workload run at the grade's clocks. At 1.125 GHz
that run gave 138.4 mW at TT (S10): 124.0 mW in the SRAMs (of which the
2.0 mW per macro of the limits is 48.0 mW), 7.0 mW in registers, 4.1 mW in
the clock network and 3.4 mW in logic, with 3.2 mW of leakage among them.
At 1.25 GHz the workload moves the same frames at the sensor's rate, so
SRAM accesses and data toggles per second stay about the same, while every
clock pin of the core toggles 11% more often. The SRAM clock pins are not
gated, so if the macro model charges its internal power by clock edge, the
figure rises to about 147 mW. The bound, everything but leakage scaled by
1.25/1.125, is 153 mW. Static IR drop was 12.9 mV in S10 (2.05% of
0.63 V). Scaled the same way it reaches 14.4 mV, 2.28% of 0.63 V, within the
2.5% limit with the grid of Section 11.3 unchanged.

14.2 What stays
---------------

The grade carries exactly the function of release 1.1: the RTL of release
1.0 with the saturated-range patch, the same testbench, model and runs.
Registers, latency in cycles, throughput (2000 Msample/s in a burst, set by
the sensor), scan (16 chains of at most 1,000 flops), the outline (die
308.88 x 154.44 um, core 300.24 x 150.12 um), the pins, their shapes and
order, the layers, the port budgets in ns and every limit other than the
periods are those of release 1.0. The pins are copied shape by shape from
the 1.0 floorplan, so the grade drops into the chip's floorplan of 1.0, and
its abstract must equal the 1.0 abstract.

14.3 The 1.1 layout at the grade's constraints
----------------------------------------------

Before any new synthesis, the final layout of release 1.1 (S10's build) was
timed with the grade's constraints in both modes at SS and FF (run R15),
one corner to a session, and each endpoint's worst path was sorted into
the classes of Table 24 by its start and end points. No endpoint fails.
The classes that bind are the wide adders of the background and the CORDIC
iterations, as at 1.125 GHz, with a few ps left. On the same layout at
1.125 GHz this session reads logic paths 3.8 ps below sign-off (89.8
against 93.6 ps) and hold at FF 1.1 ps above it (+5.0 against +3.9 ps).
Its SRAM read class (+269.6 ps) is not the least read slack, because a
read path is counted there only where it is the worst path into its read
register. The least read path, from u_accum_lane1.u_odd1 into read_word[9]
(+245.5 ps in the 1.1 skew schedule), ends at a register whose worst path
comes from the bank select (+238.6 ps), so the session counted that
register with the lane logic (run R18). The read cycle is therefore taken
as 159.3 ps at the grade, the skew schedule's figure less 86.2 ps, which
the same session gives with the grade's constraints. Sign-off's own
parasitics give it 14 ps more.

.. table:: Table 24. The 1.1 layout at 1.25 GHz, setup at SS (run R15)

   ==============================================  ============  ==========  ============
   Class                                           Worst slack   Endpoints   At 1.125 GHz
                                                                 within
                                                                 100 ps
   ==============================================  ============  ==========  ============
   background subtract and clamp (u_background*)   +3.6 ps       149         +89.8 ps
   CORDIC iteration adders (u_cordic*)             +6.3 ps       481         +92.5 ps
   unwrap, confidence and fusion arithmetic        +6.4 ps       346         +92.6 ps
   sequencer, TIMEOUT from clk_cfg (u_zone_seq)    +32.0 ps      19          +118.2 ps
   accumulate lanes, read to write register        +34.4 ps      135         +120.6 ps
   m_axis_tready fan-out (0.44 ns in 0.8 ns)       +37.9 ps      63          +124.1 ps
   unpacker (u_unpack)                             +71.0 ps      45          +157.2 ps
   SRAM inputs (write data, address, enables)      +91.8 ps      2           +178.0 ps
   scan ports in functional mode                   +100.0 ps     0           +186.2 ps
   zs and m_axis outputs                           +148.2 ps     0           +234.4 ps
   s_axil ports (0.95 ns in 1.6 ns)                +181.6 ps     0           +354.1 ps
   SRAM read cycle, every read path (run R18)      +159.3 ps     0           +245.5 ps
   output FIFO (u_out)                             +201.1 ps     0           +287.3 ps
   crossings with clk_pix and resets at 0.8 ns     +295.1 ps     0           +384.0 ps
   FIFO pointers in clk_core (u_cdc_fifo)          +371.4 ps     0           +457.6 ps
   scan_en and scan ports, shift mode              +497.8 ps     0           +497.8 ps
   clk_core to clk_cfg (u_csr)                     +586.4 ps     0           +670.0 ps
   pix inputs                                      +1016.3 ps    0           +1016.3 ps
   ==============================================  ============  ==========  ============

Hold does not depend on the period. At FF the R15 session reads +5.0 ps in
both modes, and the 1.1 sign-off +3.9 ps on a fusion path, as at 1.125 GHz.
28,218 endpoints lie within 100 ps of a hold miss at FF.

14.4 Plan
---------

The RTL is not changed, so speed comes from synthesis, placement, Vt,
sizing and the clock tree. Table 25 gives the fix planned for each class.
Each is judged at placement with scan flops, clock gates, OCV and
uncertainty in, and routing starts only once placed timing at SS is met.

.. table:: Table 25. Planned fix per class

   ==============================================  ========================================================
   Class                                           Fix in the grade's implementation
   ==============================================  ========================================================
   background, CORDIC, unwrap, confidence,         synthesis at the 0.8 ns target, with the same 5% of
   fusion arithmetic                               derate on top as room for placement, so that the wide
                                                   adders get faster structures and SLVT on their
                                                   critical bits, with SLVT held within 25%; repair at SS
                                                   after placement and after the tree
   sequencer TIMEOUT path, clk_cfg to clk_core     the same synthesis and repair; clk_cfg built to
                                                   clk_core's insertion delay within 30 ps, as in 1.0
   accumulate lanes and SRAM read cycle            the macro rows of 1.0, the lane pipelines beside their
                                                   banks, and the SRAM clock taps on the register tree
                                                   within 50 ps of the read registers, which keeps over
                                                   150 ps of read slack, so no offset
   SRAM inputs                                     the hold trunks of 1.0, judged after hold repair
   m_axis_tready fan-out                           judged after hold repair: in 1.0 the repair put two
                                                   hold buffers on this trunk (52 ps at SS), which a
                                                   change file then removed; if the grade's repair does
                                                   the same, the grade gets its own removal
   ports, crossings with clk_pix, scan_en          none: each keeps over 90 ps
   hold at FF                                      the hold repair and SRAM input trunks of 1.0
   ==============================================  ========================================================

The floorplan (macro rows, pin channels, power grid) and the clock tree of
1.0 are kept, because no class is bound by the SRAM places or by
congestion. Offsets are no remedy for the pipelined arithmetic, whose
neighbouring stages have the same slack. Where a measured path needs one,
it stays within what the layout allows: a late offset within 50 ps at SS
(insertion delay is near 300 ps against the 350 ps limit), an earlier SRAM
tap within about 85 ps (setup at the SRAM inputs), and every offset is
checked against hold at FF. Each is listed in the skew schedule. Should a
class still miss after three different attempts, it is listed as open with
its best figure and the RTL change it calls for.

14.5 Result
-----------

The grade's own synthesis at 0.8 ns and the 1.0 flow with the 1.0 pins met
every class on the first build that copied the pins (run R16), so no class
needed a second attempt, an offset or a change of floorplan. Its sign-off run
from a clean checkout (S15) gave +66.4 ps of setup at SS, +1.7 ps of hold at
FF, 308.8 ps of clk_core insertion delay, 147.9 mW and 13.8 mV of static IR
drop (2.19% of 0.63 V). The README's table of targets lists every figure with
its run.

15 Spare cells and hold margin (release 1.3)
============================================

15.1 What changes
-----------------

Release 1.3 is the function of release 1.1 (the 1.0 RTL with the
saturated-range patch) built anew from synthesis to GDS at 1.125 GHz, in
the 1.0 die with the 1.0 pins copied shape by shape, as the grade was built
(Section 14). The RTL, the patch, the constraints, the testbench, the model
and every limit are those of release 1.1. The layout differs in two ways.
It carries groups of spare cells, so that a later change of the function
can be made in the metal and via layers alone, and its hold repair keeps
at least 10 ps at every timed endpoint in both modes and at SS, TT and FF,
where releases 1.0 and 1.1 keep 3.9 ps at FF and the grade 1.7 ps, so that
a metal change or the chip's flat timing has margin to spend.

15.2 Spare-cell groups
----------------------

Each group is one row of twelve abutted cells of the main (LVT) flavour,
listed west to east in Table 26. Every input sits on one of the group's two
tie nets, driven by the group's own tie-low and tie-high cells at its ends,
and every output is left open. Each gate input is tied to the level that
does not control its gate (NAND2 and the AND inputs of AOI21 high, NOR2 and
the OR inputs of OAI21 low, the OR input B of AOI21 low and the AND input B
of OAI21 high), so that a change can use a gate with fewer inputs than it
has and leave the unused ones where they are.

.. table:: Table 26. Content of a spare group

   ==========  ====================  ===================  ==============================
   Instance    Cell                  Inputs tied          Used for
   ==========  ====================  ===================  ==============================
   tielo       TIELOx1_ASAP7_75t_L   -                    tie-low net of the group
   inv_0       INVx1_ASAP7_75t_L     A low                polarity, complement of a term
   inv_1       INVx2_ASAP7_75t_L     A low                polarity with more drive
   buf         BUFx2_ASAP7_75t_L     A low                delay or drive on a long net
   nor2_0, 1   NOR2x1_ASAP7_75t_L    A, B low             OR and NOR terms
   aoi21       AOI21x1_ASAP7_75t_L   A1, A2 high, B low   AND-OR terms
   flop        SDFHx1_ASAP7_75t_L    CLK, D, SE, SI low   one added register bit
   nand2_0, 1  NAND2x1_ASAP7_75t_L   A, B high            AND and NAND terms
   oai21       OAI21x1_ASAP7_75t_L   A1, A2 low, B high   OR-AND terms
   tiehi       TIEHIx1_ASAP7_75t_L   -                    tie-high net of the group
   ==========  ====================  ===================  ==============================

One group covers the usual gate-level fixes of a control or datapath bit:
an inverted condition, a term added to or removed from an enable, a gated
or forced bit, a repaired polarity and a buffered long net. A 2:1 mux fits
in one group (inv_0 on the select, nand2_0 and nand2_1, and oai21 used as a
third NAND2 with A1 left low), and so do AND4 (a NOR2 of two NAND2), OR4 (a
NAND2 of two NOR2) and XOR2 (an AOI21 whose B is a NOR2 of the same
inputs). A wider function takes cells of a second group, which may stand
further away than the reach of Section 15.3. The gates have x1 drive, so a
term that drives a wide enable goes through buf or inv_1, or splits its
load over two groups.

Enables take one of two forms in the netlist. A register that is written
as a whole has a clock gate, and a term for it goes on the gate's ENA pin,
whose path is timed to the clock gate's clock pin ahead of the gated
branch, with less time than a path to a flop. A register whose enable was
merged into its D logic takes a term for one bit as a hold mux on D fed
from the flop's own QN, which needs nor2_0, aoi21 and inv_0 of one group.

The spare flop's clock, data, scan input and scan enable are tied low, so
it is no sink of any clock tree, adds no load to one and is on no scan
chain. A change that uses it as a register bit must do the following:

1. Clock it from a leaf net of the same clock and behind the same clock
   gate as the registers that the bit joins, never from an SRAM clock tap,
   and time again every sink of that leaf, whose delay and slew the added
   pin and wire change. Skew and insertion delay are checked again.
2. Take the bit from QN, which is the complement of D, and reset it where
   the register needs a reset by an AND with the domain's srst_n net
   (Section 2.2), because the cell has none.
3. Put it on a scan chain of its own clock domain. The spare's SI takes
   the QN net of the flop before it in the chain and the next flop's SI
   takes the spare's QN, and SE moves from the tie net to the nearest
   scan_en buffer net. A QN net also feeds logic, so only its SI branch is
   cut. The chain grows by one flop, and since each stitch inverts, the
   polarity of every later bit of that chain flips, so the chain list and
   the tester's patterns change with it.
4. Check hold on the new path at FF in both modes. Where the release's
   margin does not cover it, the group's buffer or inverter pair adds the
   delay.

Instances are named spare_gNN_SUFFIX, with SUFFIX the first column of
Table 26 and NN the group's number, counted west to east by the group's
lower-left corner and, at the same x, south to north. The tie nets are
spare_gNN_low and spare_gNN_high, so that scripts and checks find them by
name. The list of spares (instance, cell, location and orientation) is a
hand-off view of release 1.3.

15.3 Placement and reach
------------------------

The groups are placed in the placement stage, after the scan chains are
stitched and after the first legalization, so that the registers they
serve are at their legal places, and before setup repair, the clock trees
and routing. They are fixed from then on. Repair and legalization keep
off the gates and the tie nets, and fill places around them. The flops
are not marked as kept, because the tree builder stops on a kept flop, but
being fixed and unclocked no step moves or resizes them.

A group may stand only on a standard-cell row, clear of taps, macros and
other groups and outside placement blockages. Rows under the SRAMs and in
their 2 um halos are cut at the floorplan, and each of the twelve SRAM pin
channels carries a placement blockage of 6 by 42 um, so no group can stand
under a macro, in a macro channel or in a keep-out.

The reach rule is that every logic register (a flip-flop other than a
spare) has a group within 30 um, measured in a straight line from the
centre of the register cell to the group's centre (the area-weighted centre
of its cells, the middle of its row), on the final layout. The places are
chosen in three passes:

1. Seeds on a grid of 36 um pitch whose first point lies half a pitch in
   from the core's south-west corner. Each grid point with a logic register
   within 30 um gets a group at the nearest legal spot within 18 um.
2. Reach. While a logic register lies more than 26 um from every group, a
   group goes to the legal spot nearest to the farthest one. This pass
   enforces the rule, with 4 um in hand for the moves of later
   legalization and repair.
3. Density. Further groups are added until there are 64. Candidate points
   lie 12 um apart, and each takes the registers within 15 um, divided
   among the groups already within 15 um. Registers of the lanes, the
   CORDIC, unwrap and confidence units (finalize), the fusion units and the
   output count fully and all others a quarter. A candidate serves once,
   and none closer than 12 um to any group is taken, so this pass places
   none closer than that. Groups of the first two passes may stand closer.

Table 27 gives the figures of release 1.3.

.. table:: Table 27. Spare cells of release 1.3

   ==============================================  ==============================
   Figure                                          Release 1.3
   ==============================================  ==============================
   groups (grid, reach, density)                   64 (20, 23, 21)
   spare cells                                     768, 12 in each group
   synthesized cells, without the spares           50,340 (S21)
   share of the synthesized cells                  1.53%
   largest distance, register to group centre      24.07 um final, 24.23 placed
   area of the groups                              77.4 um2, 0.17% of the core
   ==============================================  ==============================

The synthesized cell count, which set CORDIC_ITERATIONS to 14 (Section 12)
and is judged against the ceiling of 100,000 cells, does not include the
spares, which are added in the layout. Counted with them, 13 iterations
would lie nearer 50,000. The RTL is frozen, so CORDIC_ITERATIONS stays 14,
and the spares are reported as a count of their own beside the synthesized
count. They count in the SLVT share of the routed netlist, the utilization
and the leakage power. The floorplan check finds every group, its cells,
its ties and its open outputs in the placed and the final layout.

15.4 Metal-only changes
-----------------------

A later change may add, move and remove signal wiring and vias on the
signal layers M1 to M7 and the vias V1 to V6 between them. The router
routes signals on M2 to M7, and M1 carries the cells' own pins and the
supply followpins. Every shape that belongs to a cell stays as released,
on every layer, which includes the M1 pins of the gates and the M2 and V1
shapes inside the scan flops. Every supply shape stays as well: the
followpins on M1 and M2, the straps on M5 to M7, the mesh on M8 and M9 and
every via of the supply. Nothing below M1 changes, so the base-layer masks
are reused, and taps and fill stay in place. Ports, pins and outline stay
those of release 1.0.

The spares hold no antenna diode, so a new long net meets the antenna
rules by its layers alone, with a jump to a higher layer near the gate
where needed. A change is signed off as a release of its own: equivalence
of the changed netlist with the changed RTL, timing in both modes at every
corner, DRC, LVS and antennas, IR drop, the scan shift simulation and the
four-state reset check where a chain or a control register changed, and a
comparison of the base layers with release 1.3. The flow for such a change
is not part of release 1.3.

15.5 Hold margin
----------------

On the released layouts sign-off reads hold below the flow's route-stage
timing. The worst hold at FF went from +5.1 ps in the flow to +3.9 ps in
sign-off in release 1.0 and from +5.1 ps to +1.7 ps in the grade. The
cause is the extraction (run R21): the router's own engine reads 6.6% more
capacitance than OpenRCX, which sign-off runs, up to 49% more than the
rules' tables on wires with metal both below and above, so short paths run
slower in the flow and hold looks better there. Endpoint by endpoint, among
the endpoints within 20 ps of sign-off's hold limit, the flow read up to
7.3 ps more than sign-off in release 1.0 and 8.7 ps in the grade, mostly
at SRAM write-data and address pins (run R22). A margin set from that gap
would be 19 ps.

Release 1.3 instead extracts with OpenRCX in its route and final stages,
as sign-off does, so that its final SPEF equals sign-off's extraction. With
sign-off's parasitics the flow reads at most 0.35 ps more hold than sign-off
at any endpoint within 20 ps (R22), and its two-mode session reads shift
hold up to 0.7 ps above a shift-only session (R21). The margin that these
call for is 10 ps plus 1.05 ps. Release 1.3 keeps the 14 ps that the plan
derived, about 3 ps above that, because the route stage's repair hook
still prices its own rounds on the router's extraction before the OpenRCX
rounds check them, and because the hold-buffer area that it costs (given
below) stays within its limit. Every hold repair of the CTS and route stages works to
14 ps in both modes at SS and FF, and the route stage's rounds of repair,
two at most, stop once hold reaches 14 ps. The SRAM input trunks at CTS
keep 5 ps above the margin, 19 ps, as in release 1.0, where they keep
10 ps against the 5 ps margin, because their delay cells stand ahead of
the trunk's fan-out to five macros, whose branches differ. Releases 1.0 to
1.2 keep their margins and the router's extraction, so they rebuild to
their released layouts. An endpoint that sign-off still reads under 10 ps
is repaired by a change file of the ECO stage on the routed database.

Hold delay is bought with setup slack on any path whose endpoint also ends
a long path. In the first 1.3 build the setup repair at global route had
nothing to do, because setup was +25.5 ps against its margin of 5 ps, and
the hold repair to 14 ps that followed took it to +5.2 ps, at a fusion
adder whose capture clock arrives 53 ps early at SS and 27 ps late at FF.
Release 1.3 therefore keeps 55 ps of setup at SS, for the 50 ps that its
sign-off configuration sets as a goal, through every repair: setup repair
works to 55 ps at global and detailed route and to 60 ps at CTS, and every
hold repair keeps 55 ps of setup. Where an endpoint cannot have both,
setup wins and its hold is left short for the route stage's rounds and,
failing those, for the ECO stage.

The hold buffers are the cells whose names begin with hold, which the
hold repair and the SRAM trunk step give them. Their area is judged
against the standard-cell area of the final layout, spares included and
taps and fillers left out, and must stay under 10%. Release 1.0 has
4.76%. Release 1.3 has 8.78% (10,579 cells, 879.3 um2, run R22), because the 14 ps margin pads many of the
scan stitches (QN into the next SI), which hold at FF with little more than
a flop's clock-to-output delay.

15.6 Sign-off of release 1.3
----------------------------

The sign-off configuration of release 1.3 includes the limits of release
1.0, judges the ports, pin shapes, pin order and outline against the 1.0
final layout, and sets two goals of its own: hold slack of at least 10 ps
and setup slack at SS in functional mode of at least 50 ps. The spares
need no allowance in the structure check, because tied inputs and open
outputs are none of its findings, and equivalence sees the spares as cells
that drive nothing. The spare flops have a constant clock and so are no
timed registers. Where the sign-off command cannot treat a spare flop
correctly, the item is listed as pending with a reason that begins with
'tool:' and the lines that show it, and the groups keep their flops.

15.7 Result
-----------

The first build of release 1.3 with every margin of Section 15.5 and OpenRCX
extraction met every class without a second attempt or a change file. Its
sign-off run (S21, final DEF sha256 d702e162ba62) gave +73.2 ps of setup at
SS, +14.05 ps of hold at FF in both modes (+30.4 ps at SS, +19.0 ps at TT),
316.0 ps of clk_core insertion delay at SS, 138.8 mW and 12.9 mV of static IR
drop (2.05% of 0.63 V), with 8.78% of the standard-cell area in hold buffers
and every logic register within 24.07 um of a spare group. The README's table
of targets lists every figure with its run.

16 Metal-only change (release 1.4)
==================================

16.1 What changes
-----------------

Release 1.4 changes the function of release 1.3 in two points and is made
in the metal and via layers of the 1.3 final layout alone, with the spare
cells of Section 15. Every cell of 1.3 keeps its master, place and
orientation, and the taps, fill, supply, pins and outline stay as they
are, so a chip that has taped out release 1.3 can take release 1.4 with
new masks for M1 to M7 and V1 to V6 only (Section 16.4).

The first change concerns saturated pixels. A pixel that finalize finds
saturated (Section 4.3) leaves with amp = 255, as well as with range 0 and
conf 0 as since release 1.1. Its sums were clipped, so its computed
amplitude means nothing, and 255 is the value that an amplitude above the
field already takes, so a consumer's exposure control reads a saturated
pixel as full scale. A pixel that is not saturated keeps its amplitude, a
clamped 255 included, so amplitude 255 does not mark saturation alone. The
change shows only where a clipped pixel's amplitude stays below 255. A
clipped field reads 32767 or the invalid code, so the average magnitude
of a saturated pixel is at least 16,383, whose amplitude already clamps to
255 at AMP_SHIFT 6 or less (the reset value is 4). At AMP_SHIFT 7 and
above the mark sets it. On
a shared row, fusion chooses the pixel that leaves exactly as in release
1.1, and the amplitude follows the chosen pixel. Table 10 therefore holds
for release 1.4 with 255 as the amplitude of every saturated side. A
saturated side has confidence 0, so it enters a blend with weight 0 (or
256 for the other side, Section 4.7), and the other pixel leaves exactly.
255 therefore never enters a blended amplitude.

The second change is the ID register, which reads 0x44504532 instead of
0x44504531 (DPE2 and DPE1 in ASCII). Releases 1.0 to 1.3, the 1.25 GHz
grade included, keep 0x44504531. Software can therefore tell release 1.4
from every earlier release, but it cannot tell the earlier releases apart
(Swiftlet-DPE interface, Section 6).

Latency, throughput, every other register and field, SAT_COUNT, the
ports, the constraints, the clock trees, the scan chains and every limit
are those of release 1.3. The RTL, the 1.1 patches, the constraints, the
testbench, the model and both limits files are not edited. The change is
a set of patches (RTL, model and testbench) that the build applies to a
copy of the sources after those of release 1.1, together with a change
script on the 1.3 final database, all in eco/sat_amp.
``make final RELEASE=1.4`` builds it in build/swiftlet_dpe_sat_amp.
Releases 1.0 to 1.3 keep their function, ID and builds.

16.2 Where the change is made
-----------------------------

The confidence unit (dpe_confidence, instances u_confidence0 and
u_confidence1) has two register stages. Stage 1 holds the average
magnitude, the background term and the pixel's saturation flag
(stage1_sat). Stage 2 shifts, subtracts and clamps them and registers the
results in out_amp and out_conf. The amplitude clamp gives 255 when its
overflow term, amp_shifted[18:8] != 0, is true. The change ORs stage1_sat
into that term, ahead of the out_amp register, where stage1_sat and the
magnitudes belong to the same pixel. It is made in the module, so both
instances take it, and no register is added.

The OR cannot go after the out_amp register. The even and odd pixels of
a pair arrive in back-to-back cycles in a lane, and pairs follow each
other without a gap while the crossing FIFO holds beats, so while out_amp
holds one pixel, stage1_sat already holds the bit of the next. With
pixels A, B and C of a lane in that order and only B saturated, an OR on
out_amp would give A amplitude 255 and leave B with its clipped amplitude,
and a gap after B would hide the fault for B alone. An RTL patch written for that point
would carry the same shift, so equivalence could not find it (design
review, row K1). The mutant mark_late is that patch, and the bench must
catch it.

Had the path through the overflow term missed its setup goal, the
fallback was to apply stage1_sat at the eight D inputs of out_amp, still
ahead of the register, where stage1_sat arrives early from its own flop.
The RTL patch and the equivalence reference would then have followed that
point. The overflow term met its goal (+223.2 ps at SS, Section 16.5), so the
fallback was not needed.

In the register slave (dpe_csr) BLOCK_ID becomes 32'h4450_4532. The ID
word reaches the next state of the read-data register (s_axil_rdata)
through the read multiplexer, so bit 0 of that next state loses the ID
select and bit 1 gains it. These are the only bits in which the two IDs
differ, and no register is added.

16.3 Gate-level change
----------------------

The gate-level change is made on the final netlist of release 1.3,
because only that netlist holds the repair and hold buffers that ship. On
the placed netlist a query can resolve to another driver (a hold buffer
on a read-data D input in the final netlist, the case logic in the placed
one), and a proof there would cover a netlist that does not ship (design
review, row K2). The change script (eco/sat_amp/01_sat_amp.tcl) finds
every pin by query, starting from register names, and stops when a query
returns more or fewer objects than it expects. Each new gate is a named
spare, and the inputs that it uses leave their tie nets.

In each confidence unit the overflow term is the one net that feeds the
gate in front of every out_amp D input. It is u_confidence0._0290_,
driven by AO21x1 u_confidence0._0992_ and reaching 9 pins on 8 gates, and
u_confidence1._0360_, driven by OA33x2 u_confidence1._1065_ and reaching
8 pins on 8 gates. The stage1_sat register is a scan flop with a QN
output only, so the new term, overflow OR stage1_sat, is built as a NAND2
of the inverted overflow term and the QN net (u_confidence0._0112_ and
u_confidence1._0112_). The NAND2 output takes over every load pin of the
old term, and the inverter's input joins the old term.

In the register slave the ID select is the net in the read-data fan-in of
every bit that 0x44504531 sets and of no other bit. It is u_csr._0639_,
driven by AND3x1 u_csr._1551_ and true when the registered read address
(read_word) selects word 0. Bit 0 loses it at pin E of OR5x1 u_csr._1605_ in bit 0's read-value
tree, which moves to spare_g08_low, the tie-low net of group 08. Bit 1
gains it at AO32x1 u_csr._1831_ in front of the D input of
s_axil_rdata[1], whose A2 and A3 carry the load enable, reset included,
and B1 and B2 the hold term. The reset must not lie in the read value,
because read_word resets to 0 and the ID select is true for the whole
reset; the proofs of the final netlist cover every register's reset. The read value on its A1 (u_csr._0903_, driven by
u_csr._1815_) is replaced by that value OR the select, built from a NOR2
and an inverter of group 08.

Table 28 lists the seven spare cells of the change (cells of Table 26),
the pins that each cuts and reconnects, and the distance from each spare
to the cells it joins, centre to centre, as the change script reported
them in the first 1.4 build.

.. table:: Table 28. Gate-level change of release 1.4

   =================  =====  =======  ========================  ==========================================  ========================
   Spare              Group  Cell     New gate                  Pins cut and reconnected                    Distance (um)
   =================  =====  =======  ========================  ==========================================  ========================
   spare_g31_inv_0    31     INVx1    overflow term inverted,   A joins u_confidence0._0290_, Y drives the  4.1 to the driver
                                      u_confidence0             new net u_confidence0_sat_amp_overflow_n    u_confidence0._0992_
   spare_g31_nand2_0  31     NAND2x1  overflow term OR          A on u_confidence0_sat_amp_overflow_n, B    11.7 to stage1_sat, 4.4
                                      stage1_sat,               joins u_confidence0._0112_, Y drives the    to 5.9 to the eight
                                      u_confidence0             new net u_confidence0_sat_amp_overflow,     gates
                                                                which takes the 9 load pins of
                                                                u_confidence0._0290_
   spare_g17_inv_0    17     INVx1    overflow term inverted,   A joins u_confidence1._0360_, Y drives the  9.3 to the driver
                                      u_confidence1             new net u_confidence1_sat_amp_overflow_n    u_confidence1._1065_
   spare_g17_nand2_0  17     NAND2x1  overflow term OR          A on u_confidence1_sat_amp_overflow_n, B    6.8 to stage1_sat, 6.6
                                      stage1_sat,               joins u_confidence1._0112_, Y drives the    to 7.9 to the eight
                                      u_confidence1             new net u_confidence1_sat_amp_overflow,     gates
                                                                which takes the 8 load pins of
                                                                u_confidence1._0360_
   spare_g08_tielo    08     TIELOx1  low level in place of     pin E of u_csr._1605_ leaves u_csr._0639_   9.2 to u_csr._1605_
                                      the ID select in bit 0    for spare_g08_low
   spare_g08_nor2_0   08     NOR2x1   bit 1 read value NOR ID   A joins u_csr._0903_, B joins               6.7 to the read value's
                                      select                    u_csr._0639_, Y drives the new net          driver u_csr._1815_,
                                                                u_csr_id_word1_n                            10.2 to the select's
                                                                                                            driver u_csr._1551_
   spare_g08_inv_0    08     INVx1    bit 1 read value OR ID    A on u_csr_id_word1_n, Y drives the new     27.8 to u_csr._1831_
                                      select                    net u_csr_id_word1, which takes pin A1 of
                                                                u_csr._1831_ from u_csr._0903_
   =================  =====  =======  ========================  ==========================================  ========================

Every spare stands within 12 um of the cells it joins except
spare_g08_inv_0, which lies 27.8 um from the AO32. The register of bit 1
sits north of group 08. Its read value also gathers status and counter
bits launched on clk_core, which are timed at one core period, and the
worst of them (u_zone_seq.frame_count[1]) keeps +450.9 ps of setup at SS
after the change (Table 29). No spare flop, AOI21 or OAI21
is used, so the clock trees and scan chains are those of release 1.3.

16.4 Layers and nets
--------------------

A metal-only change may add, move and remove signal wiring and vias on
M1 to M7 and V1 to V6, and nothing that belongs to a cell or to the
supply (Section 15.4). Release 1.4 touches 17 nets. Six of them are new:

* u_confidence0_sat_amp_overflow and u_confidence0_sat_amp_overflow_n
* u_confidence1_sat_amp_overflow and u_confidence1_sat_amp_overflow_n
* u_csr_id_word1 and u_csr_id_word1_n

The other eleven keep their names and change their pins. They are the
two overflow terms (u_confidence0._0290_, u_confidence1._0360_), the two
stage1_sat QN nets (u_confidence0._0112_, u_confidence1._0112_), the ID
select u_csr._0639_, the read value u_csr._0903_ and the tie nets
spare_g08_low, spare_g17_low, spare_g17_high, spare_g31_low and
spare_g31_high. The tie nets lose the inputs of the used spares, and
spare_g08_low also gains pin E of u_csr._1605_.

The change stage applies the change script to the 1.3 final database and
checks that every cell keeps its master, place, orientation and status.
The touched nets lose their wire, and the stage writes the patched DEF. A
second session reads that DEF and turns every other routed net into a
special net, with its shapes as special wires, because the router
otherwise moves wiring already in the design to make way. It then routes
the 17 nets globally and in detail on M2 to M7 (M4 to M7 for clocks, of
which none is touched), and any antenna cure is by metal bridges alone,
since the change may add no cell. The kit has no antenna rules and no
diode cells, so no antenna check can find anything here. The exposure is
small: the new wiring lies on M2 to M5, 173.6 um in all, and the longest
net (u_csr._0639_) carries 34.6 um. The routed nets are spliced into the patched
DEF, and a third session checks placement, the router's DRC, wiring and
antennas, writes the database and extracts it with OpenRCX. In the first
1.4 build the route took 6 s and the checks found 0 DRC markers, 0 wiring
faults and 0 antenna nets. The final stage then adds no filler, since
none fits, and the build proves its final netlist equal to the patched
RTL's synthesis with the equivalence checker.

After the change the 17 nets are wired on M2 to M5 alone (33.8, 56.2,
38.1 and 45.7 um) with 94 V1, 86 V2, 40 V3 and 10 V4 cuts. Before it, the
eleven nets that existed were wired on M2 to M7 (17.8, 15.4, 11.5, 18.8,
0.4 and 8.6 um) with cuts on V1 to V6. A V1 cut onto a cell pin brings a
small M1 shape over the pin, so the masks that change are M1 to M7 and V1
to V6, where M6, M7, V5 and V6 only lose shapes. The COMPONENTS,
SPECIALNETS, PINS, ROWS, TRACKS, VIAS, BLOCKAGES and DIEAREA sections of
the final DEF equal those of release 1.3 byte for byte (scripts/net_diff.py
on the first 1.4 build), so the base layers, the supply, the pins and the
outline are unchanged.

The sign-off goal on rerouted nets is twice the touched count, 34 nets.
The sign-off command counts every net whose wiring differs from the start,
new nets included. The route holds every other net, so the count is
expected to be 17, and the goal still fails a route that moves wiring
around the change.

16.5 Timing of the changed paths
--------------------------------

The limits of release 1.0 hold, and so do the goals of release 1.3,
because release 1.4 replaces 1.3 for the chip. Hold slack must be at least
10 ps at every endpoint in both modes, and setup slack at SS in
functional mode at least 50 ps. No repair step runs in the change, so a
path that needed delay or drive would take a spare buffer or inverter
pair.

In each confidence unit the overflow term now reaches out_amp through two
more gates, and the stage1_sat flop drives one more pin. In the register
slave the read value of bit 1 passes a NOR2, an inverter and the 27.8 um
wire to the AO32, and input E of bit 0's OR5 becomes constant.

With OpenRCX parasitics the flow's worst figures over the block in the
first 1.4 build are +68.7 ps of setup at SS in functional mode and
+14.1 ps of hold at FF in both modes, the same as the flow's figures for
release 1.3. Table 29 gives the worst path of each group of changed
endpoints, and of every path that starts at the two stage1_sat flops
(whose QN nets the change rerouted, and which also feed the next scan
flop through hold buffers), on the layouts of releases 1.3 and 1.4 with
their OpenRCX parasitics (``make change-timing RELEASE=1.4``, final DEF
e13d9824ff91, run record r25).

.. table:: Table 29. Changed paths before and after the change, functional mode, in ps

   ==================================  ===========  ===========  ==========  ==========
   Endpoints or start points           Setup at SS  Setup at SS  Hold at FF  Hold at FF
                                       1.3          1.4          1.3         1.4
   ==================================  ===========  ===========  ==========  ==========
   u_confidence0.out_amp[7:0]          +254.3       +223.2       +50.7       +39.9
   u_confidence1.out_amp[7:0]          +349.5       +305.7       +51.0       +40.7
   u_csr.s_axil_rdata[0]               +475.2       +475.1       +32.2       +32.3
   u_csr.s_axil_rdata[1]               +495.2       +450.9       +26.7       +26.7
   paths from both stage1_sat flops    +622.5       +600.2       +17.8       +25.6
   ==================================  ===========  ===========  ==========  ==========

The worst setup paths to out_amp start at the AMP_SHIFT register
(u_zone_seq.sh_amp_shift[0]) and pass through the overflow term, and the
worst hold paths to out_amp are the new ones from stage1_sat through the
NAND2. The worst setup path to s_axil_rdata[1] starts at a clk_core
counter (u_zone_seq.frame_count[1]). In shift mode the hold figures at FF
are the same, but for s_axil_rdata[0] and [1] (+31.8 and +26.3 ps, the
same before and after). Every changed path keeps its setup goal by over
170 ps and its hold goal by over 15 ps, so neither the fallback point nor
a spare buffer was needed.

16.6 Sign-off of release 1.4
----------------------------

The sign-off configuration of release 1.4 includes the limits of release
1.0. Its design is the patched description (the sources with the patches
of releases 1.1 and 1.4), and its synthesized netlist is the patched
RTL's synthesis, against which equivalence proves the final netlist. Its
frozen table starts from the final DEF of release 1.3 and keeps the base
layers, the clock trees, the ports, the pins, the pin order and the
outline. Its layers key names the layers that must stay as they are, so
it holds the supply mesh and every layer above the signal layers (V7, M8,
V8, M9, V9 and Pad). The signal layers M1 to M7 and the vias V1 to V6
between them are left out of it, because the change needs them. Table 30
lists its goals.

.. table:: Table 30. Goals of the release 1.4 sign-off

   ========================  ==============  ================================================
   Figure                    Bound           Reason
   ========================  ==============  ================================================
   cells_added               at most 0       every cell of 1.3 stays
   cells_removed             at most 0       every cell of 1.3 stays
   cells_moved               at most 0       every cell keeps its place and orientation
   cells_resized             at most 0       every cell keeps its master
   nets_rerouted             at most 34      twice the 17 nets that the change touches
   hold_slack_ns             at least 0.010  the hold goal of release 1.3
   setup_slack_func_SS_ns    at least 0.050  the setup goal of release 1.3
   ========================  ==============  ================================================

The spare cells need no allowance in the structure check, used or not,
for the reason given in Section 15.6. Table 31 lists the faults of the
configuration. Each is a patch on the sources, and the patched bench must
fail on every one.

.. table:: Table 31. Faults that the release 1.4 bench must catch

   ====================  ============  ==============================================================
   Fault                 Group         Effect
   ====================  ============  ==============================================================
   mark_late             1.4 change    stage1_sat ORed in after the out_amp register, so the pixel
                                       before a saturated one gets 255 and the saturated one keeps
                                       its amplitude
   one_lane              1.4 change    lane 1 keeps the clipped amplitude of a saturated pixel
   id_bit0               1.4 change    bit 0 of ID keeps its select, so ID reads 0x44504533
   id_bit1               1.4 change    bit 1 of ID misses its select, so ID reads 0x44504530
   mask_condition        1.1 change    lane 1 keeps the computed range of a saturated pixel
   mask_field            1.1 change    the mask clears only the low byte of the range
   cut_one_beat_late     abort cut     the abort cut takes effect one beat late
   cut_one_beat_early    abort cut     the abort cut takes effect one beat early
   count_faulty_beat     counts        the faulty beat of a tag fault is counted in CLIP_COUNT
   count_after_abort     counts        SAT_COUNT misses the pixels finalized after an abort edge
   ====================  ============  ==============================================================

16.7 Result
-----------

The first build of release 1.4 met every check of the change stage (Section
16.4), and its final netlist was proved equal to the patched RTL by the
equivalence checker in 17 s, once the hints' register names were fitted to the
netlist (run record r24). Its sign-off run S27 (final DEF sha256 e13d9824ff91)
printed SIGNOFF PASS with +73.2 ps of setup at SS, +14.05 ps of hold at FF in
both modes (+30.4 ps at SS, +20.0 ps at TT), 17 rerouted nets against the goal
of 34, no cell added, removed, moved or resized, every frozen item kept, 10 of
10 faults caught, 138.8 mW in the workload at TT and 12.9 mV of static IR drop
(2.05% of 0.63 V). These are 1.3's figures but for the hold at TT (+19.0 ps in
1.3), because no worst path of the block passes through the change. The
README's table of targets lists every figure with its run.

17 Hold-buffer and leakage recovery (release 1.5)
=================================================

17.1 What changes
-----------------

Release 1.5 is the function of release 1.4 (the RTL with the patches of
releases 1.1 and 1.4, ID 0x44504532) laid out anew from synthesis at
1.125 GHz, in the 1.0 die with the 1.0 pins copied shape by shape, and with
64 spare groups placed by the rules of Sections 15.2 and 15.3. What is seen
at the ports and registers is that of release 1.4. The RTL, the patches,
the constraints, the testbench, the model and both limits files are not
edited, and releases 1.0 to 1.4 still rebuild to their released final
DEFs. ``make final RELEASE=1.5`` builds it in build/swiftlet_dpe_recovery.

The layout differs from that of release 1.3 in four ways:

1. The scan chains are ordered again after the clock trees, by clock leaf
   (Section 17.2).
2. Hold repair takes the kit's four hold buffers, HB1xp67 to HB4xp67, and
   no other buffer (Section 17.3).
3. Every repair round after detailed routing is priced on OpenRCX
   extraction, a second session repairs the routed database again with the
   modes read on the extracted wires, and the hold margin is derived again
   on the first 1.5 layout (Section 17.3).
4. A recovery stage between the route and change stages swaps SLVT cells
   to their LVT twins where timing allows (Section 17.4).

The first three lower the hold-buffer area and the fourth the leakage.
Table 32 gives the hold buffers of release 1.3 by what they drive, through
chains of hold buffers, on the final layout of run S21 (run record r22).
Release 1.4 has the same cells.

.. table:: Table 32. Hold buffers of release 1.3 by what they drive

   ==========================  ======  ==========
   Sinks                       Cells   Area (um2)
   ==========================  ======  ==========
   scan stitches (SI)          5,172   400.1
   register D pins             1,935   152.7
   SI and D pins together      1,464   120.0
   logic                       1,345   130.4
   SRAM input trunks (CTS)     598     71.4
   SRAM pins, at the pin       65      4.8
   total                       10,579  879.3
   ==========================  ======  ==========

The hold buffers take 8.78% of the standard-cell area of 10,010 um2, and
the scan stitches alone 4.0%. The chains of release 1.3 are stitched by
location after global placement, before any clock tree exists, so
consecutive flops of a chain often hang on different leaves. Where the
capture flop's leaf is later at FF than the launch flop's, the stitch (QN
into the next SI) holds at FF with the flop's clock-to-output delay less
that difference, and the 14 ps margin of release 1.3 pads it with hold
buffers.

That margin was set about 3 ps above the 11.05 ps that the measured gap
called for (Section 15.5), because the route stage's repair hook prices
its rounds on the router's extraction. The router reads 9.3% more
capacitance than sign-off's OpenRCX on the 1.0 layout and 9.31% more on the
first 1.3 build (run R21), so the hook sizes its fixes on wires that are
slower than sign-off reads them, and the OpenRCX rounds after it have to
check what it did.

17.2 Scan reorder after the clock tree
--------------------------------------

The chains are made again once the clock trees, the SRAM clock taps and
the clk_cfg delay are in, and before the repair that follows the tree, so
that hold repair works on the chains that ship. The step is
flow/scan_reorder.tcl, which the CTS stage runs where SCAN_REORDER is set.
A leaf is the clock net at a flop's CLK pin, which a tree buffer or a clock
gate drives. The reorder keeps these rules:

1. Each domain keeps the chain count and ports of Table 19, and each scan
   port serves the domain that it serves in release 1.4.
2. A chain holds at most 1,000 flops, and the chains of one domain differ
   in length by at most 2 flops.
3. The two stages of a synchronizer are one unit. The first stage is
   followed at once by its second, and no chain ends on a first stage, so
   that a first stage's output reaches no flop but its second stage.
4. Within a chain the flops of one leaf are consecutive. For this rule a
   synchronizer's second stage counts on its first stage's leaf. A leaf
   may be split between two chains where a chain ends.
5. The scan_out gates (AND2 of scan_en and the last flop's QN) are placed
   beside the new last flops. Buffers and inverters that drove only an old
   stitch are removed with their nets.
6. No spare flop joins a chain.

The balance bound is 2 flops and not 1, because a synchronizer unit of two
flops cannot be cut. Where a second stage's own clock pin hangs on another
leaf than its first stage's, the stitch out of it is one more leaf change,
and hold repair covers it as any other stitch.

The flops of a domain are ordered in four steps:

1. The leaves of the domain are sorted by the mean x of their flops and
   cut into the domain's chains by flop count. Each chain takes a strip of
   the core, the strips run from west to east in port order, and a leaf at
   a cut is split by x.
2. Within its strip a chain runs north through the western leaves, which
   hold half of its flops, and back south through the eastern leaves, so
   that both of its ends lie near the south edge, where the scan ports
   are.
3. Along that path the leaves are grouped in bands 40 um high by their
   mean y. Within a band they are taken in falling late clock arrival at FF
   at the leaf driver's output, so that most leaf changes pass from a later
   clock to an earlier one.
4. Within a leaf, each unit follows the one nearest (in Manhattan distance)
   to where the chain last stood, starting from the end of the previous
   leaf or from the scan_in driver.

Every rule is then checked again by tracing each chain from its port in
the database, and the step fails on any miss. The reorder moves no cell
but the scan_out gates, and the legalization after the post-tree repair
moves whatever it must to give them a site.

A stitch that passes from a later leaf to an earlier one gains that
difference in hold and loses it in setup. The shift cycle is 5 ns, and in
functional mode, where a stitch is timed at one clk_core period, it loses
at most the 80 ps of skew of its 862 ps and keeps about 600 ps at SS. A
stitch within one leaf holds with the flop's clock-to-output delay and its
wire alone. On the tree database of the first 1.5 layout (run R26), before
repair, the hold slack at the scan inputs at FF peaks between 14 and
18 ps, so at a 10.5 ps margin few stitches within a leaf need a cell.

The arrivals that order the leaves are nominal late arrivals at FF,
without the derates and the common-path credit that sign-off applies to a
stitch, so a change counted as later to earlier can still need a cell.
The order is not refined for this. What it leaves is measured instead, as
the stitch class of the hold-buffer check (Table 37).

The band height was chosen by a trial on the tree database of release 1.3
(run R29, run record r28). Bands of 10 um gave 31.7 mm of stitch wire, 157
changes from an earlier to a later arrival and 362 stitch hold cells,
bands of 20 um gave 32.8 mm, 104 and 349, and bands of 40 um gave 33.9 mm,
59 and 300. The 40 um bands need the fewest cells for 2.2 mm more wire
than the 10 um bands.

Because the chains of the placed database are no longer those that ship,
the floorplan check of CI and a shift simulation of a placed netlist could
pass a chain of more than 1,000 flops, a split synchronizer pair or a
scan_out gate left on the old last flop. Equivalence holds scan_en at 0 and
cannot see the chains either. ``make signoff`` therefore runs the chain
checks of Table 33 and the shift simulation through all 16 chains
(``make check-scan``) on the final netlist of release 1.5, which is the
scan-inserted netlist of the hand-off. ``make check-chains`` prints one
line for each item. ``make test-check-chains`` writes ten bad copies of the
final netlist and runs the good one with a 100-flop limit, and each case
must fail exactly the items listed for it. Some faults break more than one
rule, so a case may list several: two clk_pix chains joined into one of
1,065 flops also leave clk_pix a chain short, and a cut stitch leaves flops
and a scan_out gate off the chains.

.. table:: Table 33. Chain checks on the final netlist

   ====================  ==================================================================
   Item                  Rule
   ====================  ==================================================================
   chain                 scan_in[i] reaches scan_out[i] through the SI and QN pins of scan
                         flops and the scan_out gate, with buffers and inverters anywhere
                         on the way
   chain_domain          every flop of chain i is clocked from the domain of port i
   chains_per_domain     13 chains on clk_core, 2 on clk_pix, 1 on clk_cfg
   chain_length          at most 1,000 flops
   chain_balance         within a domain, lengths differ by at most 2 flops (releases up
                         to 1.4, stitched in units, by at most 2 units)
   chain_sync            a synchronizer's first stage is followed at once by its second,
                         and no chain ends on a first stage
   chain_scan_out_gate   scan_out[i] is driven by an AND gate of scan_en and the QN of
                         chain i's last flop, with buffers and inverters allowed on each
                         side of the gate
   chain_spare           no spare flop on a chain
   chain_coverage        each other scan flop on one chain and only one
   ====================  ==================================================================

The reorder writes cts/scan_reorder.rpt. For each chain it gives the
domain, the flops and leaves, the leaf changes before and after, the
changes from later to earlier and from earlier to later arrival at FF, and
the stitch wire before and after (the half-perimeter of each stitch from
QN to the next SI, from the scan_in driver to the scan_out gate). It closes
with the scan_out gates moved, the stitch buffers removed and the run time.

17.3 Hold repair on sign-off's extraction
-----------------------------------------

Every repair round of the route stage after detailed routing is priced on
OpenRCX extraction with the kit's rules, as the final stage of release 1.3
already is. This holds for the repair hook's rounds, each of which is taken
back unless the shortfall against the margins shrinks, and for the stage's
own rounds after them. The repair on global routes comes before any wire
exists and is priced on the router's estimate of those routes.

A session reads the constraints of both modes once. The route stage reads
them before routing, so its port budgets, which the constraints set from
clock arrivals, rest on estimated wires for the whole stage, while sign-off
sets them on extracted wires. A second session (flow/route_session.tcl)
therefore reads both modes with the route stage's last extraction, as
sign-off does, and runs the hook's rounds again. In the final build (run
R32) the route stage ended at +89.1 ps of setup and +10.5 ps of hold, and
the second session read +6.2 ps of hold in shift mode at FF
(s_axil_arvalid into u_csr.s_axil_rdata[0]). One round put in 10 hold
cells and ended at +89.1 ps and +10.5 ps.

The hold margin of the CTS and route repairs (HOLD_MARGIN), which is also
the hold slack at which the route stage's rounds stop (HOLD_TARGET), is
10 ps plus the largest gap between the flow's hold slack at FF and
sign-off's, over the endpoints within 20 ps of sign-off's limit in both
modes, and never less than 10 ps. ``make hold-gaps`` measured the gap on
the first 1.5 layout (run R26), which was built with the 14 ps of release
1.3, the hook on OpenRCX and HB4xp67 as its only hold cell. In functional
mode it found 6,852 such endpoints at FF with a largest gap of +0.105 ps
(median +0.020 ps), and in shift mode 6,865 with the same largest gap. No
endpoint came within 20 ps at SS, where sign-off's worst was +27.4 ps.
The sum of 10.105 ps is rounded up to 10.5 ps. The SRAM input trunks keep
5 ps above the margin, and the repairs keep 55 ps of setup at SS (60 ps at
CTS), as in release 1.3 (Section 15.5). ``make signoff`` runs
``make hold-gaps`` again on the final layout of release 1.5 and prints the
margin that its gap calls for.

Hold repair chooses its cells by the delay that they add per um2 at FF.
Releases 1.0 to 1.4 leave the choice to the repair, which took BUFx2 and
BUFx4 for 9,981 of the 10,579 hold buffers of release 1.3 (final DEF
d702e162ba62), and the other 598 are the trunk cells. Table 34 gives the
delay per area of the kit's LVT buffers and hold buffers, read from its FF
Liberty at an input slew of 10 ps and a load of 1 fF, on the slower edge
(scripts/hold_cells.py).

.. table:: Table 34. Hold cell candidates, LVT

   ====================  ==========  ==========  =========================
   Cell                  Area (um2)  Delay at    Delay per area at FF
                                     FF (ps)     (ps/um2)
   ====================  ==========  ==========  =========================
   HB4xp67_ASAP7_75t_L   0.10206     38.32       375.5
   HB3xp67_ASAP7_75t_L   0.08748     29.12       332.9
   HB2xp67_ASAP7_75t_L   0.07290     21.05       288.7
   HB1xp67_ASAP7_75t_L   0.05832     13.86       237.6
   BUFx2_ASAP7_75t_L     0.07290     12.06       165.4
   BUFx4_ASAP7_75t_L     0.10206     15.83       155.1
   BUFx3_ASAP7_75t_L     0.08748     11.19       128.0
   BUFx5_ASAP7_75t_L     0.11664     13.82       118.5
   BUFx4f_ASAP7_75t_L    0.11664     10.99       94.2
   BUFx6f_ASAP7_75t_L    0.14580     10.36       71.0
   ====================  ==========  ==========  =========================

The four HB cells lead, but a cell that adds more delay than an endpoint
lacks wastes area, so the choice was tried on the repair itself. Hold
repair alone at an 11 ps margin on the tree database of run R26, with
placement parasitics (run R27), met hold with 5,720 cells and 376.8 um2
when it could take all four HB cells. HB1xp67 alone took 8,461 cells and
493.6 um2. HB4xp67 alone took 5,659 cells and 577.5 um2 and left hold at
+1.9 ps, and the default buffers took 7,362 cells and 607.5 um2 and left
+2.5 ps. With the four cells the repair takes a small one for a small
deficit and a large one for a large deficit.

Release 1.5 therefore frees the four HB cells (HOLD_CELLS) for every hold
repair of the CTS and route stages and bars the other buffers during it
(flow/hooks.tcl). Outside hold repair the HB cells stay barred, and the
trunk step at CTS keeps its own delay cell, HB2xp67. The HB cells had been
kept out of repair since release 1.0 with the other fractional drives, for
pin access, so they were kept only once detailed routing showed no access
failure on them. Runs R26, R28 and R32 routed with 0 detailed-route
violations, and the final stage's router checker read 0 markers on R32.
The RVT cells stay barred, because the constraints use BUFx4 of that
flavour only as the driver that they assume at each input port.

17.4 Leakage recovery
---------------------

After the route stage and its second session, a recovery stage of its own
(flow/recover.tcl, ``make recover``) swaps SLVT cells to their LVT twins,
and the change stage starts from its database. The twins have the same
footprint, pins and obstructions, so the routing is unchanged. The stage
reads both modes on the route stage's OpenRCX parasitics, and keeps that
SPEF with the cell names of the swapped instances brought up to date. The
rules are these:

1. A candidate is an SLVT cell whose LVT twin has the same size, pin
   shapes and routing obstructions, which is no clock gate, and none of
   whose pins carries a clock of either mode. The cells on the clock
   network are found by that query and reported. They include the tree
   buffers, the clock gates and the registers, whose clock pin load moves
   the arrival at every register on the same leaf.
2. Candidates are ordered by the worst setup slack at their pins and at
   the drivers of their input nets, read once before the first swap, most
   slack first. They are swapped one at a time, and timing is updated after
   each swap.
3. A swap is undone if, in any of the four scenes (each mode at SS and FF),
   a pin of the cell or of a driver of its input nets falls under 65 ps of
   setup or under the release's hold target of 10.5 ps (HOLD_TARGET). It
   is also undone if an endpoint in the fanout of its input nets has lost
   slack and falls under either bound, or if a slew or capacitance
   violation appears.
4. The stage fails on setup under 50 ps in functional mode at SS or under
   0 in the other scenes, on hold under the hold target in any scene, and
   on any slew or capacitance violation. It then leaves no database for the
   next stage.

The stage judges timing and the kit's electrical limits only. The SLVT
share, the cell area and the power are judged by sign-off and the
project's checks.

Judged alone, each swap on a path at +70 ps through five candidates that
add 5 ps each would keep the path at 65 ps, while the five together would
take it to +45 ps, under the 50 ps goal. With the timing updated after each
swap, the first swap leaves +65 ps and is kept, and the second would leave
+60 ps and is undone. The input nets are included because an LVT input
loads the net's driver differently, which moves the other paths that the
driver feeds. The fanout rule was found needed on the routed database of
release 1.3, where a swapped buffer that drives side inputs of a path
moved that path by 3.16 ps through the slew that it passes on. The 65 ps
bound lies 15 ps above the setup goal and 10 ps above the 55 ps that the
repairs keep, so the recovery does not spend the setup that repair keeps
for sign-off. The hold bound is the release's hold target rather than
sign-off's 10 ps goal, so that the recovery keeps the margin of
Section 17.3.

The stage writes recover/recover.rpt, with the cells on the clock network,
the candidates, the swaps tried, kept and undone by reason, and before and
after the recovery the worst setup and hold of each scene, the SLVT share,
the standard-cell leakage at TT and the slew and capacitance violations.
The leakage is read in a session of its own that loads only the typical
libraries. recover/swaps.rpt gives one line for each candidate.

17.5 Targets
------------

The limits of release 1.0 hold, and so do the goals of releases 1.3 and
1.4, since release 1.5 replaces 1.4 for a new chip. Table 35 gives the
targets of the release.

.. table:: Table 35. Targets of release 1.5

   ====================================  ====================  ===========================
   Target                                Bound                 Release 1.4
   ====================================  ====================  ===========================
   setup at SS, functional mode          at least +50 ps       +73.2 ps (S27)
   hold at FF, both modes, at each       at least +10 ps       +14.05 ps (S27)
   endpoint
   hold buffers, share of standard-cell  at most 6.0%          8.78%
   area
   SLVT share of cells                   at most 6.0%          9.47%
   cell area (cell_area_um2)             at most 9,760 um2     10,009.6 um2 (S27)
   power in the workload at TT           at most 138.8 mW      138.8 mW (S27)
   (power_mw)
   spare groups                          64, each logic        64, 24.07 um
                                         register within
                                         30 um, all free
   insertion delay, each clock           at most 350 ps        316.0 ps
   skew per domain                       at most 80 ps         50.8 ps
   clk_cfg against clk_core              within 30 ps          -10.0 ps
   ====================================  ====================  ===========================

The hold-buffer share is measured by the project's hold-buffer check on the
final layout, with the hold buffers by class, and the SLVT share by the
project's count of the final netlist. The other bounds derive as follows.

* A share of 6.0% needs at least 296.5 um2 of the 879.3 um2 of hold
  buffers removed, because the standard-cell area falls with them. With x
  removed the share is (879.3 - x) / (10,009.6 - x), which reaches 0.060
  at x = 296.5 um2. That is three quarters of the 400.1 um2 on scan
  stitches, or less where other classes give way.
* The same 296.5 um2 taken from the cell area of release 1.4 leaves
  9,713 um2. The goal of 9,760 um2, 249.6 um2 under release 1.4, leaves
  47 um2 for a new synthesis and repair to differ. The bound is judged on
  sign-off's cell_area_um2.
* 6.0% of the 65,419 cells of release 1.4 is 3,925 SLVT cells against its
  6,193, so the recovery must swap at least 2,268 cells. The hold
  buffers of release 1.3 are all LVT, so each 1,000 fewer hold buffers
  lower that allowance by 60 cells. On the routed database of release 1.3
  the recovery took the SLVT share from 9.03% to 1.78% (run R31, run
  record r29), so the bound is within reach.
* The power goal is release 1.4's figure. S28 read 138.801 mW for 1.4,
  over the bound by 0.001 mW, so release 1.5 must draw less than 1.4 and
  has no headroom of its own. The saving comes from two sources: the hold
  buffers that the reorder and the HB cells remove, which switch with the
  paths that they delay, and the standard-cell leakage that the recovery
  removes. The macro leakage of the typical SRAM model, about 3.1 mW, does
  not change. Whether the bound holds is read from sign-off's power_mw
  alone.

A target missed after three well-founded attempts is listed with its best
figure and cause, and the release goes on.

17.6 Sign-off of release 1.5
----------------------------

The sign-off configuration of release 1.5, swiftlet_dpe_recovery, includes
the limits of release 1.0. Its design is the patched description of
release 1.4, and its synthesized netlist is the 1.5 synthesis of it. Its
frozen table starts from the final DEF of release 1.0 and keeps the ports,
the pins, the pin order and the outline, as that of release 1.3 does.
Table 36 lists its goals.

.. table:: Table 36. Goals of the release 1.5 sign-off

   ======================  ==============  ===========================================
   Figure                  Bound           Reason
   ======================  ==============  ===========================================
   hold_slack_ns           at least 0.010  the hold goal of releases 1.3 and 1.4
   setup_slack_func_SS_ns  at least 0.050  the setup goal of releases 1.3 and 1.4
   cell_area_um2           at most 9,760   the hold-buffer recovery (Section 17.5)
   power_mw                at most 138.8   no more than release 1.4
   ======================  ==============  ===========================================

The faults are those of release 1.4 (Table 31): the four mutants of the
1.4 change, the two of the 1.1 change and the four abort and count
faults. The spares need no allowance in the structure check, for the
reason given in Section 15.6.

``make signoff`` rebuilds all six releases from a clean checkout and signs
off each, release 1.5 with the release bars, with all of the project's
checks on each layout. ``make check-released-defs`` holds the final DEFs
of releases 1.0 to 1.4 to their released checksums (17373495c99d,
8ed19c5fc097, 819c899885c2, d702e162ba62 and e13d9824ff91). A checksum
covers no GDS merge, DRC, LVS, bench, mutant or project check, so each
release is signed off again in each run, and a bench or script change
reaches all releases that stay buildable. SIGNOFF_JOBS sets how many runs
of the sign-off command go side by side, newest release first, and is 1
unless given. Two may be run where the free-space check and memory allow.

On release 1.5 the project's checks add the following, each with its bad
input where it judges anything:

* the chain checks of Table 33 on the final netlist (``make check-chains``
  and ``make test-check-chains``) and the shift simulation through every
  chain of that netlist (``make check-scan``)
* the reorder's own check on seven bad chains of the tree database
  (``make test-check-scan-reorder``)
* the recovery stage on a setup goal and a slew limit that the routed
  database misses and on a missing SPEF, and the leakage session on a
  missing layout, each of which must fail (``make test-check-recover``)
* the hold-buffer check by class at 6.0% (``make check-hold-buffers``
  and ``make test-check-hold-classes``) and the SLVT share at 6.0% of the
  final netlist (``make check-slvt``)
* ``make hold-gaps`` against the timing of the sign-off run

The proof of the final netlist against the patched RTL is made by
``make final``, which marks it only when it passes, and ``make signoff``
checks that mark.

17.7 Result
-----------

The first 1.5 layout (run R26) gave a largest gap of +0.105 ps at FF
between the flow's hold slack and sign-off's, so the hold margin of release
1.5 is 10.5 ps against the 14 ps of release 1.3. Hold repair takes the four
HB cells HB1xp67 to HB4xp67, and detailed routing reported 0 access
failures on them in runs R26, R28 and R32.

In the build that run S33 signs off (run R32, commit 455ac4f,
run record r29), the reorder ordered 13,376 flops on 623 leaves. It changed
the leaf 7,900 times along the chains before and 618 times after, 558 of
them from a later to an earlier arrival at FF, with 39,698.9 um of stitch
wire before and 34,349.1 um after. The recovery stage kept 5,348 of 6,263
swaps, which took the SLVT share from 10.85% to 2.08% of the routed
netlist's 61,013 cells (3,156 of them tap cells) and the standard-cell
leakage at TT from 126.27 to 87.48 uW. The clk_core skew at SS is 77.9 ps,
between the clock pins of two lane 0 SRAMs (u_even0 and u_odd1), 2.1 ps
under the limit, against 50.8 ps in release 1.4.

Table 37 gives the hold buffers by class, counted by the project's
hold-buffer check on the final layouts of releases 1.3 and 1.5. A hold
buffer whose chain ends at scan inputs and at other pins takes the class of
those other pins, and the check also counts such cells on their own.

.. table:: Table 37. Hold buffers by class, cells and area in um2

   ===============================  ==================  ==================
   Class                            Release 1.3         Release 1.5
   ===============================  ==================  ==================
   scan stitches                    5,172, 400.1        279, 17.2
   register D pins                  1,932, 152.3        1,331, 87.9
   SRAM pins and trunks             663, 76.1           815, 87.9
   logic                            2,812, 250.8        629, 54.7
   total                            10,579, 879.3       3,054, 247.7
   other classes, also reaching     1,464               4
   scan inputs
   share of cell area               8.78%               2.64%
   ===============================  ==================  ==================

Table 38 gives the figures of release 1.5 against those of release 1.4,
from the sign-off run S33 and from the project's checks on
the same final layout (DEF sha256 c5807d376968). The chain lengths come
from ``make check-chains``, the clock figures from
``make check-clock-tree`` with extracted parasitics, and the cell count and
SLVT share from ``make check-slvt``.

.. table:: Table 38. Release 1.4 and release 1.5

   ====================================  ======================  ======================
   Figure                                Release 1.4 (S27, S28)  Release 1.5
   ====================================  ======================  ======================
   verdict                               SIGNOFF PASS            SIGNOFF PASS
   setup at SS, functional mode          +73.2 ps                +65.0 ps
   hold at FF, both modes                +14.05 ps               +10.54 ps
   hold at SS and TT                     +30.4 ps, +20.0 ps      +26.2 ps, +15.3 ps
   setup at SS, shift mode               +452.3 ps               +332.3 ps
   synthesized cells                     50,235                  50,235
   placed cells, no taps or fill         65,419                  57,857
   cell area                             10,009.6 um2            9,399.4 um2
   cell area, project's count            10,010 um2              9,399.4 um2
   SLVT share                            9.47%                   2.20%
   chain lengths, clk_core               921 to 926              922 to 923
   largest register to spare distance    24.07 um                24.07 um
   clk_core insertion delay, SS          316.0 ps                303.6 ps
   skew per domain, SS and FF            50.8 ps, 26.0 ps        77.9 ps, 45.5 ps
   clk_cfg against clk_core, SS and FF   -10.0 ps, -10.1 ps      +2.8 ps, -4.1 ps
   power, workload at TT                 138.8 mW                138.2 mW
   static IR drop, of 0.63 V             2.05%                   2.05%
   faults caught                         10 of 10                10 of 10
   ====================================  ======================  ======================

The flow's own timing of the change stage, which starts from the recovery,
read +65.0 ps of setup and +26.2 ps of hold at SS and +223.8 ps and
+10.5 ps at FF in functional mode, and +289.2 ps and +26.2 ps at SS and
+510.2 ps and +10.5 ps at FF in shift mode. The final netlist was proved
equal to the patched RTL of release 1.4 in 13 s.
