======================
Swiftlet-DPE interface
======================

Swiftlet-DPE takes a pixel stream from the sensor receiver on its west edge,
asks the sensor for zones through the zone sync outputs beside it, sends the
depth image east on AXI4-Stream and is configured from the north through
AXI4-Lite. The function behind these ports is given in the Swiftlet-DPE
specification, and the chip's side of clocks, test and power in the
Swiftlet-DPE integration notes.

1 Ports
=======

Table 1 lists every port. Ports named for a clock are sampled or driven on its
rising edge.

.. table:: Table 1. Ports

   ==================  ===  =====  ==========  ==================================================
   Port                Dir  Width  Clock       Function
   ==================  ===  =====  ==========  ==================================================
   clk_core            in   1                  core clock, 1.125 GHz (1.25 GHz in release 1.2)
   clk_cfg             in   1                  register clock, 1:2 with clk_core, 562.5 MHz (625 MHz)
   clk_pix             in   1                  pixel clock from the sensor receiver, 500 MHz
   rst_core_n          in   1      async       core reset, active low
   rst_cfg_n           in   1      async       register reset, active low
   rst_pix_n           in   1      async       pixel reset, active low
   pix_data            in   96     clk_pix     four pixels of two 12-bit taps
   pix_tag             in   16     clk_pix     position of the beat
   pix_valid           in   1      clk_pix     beat present
   zs_valid            out  1      clk_core    one-cycle zone request
   zs_zone             out  7      clk_core    zone requested
   zs_frame_start      out  1      clk_core    request is zone 0 of a new frame
   m_axis_tdata        out  64     clk_core    two depth pixels
   m_axis_tvalid       out  1      clk_core    AXI4-Stream valid
   m_axis_tlast        out  1      clk_core    last beat of an image row
   m_axis_tuser        out  1      clk_core    first beat of a frame
   m_axis_tready       in   1      clk_core    AXI4-Stream ready
   s_axil_awaddr       in   12     clk_cfg     write address
   s_axil_awvalid      in   1      clk_cfg     write address valid
   s_axil_awready      out  1      clk_cfg     write address ready
   s_axil_wdata        in   32     clk_cfg     write data
   s_axil_wstrb        in   4      clk_cfg     write byte strobes
   s_axil_wvalid       in   1      clk_cfg     write data valid
   s_axil_wready       out  1      clk_cfg     write data ready
   s_axil_bresp        out  2      clk_cfg     write response, always OKAY
   s_axil_bvalid       out  1      clk_cfg     write response valid
   s_axil_bready       in   1      clk_cfg     write response ready
   s_axil_araddr       in   12     clk_cfg     read address
   s_axil_arvalid      in   1      clk_cfg     read address valid
   s_axil_arready      out  1      clk_cfg     read address ready
   s_axil_rdata        out  32     clk_cfg     read data
   s_axil_rresp        out  2      clk_cfg     read response, always OKAY
   s_axil_rvalid       out  1      clk_cfg     read data valid
   s_axil_rready       in   1      clk_cfg     read data ready
   scan_in             in   16     clk_scan    scan chain inputs (shift mode)
   scan_out            out  16     clk_scan    scan chain outputs, tied low in RTL
   scan_en             in   1      static      scan enable, 0 in func
   test_mode           in   1      static      test mode, 0 in func
   ==================  ===  =====  ==========  ==================================================

2 Pixel stream
==============

A beat is transferred at every rising edge of clk_pix at which pix_valid is
high. There is no ready, so the block never stalls the sensor. The beat's data
and tag are given in the Swiftlet-DPE specification, Section 3.

The sensor must keep these rules:

1. It sends the beats of a zone only after the zs_valid that requests it, and
   the first of them no earlier than 8 clk_pix cycles after the clk_core edge
   that raises zs_valid.
2. It sends the rows of a zone in the order of the Swiftlet-DPE specification,
   Section 3, each of 160 beats with start of row on the first beat.
3. Within a zone, the first beat follows zs_valid, and every later beat the
   one before it, by less than TIMEOUT clk_core cycles. The block measures
   both at the FIFO's output, which adds up to 8 clk_core cycles to the
   first.
4. It sends nothing between a zone's last beat and the next zs_valid.
5. After a core reset or an abort, the sensor may finish or abandon the zone
   in progress. The block raises no zs_valid until, after its sweep, the
   stream has been silent for TIMEOUT clk_core cycles, so TIMEOUT must exceed
   the longest gap of rule 3. TIMEOUT 0 is allowed only with a sensor that
   abandons the zone in progress at a core reset or an abort, and rule 3 then
   sets no limit on gaps.

The first rule follows from the accept flag. It is set at the edge that raises
zs_valid and passes two clk_pix synchronizer stages, which takes at most three
clk_pix edges when the first edge comes too soon after it. The receiver's input
register adds one more, so a beat sampled at the fourth clk_pix edge is
written. Eight cycles leave four for routing and for the sensor's own response.

Table 2 gives what happens to a beat in each state of the block.

.. table:: Table 2. Outcome of a pixel beat

   ================================================  ===============================================
   State when the beat arrives                       Outcome
   ================================================  ===============================================
   receiver in reset                                 ignored and not counted
   zone open, accept flag set at the receiver        written to the FIFO and checked when popped
   no zone open, accept flag clear at the receiver   dropped, DROP_COUNT adds 1
   crossing FIFO full                                dropped, DROP_COUNT adds 1
   within 3 clk_pix cycles after a zone closed       written, then discarded by the core, not counted
   next zone already open                            checked as that zone's beat, so a fault
   ================================================  ===============================================

A beat sent earlier than rule 1 allows may be dropped and counted. The zone
then lacks its first beat, and the next beat raises a row-length or a tag
fault (Swiftlet-DPE specification, Section 3).

3 Zone sync
===========

zs_valid is high for one clk_core cycle to request zone zs_zone, 0 to ZONES-1.
zs_frame_start is high with it when the request is zone 0 of a new frame. All
three outputs come from flops and are low during a core reset. zs_valid and
zs_frame_start are low between requests, and zs_zone holds the latest request.
The next zone's zs_valid is high in the second clk_core cycle after the one
that pops the current zone's last beat, so zones run back to back. With the
output empty, ENABLE set and the FIFO read side out of reset, the next frame's
zs_valid and zs_frame_start are high in the 67th clk_core cycle after the one
that pops the frame's last beat. If a condition of the Swiftlet-DPE
specification, Section 7.2, comes to hold later, they are high in the cycle
after the first cycle in which all of the conditions hold. After an abort the
next request waits for the abort wait, the sweep and the quiet period
(Swiftlet-DPE specification, Section 7).

4 AXI4-Stream output
====================

m_axis_tdata carries the even column in bits 31:0 and the odd column in bits
63:32, each as range (15:0), amplitude (23:16) and confidence (31:24). Beats
leave in raster order, 320 per image row. m_axis_tlast marks the last beat of
every row, and m_axis_tuser the first beat of every frame. A beat passes when
m_axis_tvalid and m_axis_tready are both high at a clk_core edge. m_axis_tvalid
and the data come from a register slice, and m_axis_tready drives only flops.

A pixel that finalize finds saturated (Swiftlet-DPE specification,
Section 4.3) leaves with confidence 0 in every release, and its range and
amplitude depend on the release. Release 1.0 gives it the range and the
amplitude computed from its clipped sums. Releases 1.1 to 1.3 give it
range 0 and the computed amplitude. Releases 1.4 and 1.5 give it range 0
and amplitude 255. Table 5 (Section 6) gives the ID that goes with each. On
an image row that two zones share (row 7z for z = 1 to ZONES-1), a
saturated pixel is never averaged into the other zone's pixel. When the
other pixel has a confidence above 0, the word is exactly that pixel.
When neither has, the earlier zone's pixel leaves. From release 1.1 the
word then has range 0 when the earlier zone's pixel is saturated (and
amplitude 255 in releases 1.4 and 1.5), and that pixel's computed range and
amplitude with confidence 0 when only the later zone's pixel is. The
Swiftlet-DPE specification, Section 4.7, gives every case. A pixel that
is not saturated keeps its computed range and amplitude at any
confidence, as in release 1.0, so confidence 0 with a non-zero range
still occurs, and so does amplitude 255 from a bright pixel. Latency,
SAT_COUNT and every other field, register and port are those of release
1.0, apart from ID in releases 1.4 and 1.5.

Range 0 does not mark saturation alone. A pixel that is not saturated also
has range 0 when its distance is below one range unit (U * RANGE_SCALE below
2^20, with U as in the Swiftlet-DPE specification, Section 4.5), and a blend
on a shared row can give range 0 as well, at any confidence. A consumer that
reads range 0 as no return therefore also drops these measured pixels. A word
with confidence above 0 is never a saturated pixel.

The output never stalls the lanes, so m_axis_tready must follow a rule. During
the output rows of a zone (the final read's lit rows) the output receives
8/9 of a beat per clk_core cycle at 1.125 GHz, because each sensor beat (one
per 2.25 clk_core cycles) gives two output beats, and 4/5 of a beat at
1.25 GHz (one sensor beat per 2.5 cycles). The synchronizers and the
even-cycle pops can put up to four beats ahead of that average. Table 3
derives the rule for each speed grade from the 16-entry FIFO, leaving the
register slice as margin. A stream that keeps the 1.125 GHz rule keeps the
1.25 GHz one, since both count clk_core cycles.

.. table:: Table 3. m_axis_tready budget

   ==================================================  ====================  ====================
   Quantity                                            1.125 GHz             1.25 GHz
   ==================================================  ====================  ====================
   beats received in any W cycles, at most             8W/9 + 4              4W/5 + 4
   FIFO entries                                        16                    16
   tready low in any window of W cycles, at most       12 + W/9 cycles       12 + W/5 cycles
   longest single low period                           13 cycles             15 cycles
   high time after a low period of L cycles            at least 8L cycles    at least 4L cycles
   ==================================================  ====================  ====================

The window rule is the requirement, and the last two rows are its simplest
pattern. The rule is sufficient at any time, and between output rows it is
looser in practice because no beats arrive. When it is broken, a beat that
finds the FIFO full is dropped, ERROR.OUTPUT_LOST is set, LOST_FRAMES adds 1,
and every later beat up to the next frame start is dropped. The stream then
resumes with a beat that has m_axis_tuser set.

An abort cuts the stream in the same way without a count. The last beat to
leave is the last one written into the output FIFO at or before the clk_core
edge that sets the ERROR bit. After a tag or row-length fault at 14
iterations, the final-read pairs that leave are those popped at least 40
clk_core cycles before the faulty beat (Swiftlet-DPE specification,
Section 7.5). A consumer therefore treats m_axis_tuser as the start of a
frame, whether or not the previous frame ended with its last m_axis_tlast.

5 AXI4-Lite
===========

The slave has a 12-bit byte address and 32-bit data. Bits 1:0 of the address
are ignored. Every response is OKAY. The slave takes a write when
s_axil_awvalid and s_axil_wvalid are both high and no write response is
pending, and a read when s_axil_arvalid is high and no read response is
pending. Because the port delays leave no time for a path from an input port
to an output port, every output comes from a flop, apart from the constant
responses:

* In the cycle after the slave sees both write valids with no response
  pending, it raises s_axil_awready and s_axil_wready together for one cycle.
  The write takes place at the edge that ends that cycle, and s_axil_bvalid
  rises with it and stays high until s_axil_bready.
* In the cycle after the slave sees s_axil_arvalid with no response pending,
  it raises s_axil_arready for one cycle. s_axil_rdata and s_axil_rvalid are
  loaded at the edge that ends that cycle, and stay until s_axil_rready.

s_axil_wstrb is honoured bytewise on RW registers. Every bit of ERROR and
COMMIT lies in byte 0, so a write to either acts only when s_axil_wstrb[0] is
set. Writes to read-only or unmapped addresses are ignored, and reads of
unmapped addresses and of unused bits return 0.

6 Registers
===========

Table 4 lists every register and field. Access S marks a shadowed register,
which the core copies at a frame start while COMMIT is pending and at the first
frame start after a core reset. The last column names the resets that return
the field to its reset value.

.. table:: Table 4. Register map

   =======  ============  =======  =====  ==============  ==========  ======================
   Address  Register      Access   Bits   Field           Reset       Reset by
   =======  ============  =======  =====  ==============  ==========  ======================
   0x000    ID            RO       31:0   ID              Table 5     constant
   0x004    CTRL          RW       0      ENABLE          0           rst_cfg_n
   0x008    COMMIT        W1S, RO  0      PENDING         0           rst_cfg_n
   0x00C    ZONES         RW, S    6:0    ZONES           68          rst_cfg_n
   0x010    READS         RW, S    4:0    READS           16          rst_cfg_n
   0x014    SAT_LEVEL     RW, S    11:0   SAT_LEVEL       4095        rst_cfg_n
   0x018    FREQ_RATIO    RW, S    3:0    M1              4           rst_cfg_n
   0x018    FREQ_RATIO    RW, S    7:4    M2              5           rst_cfg_n
   0x01C    RANGE_SCALE   RW, S    15:0   RANGE_SCALE     0x3333      rst_cfg_n
   0x020    UNWRAP0       RW, S    31:0   entries 0-7     0           rst_cfg_n
   0x024    UNWRAP1       RW, S    31:0   entries 8-15    0           rst_cfg_n
   0x028    UNWRAP2       RW, S    31:0   entries 16-23   0           rst_cfg_n
   0x02C    UNWRAP3       RW, S    31:0   entries 24-31   0           rst_cfg_n
   0x030    BLEND_WINDOW  RW, S    15:0   BLEND_WINDOW    0x0400      rst_cfg_n
   0x034    CONF          RW, S    3:0    AMP_SHIFT       4           rst_cfg_n
   0x034    CONF          RW, S    7:4    CONF_SHIFT      4           rst_cfg_n
   0x034    CONF          RW, S    15:8   BG_WEIGHT       0x10        rst_cfg_n
   0x038    TIMEOUT       RW       15:0   TIMEOUT         0x1000      rst_cfg_n
   0x040    STATUS        RO       0      FRAME_ACTIVE    0           rst_core_n
   0x040    STATUS        RO       1      ZONE_OPEN       0           rst_core_n
   0x040    STATUS        RO       2      SWEEPING        1           rst_core_n
   0x040    STATUS        RO       14:8   ZONE            0           rst_core_n
   0x044    ERROR         W1C      0      TAG             0           rst_core_n
   0x044    ERROR         W1C      1      ROW_LENGTH      0           rst_core_n
   0x044    ERROR         W1C      2      PIX_RESET       0           rst_core_n
   0x044    ERROR         W1C      3      TIMEOUT         0           rst_core_n
   0x044    ERROR         W1C      4      OUTPUT_LOST     0           rst_core_n
   0x048    DROP_COUNT    RO       15:0   DROP_COUNT      0           rst_core_n, rst_pix_n
   0x04C    CLIP_COUNT    RO       15:0   CLIP_COUNT      0           rst_core_n
   0x050    SAT_COUNT     RO       15:0   SAT_COUNT       0           rst_core_n
   0x054    LOST_FRAMES   RO       15:0   LOST_FRAMES     0           rst_core_n
   0x058    ABORT_COUNT   RO       15:0   ABORT_COUNT     0           rst_core_n
   0x05C    INTENSITY     RO       31:0   INTENSITY       0           rst_core_n
   0x060    FRAME_COUNT   RO       15:0   FRAME_COUNT     0           rst_core_n
   =======  ============  =======  =====  ==============  ==========  ======================

The fields mean the following.

* ID reads a constant that identifies the release, as Table 5 gives.
* CTRL.ENABLE allows frame starts. It is read only at a frame start, so
  clearing it lets the frame in progress complete.
* Writing 1 to COMMIT bit 0 requests a copy of every shadowed register at the
  next frame start. Bit 0 reads 1 while the request is pending and at the
  first clk_cfg edge after the frame start that copies it. Writing 0 does
  nothing. A core reset leaves PENDING as it was, and the first frame start
  after it copies every shadowed register and clears PENDING. A frame start at
  the first or second clk_core edge after rst_core_n falls can leave PENDING
  set, and the first frame start after the reset then clears it.
* The core uses ZONES as 1 for 0 and as 68 for values above 68, and READS as 1
  for 0 and as 16 for values above 16. The registers read back as written.
* Unwrap entry k lies in UNWRAP(k/8), bits 4(k mod 8)+3 to 4(k mod 8).
* TIMEOUT is in clk_core cycles and is live. It sets both the zone timeout and
  the quiet period, and 0 turns both off (Section 2, rule 5).
* STATUS.FRAME_ACTIVE is set from a frame's zone 0 request until the frame has
  drained or aborted. ZONE_OPEN is set while the core accepts beats, SWEEPING
  during a core reset and the accumulator sweep that follows it or an abort,
  and ZONE holds the zone of the latest request.
* ERROR bits are sticky. Writing 1 to a bit clears it.
* Counters are 16-bit and saturating and clear only with the resets named.
  DROP_COUNT counts beats dropped by the receiver, CLIP_COUNT invalid lit
  samples, SAT_COUNT saturated pixels, LOST_FRAMES frames cut by a full output
  FIFO, ABORT_COUNT aborts and FRAME_COUNT frame starts. FRAME_COUNT adds 1
  at the clk_core edge after the frame start's edge.
* SAT_COUNT counts every pixel that finalize finds saturated, once in each
  zone that finalizes it. This includes held shared-row pixels that never
  leave, so a shared-row pixel saturated in both zones adds 2. A frame of
  ZONES zones finalizes 8 ZONES rows of 640 pixels and sends 7 ZONES + 1. The
  pixels of an aborted frame are counted as the Swiftlet-DPE specification,
  Section 7.5, states.
* INTENSITY holds the last completed zone's total of positive tap sums, 32-bit
  and saturating.

Software writes the shadowed registers and then COMMIT, and writes no
shadowed register while COMMIT reads 1.

Table 5 gives the ID of each release with what a saturated pixel carries
on m_axis (Section 4).

.. table:: Table 5. ID by release

   =======  =====================  ==========  =========  ==========  ==========
   Release  Description            ID          Range      Amplitude   Confidence
                                               saturated  saturated   saturated
   =======  =====================  ==========  =========  ==========  ==========
   1.0      first release          0x44504531  computed   computed    0
   1.1      saturated range        0x44504531  0          computed    0
   1.2      1.25 GHz grade         0x44504531  0          computed    0
   1.3      spare cells            0x44504531  0          computed    0
   1.4      saturated amplitude    0x44504532  0          255         0
   1.5      hold-buffer recovery   0x44504532  0          255         0
   =======  =====================  ==========  =========  ==========  ==========

Software can tell releases 1.4 and 1.5 from every earlier release by ID,
and it cannot tell releases 1.0 to 1.3 apart, nor 1.4 from 1.5, which is a
new layout of the same function. In particular it cannot tell from
the register whether a saturated pixel leaves with its computed range
(1.0) or with range 0 (1.1 to 1.3), nor which clock grade it runs at.
Software that must know takes the release from the chip's own records.

7 Requests that meet
====================

Table 6 gives the outcome wherever two requests meet on one register or
resource. Times refer to the clk_core edge of a frame start and to the clk_cfg
edge at which an AXI4-Lite transfer takes place. Where the table says that the
order is free, either outcome is correct.

.. table:: Table 6. Requests that meet

   ==================================================  =================================================================
   Requests                                            Outcome
   ==================================================  =================================================================
   read and write of one register at one edge          the read returns the value before the write
   read and write of different registers               independent
   W1C clear and a new event of that bit in one cycle  the bit stays set
   W1C clear, then a read taken after the response     the read returns the cleared bit unless a new event set it
   counter event and a read at one edge                the read returns the value before the event
   shadowed register written during a frame            no effect on the frame, copied at the next start with COMMIT
   CTRL.ENABLE cleared during a frame                  the frame completes, no next frame starts
   TIMEOUT written during a zone or quiet period       the counts compare with the new value from the next cycle
   COMMIT and a frame start, pending already set       the copy takes the registers written before the start's edge
   COMMIT at or after a frame start, pending clear     the request waits for the next frame start
   COMMIT while the core is in reset                   PENDING reads 1, the first frame start copies all and clears it
   m_axis_tready low at a frame start                  the frame start waits until the output is empty
   beat while the zone is closed                       as Table 2
   two abort causes in one cycle                       each sets its ERROR bit, ABORT_COUNT adds 1 once
   pixel reset during an abort sequence                receiver and FIFO cleared, the sequence runs on, no error
   output loss and abort in one frame                  both recorded, LOST_FRAMES adds 1 if the loss came first
   rst_core_n and rst_pix_n asserted together          order free, a PIX_RESET raised for one cycle is cleared by the core reset
   ==================================================  =================================================================

A W1C clear takes effect at the first clk_core edge after the write's edge, and
an event at that clk_core edge leaves the bit set. A COMMIT taken before or
at a frame start's edge that finds PENDING set changes nothing, because the
copy that clears PENDING takes every register written before its edge, and
the slave takes at most one write in three clk_cfg cycles. A COMMIT taken at
any clk_cfg edge after a frame start's edge is a request for the next frame
start, even while PENDING still reads 1.

8 Resets at the ports
=====================

A reset ends when its synchronized reset rises, which is 5 edges of the
domain's clock after the reset port rises, or 6 when the release falls inside
the first stage's recovery window. The minimum lengths are given in the
Swiftlet-DPE specification, Section 2.4. Table 7 gives the ports in and after
each reset. No port accepts a transfer while the logic behind it is in reset.

.. table:: Table 7. Ports in and after each reset

   ================  ===============================================  ================================================
   Reset             During the reset                                 First access after it
   ================  ===============================================  ================================================
   rst_cfg_n alone   AXI4-Lite ready and valid outputs low, a         a request seen in the first cycle after the
                     response in progress is lost, core and           reset is taken in the next cycle, and the
                     receiver run on                                  registers read their reset values
   rst_core_n alone  zs_* and m_axis_tvalid low, tready ignored,      beats are dropped and counted until a zone
                     pixel beats ignored, core registers read their   opens, and the first zs_valid follows the sweep
                     reset values within 3 clk_core cycles,           and quiet period once ENABLE is 1
                     AXI4-Lite works
   rst_pix_n alone   pixel beats ignored and not counted, a frame     beats are dropped and counted until the next
                     receiving beats aborted with PIX_RESET, other    zone opens
                     ports run on
   all together      every output low                                 as at power-up, with the sweep, the quiet
                                                                      period and a frame start once ENABLE is 1
   ================  ===============================================  ================================================

m_axis_tvalid falls in a core reset even when the beat has not been taken.
The consumer is reset with the core, or treats the next m_axis_tuser as a new
frame. A DROP_COUNT read within 4 clk_cfg cycles after a core or pixel reset
takes effect may return a value that is neither the old count nor 0, because
every bit of the count changes at once. Through the toggle flags that join
clk_core and clk_cfg, a reset of either domain or of both clears no ERROR bit
that is set and no PENDING flag. Only rst_cfg_n clears PENDING.
