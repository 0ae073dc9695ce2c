// ============================================================
// swiftlet_dpe_tb.sv    Self-checking testbench of Swiftlet-DPE
// ============================================================

`timescale 1ns / 1ps

module swiftlet_dpe_tb;

  import dpe_model_pkg::*;
  import dpe_scene_pkg::*;
  import dpe_scoreboard_pkg::*;

  // ============================================================
  // Register map
  // ============================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_COMMIT       = 12'h008;
  localparam logic [11:0] REG_ZONES        = 12'h00C;
  localparam logic [11:0] REG_READS        = 12'h010;
  localparam logic [11:0] REG_SAT_LEVEL    = 12'h014;
  localparam logic [11:0] REG_FREQ_RATIO   = 12'h018;
  localparam logic [11:0] REG_RANGE_SCALE  = 12'h01C;
  localparam logic [11:0] REG_UNWRAP0      = 12'h020;
  localparam logic [11:0] REG_BLEND_WINDOW = 12'h030;
  localparam logic [11:0] REG_CONF         = 12'h034;
  localparam logic [11:0] REG_TIMEOUT      = 12'h038;
  localparam logic [11:0] REG_STATUS       = 12'h040;
  localparam logic [11:0] REG_ERROR        = 12'h044;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h048;
  localparam logic [11:0] REG_CLIP_COUNT   = 12'h04C;
  localparam logic [11:0] REG_SAT_COUNT    = 12'h050;
  localparam logic [11:0] REG_LOST_FRAMES  = 12'h054;
  localparam logic [11:0] REG_ABORT_COUNT  = 12'h058;
  localparam logic [11:0] REG_INTENSITY    = 12'h05C;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h060;

  localparam logic [31:0] ID_VALUE     = 32'h4450_4531;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_1000;

  // CORDIC depth of the top's default build
  localparam int CORDIC_ITERATIONS = 14;

  // Shortest core and pixel reset: 4 clk_pix cycles at either grade
  localparam realtime RESET_LENGTH = 8.0;

  // ============================================================
  // Block ports
  // ============================================================

  logic        clk_core       = 1'b0;
  logic        clk_cfg        = 1'b0;
  logic        clk_pix        = 1'b0;
  logic        rst_core_n     = 1'b0;
  logic        rst_cfg_n      = 1'b0;
  logic        rst_pix_n      = 1'b0;

  logic [95:0] pix_data = '0;
  logic [15:0] pix_tag  = '0;
  logic        pix_valid      = 1'b0;

  logic        zs_valid;
  logic        zs_frame_start;
  logic [6:0]  zs_zone;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready  = 1'b0;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;

  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;

  // ============================================================
  // Port timing
  // ============================================================

  // The bench writes its inputs at the active edge and reads outputs there.
  // The netlist reaches its flops through clock buffers and gates, so a
  // zero-delay simulator can order such a change on either side of the edge.
  // Inputs therefore reach the block at the falling edge, and outputs are
  // taken at the falling edge before the next active one. Resets and the
  // static test pins are connected directly.

  logic [95:0] dut_pix_data       = '0;
  logic [15:0] dut_pix_tag        = '0;
  logic        dut_pix_valid      = 1'b0;
  logic        dut_m_axis_tready  = 1'b0;
  logic [11:0] dut_s_axil_awaddr  = '0;
  logic        dut_s_axil_awvalid = 1'b0;
  logic [31:0] dut_s_axil_wdata   = '0;
  logic [3:0]  dut_s_axil_wstrb   = '0;
  logic        dut_s_axil_wvalid  = 1'b0;
  logic        dut_s_axil_bready  = 1'b1;
  logic [11:0] dut_s_axil_araddr  = '0;
  logic        dut_s_axil_arvalid = 1'b0;
  logic        dut_s_axil_rready  = 1'b1;

  wire         dut_zs_valid;
  wire         dut_zs_frame_start;
  wire  [6:0]  dut_zs_zone;
  wire  [63:0] dut_m_axis_tdata;
  wire         dut_m_axis_tvalid;
  wire         dut_m_axis_tlast;
  wire         dut_m_axis_tuser;
  wire         dut_s_axil_awready;
  wire         dut_s_axil_wready;
  wire  [1:0]  dut_s_axil_bresp;
  wire         dut_s_axil_bvalid;
  wire         dut_s_axil_arready;
  wire  [31:0] dut_s_axil_rdata;
  wire  [1:0]  dut_s_axil_rresp;
  wire         dut_s_axil_rvalid;

  // clk_cfg only rises with clk_core, so one falling clk_core edge serves both
  // domains. Outputs are taken before inputs change, in case a path joins them.
  always @(negedge clk_core) begin
    zs_valid       = dut_zs_valid;
    zs_frame_start = dut_zs_frame_start;
    zs_zone        = dut_zs_zone;
    m_axis_tdata   = dut_m_axis_tdata;
    m_axis_tvalid  = dut_m_axis_tvalid;
    m_axis_tlast   = dut_m_axis_tlast;
    m_axis_tuser   = dut_m_axis_tuser;
    s_axil_awready = dut_s_axil_awready;
    s_axil_wready  = dut_s_axil_wready;
    s_axil_bresp   = dut_s_axil_bresp;
    s_axil_bvalid  = dut_s_axil_bvalid;
    s_axil_arready = dut_s_axil_arready;
    s_axil_rdata   = dut_s_axil_rdata;
    s_axil_rresp   = dut_s_axil_rresp;
    s_axil_rvalid  = dut_s_axil_rvalid;

    dut_m_axis_tready  = m_axis_tready;
    dut_s_axil_awaddr  = s_axil_awaddr;
    dut_s_axil_awvalid = s_axil_awvalid;
    dut_s_axil_wdata   = s_axil_wdata;
    dut_s_axil_wstrb   = s_axil_wstrb;
    dut_s_axil_wvalid  = s_axil_wvalid;
    dut_s_axil_bready  = s_axil_bready;
    dut_s_axil_araddr  = s_axil_araddr;
    dut_s_axil_arvalid = s_axil_arvalid;
    dut_s_axil_rready  = s_axil_rready;
  end

  always @(negedge clk_pix) begin
    dut_pix_data  = pix_data;
    dut_pix_tag   = pix_tag;
    dut_pix_valid = pix_valid;
  end

  swiftlet_dpe dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_pix        (clk_pix),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (dut_pix_data),
    .pix_tag        (dut_pix_tag),
    .pix_valid      (dut_pix_valid),
    .zs_valid       (dut_zs_valid),
    .zs_frame_start (dut_zs_frame_start),
    .zs_zone        (dut_zs_zone),
    .m_axis_tdata   (dut_m_axis_tdata),
    .m_axis_tvalid  (dut_m_axis_tvalid),
    .m_axis_tlast   (dut_m_axis_tlast),
    .m_axis_tuser   (dut_m_axis_tuser),
    .m_axis_tready  (dut_m_axis_tready),
    .s_axil_awaddr  (dut_s_axil_awaddr),
    .s_axil_awvalid (dut_s_axil_awvalid),
    .s_axil_awready (dut_s_axil_awready),
    .s_axil_wdata   (dut_s_axil_wdata),
    .s_axil_wstrb   (dut_s_axil_wstrb),
    .s_axil_wvalid  (dut_s_axil_wvalid),
    .s_axil_wready  (dut_s_axil_wready),
    .s_axil_bresp   (dut_s_axil_bresp),
    .s_axil_bvalid  (dut_s_axil_bvalid),
    .s_axil_bready  (dut_s_axil_bready),
    .s_axil_araddr  (dut_s_axil_araddr),
    .s_axil_arvalid (dut_s_axil_arvalid),
    .s_axil_arready (dut_s_axil_arready),
    .s_axil_rdata   (dut_s_axil_rdata),
    .s_axil_rresp   (dut_s_axil_rresp),
    .s_axil_rvalid  (dut_s_axil_rvalid),
    .s_axil_rready  (dut_s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ============================================================
  // Run options
  // ============================================================

  string       test_name = "frame";
  int unsigned seed      = 1;
  real         core_period = 0.888889;

  // Shortest configuration reset: 4 clk_cfg cycles of the grade, rounded up
  // to the picosecond (7.112 ns at 1.125 GHz, 6.400 ns at 1.25 GHz)
  realtime     cfg_reset_length = 7.112;

  initial begin : options
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    cfg_reset_length = $ceil(8000.0 * core_period - 0.001) / 1000.0;
  end

  int bench_errors = 0;

  function automatic void fail(string text);
    bench_errors++;
    $error("%s", text);
  endfunction

  // Ends the run at once where waiting on would only reach the watchdog
  function automatic void fatal(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Bench random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(int limit);
    random_state = mix(random_state, 32'h2545_F491);
    if (limit <= 1)
      return 0;
    return int'(random_state % limit);
  endfunction

  // ============================================================
  // Clocks
  // ============================================================

  // clk_cfg rises with every second rising edge of clk_core, from the same
  // process, so that both domains see one edge at the same time step.
  longint core_cycle = 0;

  initial begin : core_and_cfg_clocks
    realtime edge_time;
    #0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      if (!clk_core) begin
        core_cycle = core_cycle + 1;
        clk_cfg    = !clk_cfg;
      end
      clk_core = !clk_core;
    end
  end

  // clk_pix starts at a seed-dependent offset and drifts against clk_core
  initial begin : pixel_clock
    realtime edge_time;
    #0;
    edge_time = 0.137 + (mix(seed, 32'h0000_C10C) % 1700) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      clk_pix   = !clk_pix;
      edge_time = edge_time + 1.0;
    end
  end

  // ============================================================
  // Reset synchronizer behaviour, for the bench checks
  // ============================================================

  logic [2:0] core_reset_async = '0;
  logic [1:0] core_reset_plain = '0;
  logic       core_reset_prior = 1'b0;
  logic [2:0] cfg_reset_async = '0;
  logic [1:0] cfg_reset_plain = '0;
  logic       cfg_reset_prior  = 1'b0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_reset_async <= '0;
    else
      core_reset_async <= {core_reset_async[1:0], 1'b1};

  always @(posedge clk_core) begin
    core_reset_plain <= {core_reset_plain[0], core_reset_async[2]};
    core_reset_prior <= core_reset_plain[1];
  end

  always @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      cfg_reset_async <= '0;
    else
      cfg_reset_async <= {cfg_reset_async[1:0], 1'b1};

  always @(posedge clk_cfg) begin
    cfg_reset_plain <= {cfg_reset_plain[0], cfg_reset_async[2]};
    cfg_reset_prior <= cfg_reset_plain[1];
  end

  // A domain counts as in reset from the first edge after its synchronized
  // reset has been low for a whole cycle, because registered outputs need
  // that edge to clear.
  wire core_in_reset = !core_reset_plain[1] && !core_reset_prior;
  wire cfg_in_reset  = !cfg_reset_plain[1] && !cfg_reset_prior;

  // ============================================================
  // Bench state
  // ============================================================

  typedef enum int {
    FAULT_LONG_ROW,
    FAULT_SHORT_ROW,
    FAULT_TAG,
    FAULT_STALL,
    FAULT_SILENT,
    FAULT_PAUSE,
    FAULT_MARK
  } fault_kind_e;

  typedef struct {
    fault_kind_e kind;
    int          frame;
    int          zone;
    int          read_index;
    int          step;
    int          slot;
    int          pair;
    int          count;
  } fault_plan_t;

  typedef struct {
    int       frame;
    int       zone;
    int       reads;
    dpe_scene scene;
  } zone_request_t;

  dpe_model      model;
  dpe_model      alternate;
  dpe_scoreboard scoreboard;
  dpe_scene      scene;
  dpe_scene      scene_queue [$];
  fault_plan_t   fault_plans [$];
  zone_request_t zone_requests [$];

  // Registers as written, shadows as taken at frame start
  dpe_settings_t written;
  dpe_settings_t shadow;
  dpe_settings_t race_settings;
  bit            commit_pending = 0;
  bit            copy_due       = 0;
  bit            race_armed     = 0;
  int            race_frame     = -1;
  bit            enable_written = 0;

  // Frame in progress
  int            frames_started  = 0;
  int            frame_number    = -1;
  int            frame_zones     = 0;
  int            frame_reads     = 0;
  int            next_zone       = 0;
  bit            frame_ended     = 1;
  longint        zone_sync_cycle = 0;
  int            zone_syncs      = 0;

  // Expected status
  int            expect_frames  = 0;
  int            expect_aborts  = 0;
  int            expect_lost    = 0;
  logic [4:0]    error_required = '0;
  logic [4:0]    error_allowed  = '0;
  int            drop_low       = 0;
  int            drop_high      = 0;

  // Sensor
  bit            sensor_halt     = 0;
  bit            sensor_busy     = 0;
  int            sensor_delay    = 3;
  int            gap_per_mille   = 0;
  int            gap_longest     = 3;
  bit            mark_sent       = 0;
  longint        burst_beats     = 0;
  longint        burst_ps        = 0;
  int            last_zone_frame = -1;
  bit            last_beat_flag  = 0;

  // Output
  int            tready_low_per_mille = 0;
  bit            tready_hold_low      = 0;
  int            stall_at_beat        = -1;
  int            stall_length         = 0;
  int            stall_remaining      = 0;
  int            frame_beats_seen     = 0;
  int            raster_count         = 0;
  bit            stall_seen           = 0;
  logic [65:0]   stalled_beat         = '0;
  bit            checks_armed         = 0;
  int            cfg_resets           = 0;
  int            next_mark_frame      = 1;

  int unsigned   random_tready = 32'h0BAD_5EED;

  // Zone order at the output
  longint        last_output_cycle    = 0;
  int            blended_rows_checked = 0;

  // Quiet period after a core reset or an abort
  int            timeout_value         = int'(TIMEOUT_RESET);
  int            quiet_timeout         = 0;
  bit            quiet_due             = 0;
  longint        last_pixel_beat_cycle = 0;
  longint        pixel_reset_end_cycle = 0;
  longint        quiet_silence         = 0;

  // Directed cuts: the sensor's timing around a faulty beat, and the beat
  // at which the output must stop
  typedef enum int {
    CUT_STREAMING,
    CUT_IDLE,
    CUT_READY_LOW
  } cut_place_e;

  typedef struct {
    string      name;
    cut_place_e place;
    int         frame;
    longint     fault_beat;
    int         flight_beats;
    int         gap_cycles;
    int         leave_beats;
    realtime    last_sent;
    realtime    flight_sent;
    realtime    fault_sent;
    int         last_lane;
    int         last_row;
    int         last_pair;
    dpe_beat_t  last_beat;
    longint     last_cycle;
    longint     edge_cycle;
    int         after_edge;
    bit         last_seen;
    bit         closed;
  } cut_case_t;

  cut_case_t     cut_cases [int];
  int            cuts_checked          = 0;
  longint        cut_stall_at          = -1;
  longint        cut_hold_until        = 0;
  bit            cut_hold_now          = 0;

  // Pixel reset with pairs in finalize: the sensor stops after hold_beat
  int            hold_frame            = -1;
  longint        hold_beat             = -1;
  int            hold_clip_beats       = 0;
  bit            hold_reached          = 0;
  realtime       hold_sent             = 0.0;

  // Sensor beats of an abandoned zone
  bit            old_zone_released     = 0;
  bit            old_zone_stop         = 0;
  int            old_zone_beats        = 0;

  // ============================================================
  // Checks on the ports
  // ============================================================

  always @(posedge clk_core) begin
    if (checks_armed && core_in_reset && m_axis_tvalid && m_axis_tready)
      fail("m_axis transfer while the clk_core logic is in reset");
    if (checks_armed && core_in_reset && zs_valid)
      fail("zone sync while the clk_core logic is in reset");
    if (checks_armed && !core_in_reset && core_reset_plain[1] &&
        $isunknown({m_axis_tvalid, zs_valid, zs_frame_start}))
      fail("unknown level on m_axis_tvalid or zone sync after reset");
  end

  always @(posedge clk_cfg) begin
    if (checks_armed && cfg_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite READY high while the clk_cfg logic is in reset");
    if (checks_armed && cfg_in_reset &&
        ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)))
      fail("AXI4-Lite response while the clk_cfg logic is in reset");
    if (checks_armed && !cfg_in_reset && cfg_reset_plain[1] &&
        $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("unknown level on an AXI4-Lite handshake signal after reset");
  end

  // ============================================================
  // Quiet period monitor
  // ============================================================

  always @(posedge clk_pix)
    if (pix_valid === 1'b1)
      last_pixel_beat_cycle = core_cycle;

  always @(posedge rst_pix_n or posedge rst_core_n)
    pixel_reset_end_cycle = core_cycle;

  function automatic void start_quiet();
    quiet_due     = 1;
    quiet_timeout = timeout_value;
  endfunction

  // The zone sync of the first frame after a core reset or an abort needs
  // TIMEOUT silent cycles with the pixel side out of reset.
  function automatic void check_quiet();
    longint quiet_start;
    quiet_start   = (last_pixel_beat_cycle > pixel_reset_end_cycle) ? last_pixel_beat_cycle
                                                                    : pixel_reset_end_cycle;
    quiet_silence = core_cycle - quiet_start;
    if (quiet_due && quiet_silence < quiet_timeout)
      fail($sformatf("zone sync %0d cycles after the last pixel beat or pixel reset, TIMEOUT is %0d",
                     quiet_silence, quiet_timeout));
    quiet_due = 0;
  endfunction

  // ============================================================
  // Zone sync monitor
  // ============================================================

  function automatic bit take_plan(int frame, int zone, output fault_plan_t plan);
    foreach (fault_plans[index]) begin
      if (fault_plans[index].frame == frame && fault_plans[index].zone == zone) begin
        plan = fault_plans[index];
        fault_plans.delete(index);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void open_frame();
    dpe_expected_frame frame;
    frame = scoreboard.last_frame();
    if (frame != null) begin
      if (!frame.may_cut && frame.received < frame.length())
        fail($sformatf("frame %0d starts before frame %0d has left m_axis (%0d of %0d beats)",
                       frames_started, frame.number, frame.received, frame.length()));
    end
    frames_started++;
    expect_frames++;
    frame_number = frames_started - 1;

    if (race_armed) begin
      race_armed = 0;
      race_frame = frame_number;
      alternate  = model.copy();
      model.start_frame(shadow);
      alternate.start_frame(race_settings);
      frame = scoreboard.open_frame(1);
    end else begin
      if (commit_pending || copy_due) begin
        shadow         = written;
        commit_pending = 0;
        copy_due       = 0;
      end
      alternate = null;
      model.start_frame(shadow);
      frame = scoreboard.open_frame(0);
    end

    frame_zones = zones_in_use(shadow);
    frame_reads = reads_in_use(shadow);
    next_zone   = 0;
    frame_ended = 0;

    if (scene_queue.size() > 0) begin
      scene = scene_queue.pop_front();
    end else begin
      scene      = scene.copy();
      scene.seed = mix(scene.seed, frame_number);
    end
    $display("[%0t] frame %0d starts: %0d zones, %0d reads", $realtime, frame_number,
             frame_zones, frame_reads);
  endfunction

  function automatic void zone_sync(int zone, bit frame_start);
    zone_request_t request;
    if (model.zone_open)
      fail($sformatf("zone sync for zone %0d while zone %0d is still open", zone, model.zone));
    if (frame_start) begin
      if (zone != 0)
        fail($sformatf("frame start with zone %0d", zone));
      check_quiet();
      open_frame();
    end else if (zone != next_zone || zone >= frame_zones) begin
      fail($sformatf("zone sync for zone %0d where zone %0d of %0d was due", zone, next_zone, frame_zones));
    end
    next_zone = zone + 1;
    model.start_zone(zone);
    if (alternate != null)
      alternate.start_zone(zone);
    request.frame = frame_number;
    request.zone  = zone;
    request.reads = frame_reads;
    request.scene = scene;
    zone_requests.push_back(request);
    zone_sync_cycle = core_cycle;
    zone_syncs++;
  endfunction

  always @(posedge clk_core)
    if (zs_valid === 1'b1 && !core_in_reset && core_reset_plain[1])
      zone_sync(int'(zs_zone), zs_frame_start);

  // ============================================================
  // Aborts expected by the bench
  // ============================================================

  function automatic void expect_abort(int error_bit, string reason);
    model.abort();
    if (alternate != null)
      alternate.abort();
    scoreboard.allow_cut(reason);
    frame_ended = 1;
    start_quiet();
    expect_aborts++;
    error_required[error_bit] = 1'b1;
    error_allowed[error_bit]  = 1'b1;
    $display("[%0t] frame %0d aborts: %s", $realtime, frame_number, reason);
  endfunction

  function automatic bit push_beat(logic [15:0] tag, logic [95:0] data);
    int status;
    status = model.push_beat(tag, data);
    if (alternate != null)
      void'(alternate.push_beat(tag, data));
    scoreboard.collect(model, 0);
    if (alternate != null)
      scoreboard.collect(alternate, 1);
    if (status == BEAT_FAULT) begin
      expect_abort(model.fault_error, model.fault_text);
      return 1;
    end
    return 0;
  endfunction

  // ============================================================
  // Sensor
  // ============================================================

  function automatic bit plan_at(fault_plan_t plan, int read_index, int step, int slot);
    return plan.read_index == read_index && plan.step == step && plan.slot == slot;
  endfunction

  task automatic sensor_zone(zone_request_t request);
    fault_plan_t plan;
    bit          planned;
    bit          stop;
    bit          faulted;
    int          tail;
    int          length;
    longint      beats;
    longint      index;
    bit          shaped;
    longint      cut_fault;
    int          cut_flight;
    int          cut_gap;
    realtime     first_beat;
    logic [15:0] tag;
    logic [95:0] data;

    planned = take_plan(request.frame, request.zone, plan);
    shaped  = 0;
    if (request.zone == 0 && cut_cases.exists(request.frame)) begin
      shaped     = 1;
      cut_fault  = cut_cases[request.frame].fault_beat;
      cut_flight = cut_cases[request.frame].flight_beats;
      cut_gap    = cut_cases[request.frame].gap_cycles;
    end
    if (planned && plan.kind == FAULT_SILENT) begin
      expect_abort(ERROR_TIMEOUT, "zone left unanswered");
      return;
    end

    sensor_busy = 1;
    repeat (8 + random_below(sensor_delay + 1))
      @(posedge clk_pix);

    stop    = 0;
    faulted = 0;
    tail    = 0;
    beats   = 0;
    first_beat = $realtime;
    for (int read_index = 0; read_index < request.reads && !stop; read_index++) begin
      for (int step = 0; step < STEPS && !stop; step++) begin
        for (int slot = 0; slot < ROW_SLOTS && !stop; slot++) begin
          length = PAIRS;
          if (planned && plan.kind == FAULT_SHORT_ROW && plan_at(plan, read_index, step, slot))
            length = plan.count;
          if (planned && plan.kind == FAULT_LONG_ROW && plan_at(plan, read_index, step, slot))
            length = PAIRS + 1;

          for (int pair = 0; pair < length && !stop; pair++) begin
            if (sensor_halt || (faulted && tail == 0)) begin
              stop = 1;
              break;
            end
            if (planned && plan_at(plan, read_index, step, slot) && plan.pair == pair) begin
              if (plan.kind == FAULT_STALL) begin
                expect_abort(ERROR_TIMEOUT, "sensor stopped in mid-zone");
                stop = 1;
                break;
              end
              if (plan.kind == FAULT_PAUSE) begin
                pix_valid <= 1'b0;
                repeat (plan.count)
                  @(posedge clk_pix);
              end
              if (plan.kind == FAULT_MARK)
                mark_sent = 1;
            end

            index = beats;
            if (shaped && index == cut_fault - cut_flight) begin
              pix_valid <= 1'b0;
              repeat (cut_gap)
                @(posedge clk_pix);
            end

            tag = make_tag(pair == 0, slot < 2, (slot < 2) ? slot : slot - 2, step, read_index,
                           request.zone);
            if (planned && plan.kind == FAULT_TAG && plan_at(plan, read_index, step, slot) &&
                plan.pair == pair)
              tag[10:8] = tag[10:8] ^ 3'd1;
            data = request.scene.beat(request.zone, read_index, step, slot, pair % PAIRS);
            if (shaped && index <= cut_fault && index + cut_flight + CUT_CLIP_BEFORE >= cut_fault)
              data = clip_taps(data);
            if (request.frame == hold_frame && request.zone == 0 && index <= hold_beat &&
                index + hold_clip_beats > hold_beat)
              data = clip_taps(data);

            pix_valid <= 1'b1;
            pix_tag   <= tag;
            pix_data  <= data;
            beats++;
            if (faulted) begin
              tail--;
            end else if (push_beat(tag, data)) begin
              faulted   = 1;
              tail      = 10 + random_below(140);
              drop_high = drop_high + tail;
              drop_low  = drop_low + ((tail > 16) ? tail - 16 : 0);
            end
            if (shaped)
              note_cut_beat(request.frame, index, faulted);
            if (request.frame == hold_frame && request.zone == 0 && index == hold_beat)
              hold_sent = $realtime;
            @(posedge clk_pix);

            // Sensor held after the beat, until a pixel reset halts it
            if (request.frame == hold_frame && request.zone == 0 && index == hold_beat) begin
              pix_valid <= 1'b0;
              hold_reached = 1;
              wait (sensor_halt);
              stop = 1;
              break;
            end

            if (gap_per_mille > 0 && random_below(1000) < gap_per_mille) begin
              pix_valid <= 1'b0;
              repeat (1 + random_below(gap_longest))
                @(posedge clk_pix);
            end
          end
        end
      end
    end

    pix_valid <= 1'b0;
    if (!faulted && !stop) begin
      burst_beats = burst_beats + beats;
      burst_ps    = burst_ps + longint'(($realtime - first_beat) * 1000.0 + 0.5);
      if (request.zone == frame_zones - 1) begin
        last_zone_frame = request.frame;
        last_beat_flag  = 1;
      end
    end
    sensor_busy = 0;
  endtask

  initial begin : sensor
    zone_request_t request;
    forever begin
      @(posedge clk_pix);
      if (!sensor_halt && zone_requests.size() > 0) begin
        request = zone_requests.pop_front();
        sensor_zone(request);
      end
    end
  end

  // ============================================================
  // Directed cuts
  // ============================================================

  // A pair popped in cycle p leaves whole when the faulty beat is popped in
  // cycle p + CORDIC_ITERATIONS + 26 or later, and leaves nothing when it is
  // popped before p + CORDIC_ITERATIONS + 25. The bench cannot see pops, so
  // the sensor leaves a gap before the last pairs of the cut and the rule is
  // judged from the send times. Two beats sent n clk_pix cycles apart are
  // popped n * PIXEL_PERIOD / core_period cycles apart to within 2 cycles
  // (one for the pointer synchronizer's phase, one for the even-cycle pop),
  // so every pair must clear the rule by CUT_MARGIN = 6 cycles, three times
  // that. The gap puts the last leaving pair CUT_LEAVE_MARGIN = 7 cycles
  // clear of the rule, which keeps its beats close enough to the abort edge
  // that a tready stall of 13 cycles, the longest that the interface allows,
  // can hold them across it.
  localparam realtime PIXEL_PERIOD     = 2.0;
  localparam int      CUT_MARGIN       = 6;
  localparam int      CUT_LEAVE_MARGIN = 7;
  localparam int      CUT_IDLE_GAP     = 60;
  localparam int      CUT_CLIP_BEFORE  = 3;
  localparam int      CUT_STALL        = 13;

  // From a beat's send edge to its pop, measured at both clock periods
  localparam int      CROSSING_CYCLES  = 8;

  // A pixel reset this many cycles after the last beat's pop, which leaves
  // that beat CUT_MARGIN clear of its check and its pair about 20 cycles
  // short of the confidence unit
  localparam int      HOLD_RESET_CYCLES = 8;

  function automatic longint zone_beat(int read_index, int step, int slot, int pair);
    return longint'(((read_index * STEPS + step) * ROW_SLOTS + slot) * PAIRS + pair);
  endfunction

  function automatic longint cycle_at(realtime moment);
    return longint'($floor(moment / core_period + 0.5));
  endfunction

  // Tap A of all four pixels at full scale, so every lit sample clips
  function automatic logic [95:0] clip_taps(logic [95:0] data);
    for (int pixel = 0; pixel < 4; pixel++)
      data[24 * pixel +: 12] = 12'hFFF;
    return data;
  endfunction

  // The faulty beat of a cut frame, flight_beats beats sent just before it
  // and a gap before those
  function automatic void plan_cut(string name, cut_place_e place, fault_plan_t plan,
                                   longint fault_beat, int flight_beats);
    cut_case_t cut;
    cut.name         = name;
    cut.place        = place;
    cut.frame        = plan.frame;
    cut.fault_beat   = fault_beat;
    cut.flight_beats = flight_beats;
    if (place == CUT_IDLE)
      cut.gap_cycles = CUT_IDLE_GAP;
    else
      cut.gap_cycles = int'($ceil((CORDIC_ITERATIONS + 26 + CUT_LEAVE_MARGIN) * core_period / PIXEL_PERIOD))
                       - flight_beats - 1;
    cut.leave_beats  = -1;
    cut.edge_cycle   = 64'h7FFF_FFFF_FFFF_FFFF;
    cut.after_edge   = 0;
    cut.last_seen    = 0;
    cut.closed       = 0;
    cut_cases[plan.frame] = cut;
    fault_plans.push_back(plan);
  endfunction

  function automatic void note_cut_beat(int frame, longint index, bit faulted);
    dpe_expected_frame expected;
    longint            last_index;
    longint            arrival;
    real               leave_gap;
    real               drop_gap;
    last_index = cut_cases[frame].fault_beat - cut_cases[frame].flight_beats - 1;

    if (index == last_index) begin
      expected = scoreboard.last_frame();
      cut_cases[frame].leave_beats = expected.beats[0].size();
      cut_cases[frame].last_sent   = $realtime;
      cut_cases[frame].last_lane   = (expected.beats[0].size() - 1) % 2;
      cut_cases[frame].last_pair   = ((expected.beats[0].size() - 1) % BEATS_PER_IMAGE_ROW) / 2;
      cut_cases[frame].last_row    = (expected.beats[0].size() - 1) / BEATS_PER_IMAGE_ROW;

      // The lane 1 beat of the last pair reaches dpe_out in cycle arrival,
      // and the abort edge follows about 8 cycles later. A stall from 3
      // cycles before arrival leaves a few beats to stream out with tready
      // high across the edge.
      arrival = cycle_at($realtime) + CROSSING_CYCLES + CORDIC_ITERATIONS + 27;
      if (cut_cases[frame].place == CUT_STREAMING)
        cut_stall_at = arrival - 3;
    end
    if (index == last_index + 1)
      cut_cases[frame].flight_sent = $realtime;

    if (index == cut_cases[frame].fault_beat) begin
      cut_cases[frame].fault_sent = $realtime;
      cut_cases[frame].edge_cycle = cycle_at($realtime) + CROSSING_CYCLES + 2;
      if (!faulted)
        fail($sformatf("cut %s: the model took the planned faulty beat", cut_cases[frame].name));
      leave_gap = (cut_cases[frame].fault_sent - cut_cases[frame].last_sent) / core_period;
      if (leave_gap < CORDIC_ITERATIONS + 26 + CUT_MARGIN)
        fail($sformatf("cut %s: last pair sent only %.1f cycles before the faulty beat",
                       cut_cases[frame].name, leave_gap));
      drop_gap = 0.0;
      if (cut_cases[frame].flight_beats > 0) begin
        drop_gap = (cut_cases[frame].fault_sent - cut_cases[frame].flight_sent) / core_period;
        if (drop_gap > CORDIC_ITERATIONS + 25 - CUT_MARGIN)
          fail($sformatf("cut %s: first cut pair sent %.1f cycles before the faulty beat",
                         cut_cases[frame].name, drop_gap));
      end
      $display("[%0t] cut %s: faulty beat sent in core cycle %0d, abort edge predicted near %0d; last pair %.1f cycles before it, first cut pair %.1f",
               $realtime, cut_cases[frame].name, cycle_at($realtime), cut_cases[frame].edge_cycle,
               leave_gap, drop_gap);
    end
  endfunction

  // Called for every beat taken at m_axis, after the scoreboard
  function automatic void watch_cut(dpe_beat_t beat);
    int frame;
    int received;
    if (beat.user)
      foreach (cut_cases[number])
        if (!cut_cases[number].closed && number < scoreboard.current)
          close_cut(number, beat);

    frame = scoreboard.current;
    if (frame < 0 || !cut_cases.exists(frame))
      return;
    if (cut_cases[frame].closed || cut_cases[frame].leave_beats < 0)
      return;
    received = scoreboard.frames[frame].received;
    if (core_cycle > cut_cases[frame].edge_cycle)
      cut_cases[frame].after_edge++;
    // tready falls as the pair before the last one passes, which holds the
    // last pair's lane 0 beat in the register slice and its lane 1 beat in
    // the output FIFO across the abort edge
    if (received == cut_cases[frame].leave_beats - 2 && cut_cases[frame].place == CUT_READY_LOW) begin
      cut_hold_until = core_cycle + CUT_STALL;
      cut_hold_now   = 1;
    end
    if (received == cut_cases[frame].leave_beats) begin
      cut_cases[frame].last_seen  = 1;
      cut_cases[frame].last_beat  = beat;
      cut_cases[frame].last_cycle = core_cycle;
    end else if (received == cut_cases[frame].leave_beats + 1) begin
      fail($sformatf("cut %s: beat %0d of frame %0d leaves after the predicted last beat: %s",
                     cut_cases[frame].name, received - 1, frame, scoreboard.show(beat)));
    end
  endfunction

  function automatic void close_cut(int frame, dpe_beat_t next);
    dpe_expected_frame expected;
    dpe_beat_t         predicted;
    longint            predicted_cycle;
    int                received;
    string             timing;

    cut_cases[frame].closed = 1;
    cuts_checked++;
    expected = scoreboard.frames[frame];
    received = expected.received;
    if (cut_cases[frame].leave_beats < 1) begin
      fail($sformatf("cut %s: the last leaving pair was never sent", cut_cases[frame].name));
      return;
    end
    predicted       = expected.beats[0][cut_cases[frame].leave_beats - 1];
    predicted_cycle = cycle_at(cut_cases[frame].last_sent) + CROSSING_CYCLES + CORDIC_ITERATIONS + 29;
    timing          = (cut_cases[frame].place == CUT_IDLE) ? "" : " with tready high";

    $display("[%0t] cut %s predicted: frame %0d row %0d pair %0d lane %0d data %016h, beat %0d, on m_axis in core cycle %0d%s",
             $realtime, cut_cases[frame].name, frame, cut_cases[frame].last_row,
             cut_cases[frame].last_pair, cut_cases[frame].last_lane, predicted.data,
             cut_cases[frame].leave_beats, predicted_cycle, timing);
    if (cut_cases[frame].last_seen)
      $display("[%0t] cut %s measured: %0d beats, last data %016h in core cycle %0d, %0d beats after the abort edge; next beat user %0d data %016h in core cycle %0d",
               $realtime, cut_cases[frame].name, received, cut_cases[frame].last_beat.data,
               cut_cases[frame].last_cycle, cut_cases[frame].after_edge, next.user, next.data, core_cycle);

    if (received != cut_cases[frame].leave_beats)
      fail($sformatf("cut %s: frame %0d left %0d beats, the cut predicts %0d", cut_cases[frame].name,
                     frame, received, cut_cases[frame].leave_beats));
    else if (cut_cases[frame].last_beat != predicted)
      fail($sformatf("cut %s: last beat %s, predicted %s", cut_cases[frame].name,
                     scoreboard.show(cut_cases[frame].last_beat), scoreboard.show(predicted)));
    if (scoreboard.current != frame + 1)
      fail($sformatf("cut %s: the beat after the cut starts frame %0d, not %0d", cut_cases[frame].name,
                     scoreboard.current, frame + 1));
    else if (!next.user || scoreboard.frames[frame + 1].beats[0].size() == 0 ||
             next != scoreboard.frames[frame + 1].beats[0][0])
      fail($sformatf("cut %s: first beat of frame %0d is %s", cut_cases[frame].name, frame + 1,
                     scoreboard.show(next)));
  endfunction

  function automatic void check_cuts_closed();
    foreach (cut_cases[number])
      if (!cut_cases[number].closed)
        fail($sformatf("cut %s: frame %0d was never followed by a tuser beat", cut_cases[number].name,
                       number));
  endfunction

  // Counters and ERROR once the pairs of an abort have passed finalize, and
  // before the next frame's first zone sync
  task automatic check_abort_counts(string name);
    expect_register(REG_CLIP_COUNT, 32'(model.clip_count), 32'h0000_FFFF, {name, ": CLIP_COUNT"});
    expect_register(REG_SAT_COUNT, 32'(model.sat_count), 32'h0000_FFFF, {name, ": SAT_COUNT"});
    expect_register(REG_ABORT_COUNT, 32'(expect_aborts), 32'h0000_FFFF, {name, ": ABORT_COUNT"});
    expect_register(REG_ERROR, 32'(error_required), 32'h0000_001F, {name, ": ERROR"});
    $display("[%0t] %s: CLIP_COUNT %0d, SAT_COUNT %0d, ABORT_COUNT %0d, ERROR %05b as the model", $realtime,
             name, model.clip_count, model.sat_count, expect_aborts, error_required);
  endtask

  // Clears ERROR after checking the bits that earlier frames set
  task automatic clear_errors();
    logic [31:0] value;
    axil_read(REG_ERROR, value);
    if ((value[4:0] & error_required) != error_required || (value[4:0] & ~error_allowed) != 0)
      fail($sformatf("ERROR reads %b, bits %b must be set and only %b may be", value[4:0],
             error_required, error_allowed));
    axil_write(REG_ERROR, 32'h0000_001F);
    error_required = '0;
    error_allowed  = '0;
  endtask

  // Three frames cut by the faults in plans, each followed at once by the
  // next frame, then a whole frame. The settings in use must be one zone
  // and one read. The faulty beat's index in the zone is found from its plan,
  // counting the beats that a short row leaves out. Each fault must leave at
  // least 150 beats of its zone to send, because the bench's DROP_COUNT range
  // assumes the whole tail after a fault is sent.
  task automatic run_cuts(string names [3], cut_place_e places [3], fault_plan_t plans [3],
                          int flight_beats [3]);
    int     first;
    int     aborts;
    longint fault_beat;
    first = plans[0].frame;
    gap_per_mille = 0;
    foreach (plans[index]) begin
      if (plans[index].kind == FAULT_SHORT_ROW)
        fault_beat = zone_beat(plans[index].read_index, plans[index].step, plans[index].slot, plans[index].count);
      else if (plans[index].kind == FAULT_LONG_ROW)
        fault_beat = zone_beat(plans[index].read_index, plans[index].step, plans[index].slot, PAIRS);
      else
        fault_beat = zone_beat(plans[index].read_index, plans[index].step, plans[index].slot, plans[index].pair);
      plan_cut(names[index], places[index], plans[index], fault_beat, flight_beats[index]);
    end

    for (int index = 0; index < 3; index++) begin
      wait_frame_start(first + index);
      clear_errors();
      aborts = expect_aborts;
      while (expect_aborts == aborts)
        @(posedge clk_core);
      repeat (150)
        @(posedge clk_core);
      check_abort_counts({"cut ", names[index]});
    end
    wait_frame_start(first + 3);
  endtask

  // ============================================================
  // AXI4-Stream sink
  // ============================================================

  always @(posedge clk_core) begin
    bit ready;
    random_tready = mix(random_tready, 32'h7F4A_7C15);
    if (stall_at_beat >= 0 && frame_beats_seen >= stall_at_beat) begin
      stall_at_beat   = -1;
      stall_remaining = stall_length;
    end
    if (cut_stall_at >= 0 && core_cycle >= cut_stall_at) begin
      cut_stall_at    = -1;
      stall_remaining = CUT_STALL;
    end
    ready = !tready_hold_low && stall_remaining == 0 && core_cycle >= cut_hold_until &&
            !(tready_low_per_mille > 0 && (random_tready % 1000) < tready_low_per_mille);
    if (stall_remaining > 0)
      stall_remaining--;
    m_axis_tready <= ready;
  end

  // A blended row's pairs reach fusion at least 23,040 cycles after the
  // held row's pairs, because the next zone's first seven steps come in
  // between. Every row takes the same number of cycles to the output, so
  // the gap shows at m_axis less any tready stall. The fusion read-select
  // proof assumes this zone order.
  localparam longint ZONE_ORDER_GAP = 23_040;

  function automatic void check_zone_order();
    int image_row;
    if (raster_count == 0 || (raster_count % BEATS_PER_IMAGE_ROW) != 0)
      return;
    image_row = raster_count / BEATS_PER_IMAGE_ROW;
    if ((image_row % 7) != 0 || image_row >= 7 * frame_zones)
      return;
    blended_rows_checked++;
    if (core_cycle - last_output_cycle < ZONE_ORDER_GAP)
      fail($sformatf("zone order: blended image row %0d starts %0d cycles after the row before it",
                     image_row, core_cycle - last_output_cycle));
  endfunction

  always @(posedge clk_core) begin
    dpe_beat_t beat;
    if (m_axis_tvalid === 1'b1 && m_axis_tready && !core_in_reset && core_reset_plain[1]) begin
      beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      scoreboard.check(beat);
      if (beat.user)
        raster_count = 0;
      check_zone_order();
      last_output_cycle = core_cycle;
      if (beat.last != ((raster_count % BEATS_PER_IMAGE_ROW) == BEATS_PER_IMAGE_ROW - 1))
        fail($sformatf("raster order: tlast %0d on beat %0d of the frame", beat.last, raster_count));
      raster_count++;
      frame_beats_seen = beat.user ? 1 : frame_beats_seen + 1;
      watch_cut(beat);
      if (cut_hold_now)
        m_axis_tready <= 1'b0;
      cut_hold_now = 0;
    end

    if (stall_seen && core_reset_plain[1] && core_reset_prior) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== stalled_beat)
        fail("m_axis beat withdrawn or changed while tready was low");
    end
    stall_seen   = (m_axis_tvalid === 1'b1) && !m_axis_tready && core_reset_plain[1];
    stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // ============================================================
  // AXI4-Lite master
  // ============================================================

  // The slave answers within a few cycles
  localparam int AXIL_PATIENCE = 1000;

  longint write_handshake_cycle = 0;
  int     writes_taken          = 0;
  int     timeout_event_offset  = 0;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] value,
                            input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int resets_before;
    int waited;
    resets_before = cfg_resets;
    waited        = 0;
    @(posedge clk_cfg);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= value;
    s_axil_wstrb   <= strobe;
    s_axil_wvalid  <= 1'b1;
    address_done = 0;
    data_done    = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (cfg_resets != resets_before)
        return;
      if (++waited > AXIL_PATIENCE)
        fatal($sformatf("AXI4-Lite write to %h not taken", address));
    end
    write_handshake_cycle = core_cycle;
    writes_taken++;
    do begin
      @(posedge clk_cfg);
      if (cfg_resets != resets_before)
        return;
      if (++waited > AXIL_PATIENCE)
        fatal($sformatf("AXI4-Lite write to %h not answered", address));
    end while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("AXI4-Lite write to %h: response %b", address, s_axil_bresp));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value);
    int resets_before;
    int waited;
    resets_before = cfg_resets;
    waited        = 0;
    value = 'x;
    @(posedge clk_cfg);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge clk_cfg);
      if (cfg_resets != resets_before)
        return;
      if (++waited > AXIL_PATIENCE)
        fatal($sformatf("AXI4-Lite read of %h not taken", address));
    end while (s_axil_arready !== 1'b1);
    s_axil_arvalid <= 1'b0;
    do begin
      @(posedge clk_cfg);
      if (cfg_resets != resets_before)
        return;
      if (++waited > AXIL_PATIENCE)
        fatal($sformatf("AXI4-Lite read of %h not answered", address));
    end while (s_axil_rvalid !== 1'b1);
    value = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("AXI4-Lite read of %h: response %b", address, s_axil_rresp));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    logic [31:0] value;
    axil_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %s (%h): read %h, expected %h under mask %h", name, address, value,
             expected, mask));
  endtask

  // ============================================================
  // Register programming
  // ============================================================

  task automatic write_settings(dpe_settings_t settings);
    if (settings.zones != written.zones)
      axil_write(REG_ZONES, 32'(settings.zones));
    if (settings.reads != written.reads)
      axil_write(REG_READS, 32'(settings.reads));
    if (settings.sat_level != written.sat_level)
      axil_write(REG_SAT_LEVEL, 32'(settings.sat_level));
    if (settings.m1 != written.m1 || settings.m2 != written.m2)
      axil_write(REG_FREQ_RATIO, {24'd0, settings.m2, settings.m1});
    if (settings.range_scale != written.range_scale)
      axil_write(REG_RANGE_SCALE, 32'(settings.range_scale));
    for (int index = 0; index < 4; index++)
      if (settings.unwrap_table[32 * index +: 32] != written.unwrap_table[32 * index +: 32])
        axil_write(REG_UNWRAP0 + 12'(4 * index), settings.unwrap_table[32 * index +: 32]);
    if (settings.blend_window != written.blend_window)
      axil_write(REG_BLEND_WINDOW, 32'(settings.blend_window));
    if (settings.amp_shift != written.amp_shift || settings.conf_shift != written.conf_shift ||
        settings.bg_weight != written.bg_weight)
      axil_write(REG_CONF, {16'd0, settings.bg_weight, settings.conf_shift, settings.amp_shift});
    written = settings;
  endtask

  task automatic commit();
    axil_write(REG_COMMIT, 32'd1);
    commit_pending = 1;
  endtask

  task automatic enable(bit on);
    axil_write(REG_CTRL, {31'd0, on});
    enable_written = on;
  endtask

  task automatic set_timeout(int cycles);
    axil_write(REG_TIMEOUT, 32'(cycles));
    timeout_value = cycles;
    if (cycles < quiet_timeout)
      quiet_timeout = cycles;
  endtask

  function automatic logic [127:0] unwrap_table_for(int m1, int m2, int step);
    logic [127:0] table_bits;
    int           interval1;
    int           interval2;
    int           index;
    real          distance;
    table_bits = '0;
    for (int sample = 0; sample < 4000; sample++) begin
      distance  = (sample + 0.5) / 4000.0;
      interval1 = $rtoi(distance * m1);
      interval2 = $rtoi(distance * m2);
      index     = (m1 * interval2 - m2 * interval1) & 31;
      table_bits[4 * index +: 4] = 4'(interval1 * step);
    end
    return table_bits;
  endfunction

  function automatic dpe_settings_t base_settings(int zones, int reads);
    dpe_settings_t settings;
    settings              = settings_at_reset();
    settings.zones        = 7'(zones);
    settings.reads        = 5'(reads);
    settings.unwrap_table = unwrap_table_for(4, 5, 1);
    settings.amp_shift    = 4'd5;
    settings.conf_shift   = 4'd4;
    settings.bg_weight    = 8'd4;
    return settings;
  endfunction

  // ============================================================
  // Resets
  // ============================================================

  // Bench bookkeeping for each reset, at its assertion
  function automatic void core_reset_effects();
    sensor_halt = 1;
    zone_requests.delete();
    model.reset();
    alternate = null;
    scoreboard.allow_cut("core reset");
    frame_ended = 1;
    start_quiet();
    shadow          = settings_at_reset();
    copy_due        = 1;
    expect_frames   = 0;
    expect_aborts   = 0;
    expect_lost     = 0;
    error_required  = '0;
    error_allowed   = '0;
    drop_low        = 0;
    drop_high       = 0;
    race_armed      = 0;
  endfunction

  function automatic void pixel_reset_effects();
    sensor_halt = 1;
    zone_requests.delete();
    if (model.zone_open)
      expect_abort(ERROR_PIX_RESET, "pixel reset");
    drop_low  = 0;
    drop_high = 0;
  endfunction

  function automatic void cfg_reset_effects();
    written        = settings_at_reset();
    commit_pending = 0;
    enable_written = 0;
    timeout_value  = int'(TIMEOUT_RESET);
    cfg_resets++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
  endfunction

  // Register access presented at once, so that the first clk_cfg edge after
  // a release samples it
  task automatic probe_registers(bit write, logic [11:0] write_address, logic [31:0] write_value,
                                 logic [11:0] read_address, output logic [31:0] read_value);
    bit address_done;
    bit data_done;
    bit read_done;
    s_axil_araddr  = read_address;
    s_axil_arvalid = 1'b1;
    if (write) begin
      s_axil_awaddr  = write_address;
      s_axil_wdata   = write_value;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
    end
    address_done = !write;
    data_done    = !write;
    read_done    = 0;
    while (!(address_done && data_done && read_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_done = 1;
        s_axil_arvalid <= 1'b0;
      end
    end
    do
      @(posedge clk_cfg);
    while (s_axil_rvalid !== 1'b1);
    read_value = s_axil_rdata;
    repeat (4)
      @(posedge clk_cfg);
  endtask

  // Asserts the chosen resets together, releases each after its own
  // shortest length (or the hold, if longer) and makes an access on each
  // port in the first cycle after it. Together, the configuration reset
  // ends first.
  task automatic pulse_resets(bit core, bit cfg, bit pixel, realtime hold = 0.0);
    logic [31:0] value;
    realtime     length;
    realtime     cfg_length;
    length     = (hold > RESET_LENGTH) ? hold : RESET_LENGTH;
    cfg_length = (hold > cfg_reset_length) ? hold : cfg_reset_length;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_effects();
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_reset_effects();
    end
    if (pixel) begin
      rst_pix_n = 1'b0;
      if (!core)
        pixel_reset_effects();
    end

    fork
      // Register accesses in the first clk_cfg cycle
      if (cfg) begin
        #(cfg_length);
        rst_cfg_n = 1'b1;
        probe_registers(1, REG_TIMEOUT, 32'h0000_0345, REG_ID, value);
        timeout_value = 32'h0000_0345;
        if (value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after a clk_cfg reset gave %h", value));
        expect_register(REG_TIMEOUT, 32'h0000_0345, 32'hFFFF_FFFF, "TIMEOUT written after reset");
      end

      if (core || pixel) begin
        logic [31:0] count;
        #(length);
        if (core)
          rst_core_n = 1'b1;
        if (pixel)
          rst_pix_n = 1'b1;

        // Stream sink ready from the first clk_core cycle
        if (core)
          m_axis_tready = 1'b1;

        // A zone-start beat in the first clk_pix cycle, which must be ignored
        fork
          begin
            pix_valid = 1'b1;
            pix_tag   = make_tag(1, 1, 0, 0, 0, 0);
            pix_data  = scene.beat(0, 0, 0, 0, 0);
            @(posedge clk_pix);
            pix_valid <= 1'b0;
            @(posedge clk_pix);
            sensor_halt = 0;
          end
        join_none

        if (core && !cfg) begin
          probe_registers(0, REG_ID, 32'd0, REG_FRAME_COUNT, count);
          if (count[15:0] !== 16'd0)
            fail($sformatf("FRAME_COUNT read in the first cycle after a core reset gave %h", count));
        end
      end
    join
    wait (!sensor_halt);
  endtask

  task automatic power_on();
    written        = settings_at_reset();
    shadow         = settings_at_reset();
    commit_pending = 0;
    copy_due       = 1;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    rst_pix_n      = 1'b0;
    #(RESET_LENGTH);
    rst_pix_n  = 1'b1;
    #(0.3 * random_below(10));
    rst_core_n = 1'b1;
    #(0.3 * random_below(10));
    rst_cfg_n  = 1'b1;
    start_quiet();
    repeat (10)
      @(posedge clk_cfg);
    checks_armed = 1;
  endtask

  // ============================================================
  // Waiting
  // ============================================================

  task automatic wait_frame_start(int number);
    while (frames_started <= number)
      @(posedge clk_cfg);
  endtask

  task automatic wait_zone_sync(int count);
    while (zone_syncs < count)
      @(posedge clk_cfg);
  endtask

  // Idle for 300 clk_core cycles: no zone due or open, every frame due received
  task automatic wait_drained();
    int idle;
    idle = 0;
    while (idle < 300) begin
      @(posedge clk_core);
      if (sensor_busy || zone_requests.size() > 0 || model.zone_open ||
          (!frame_ended && next_zone < frame_zones) || !scoreboard.drained())
        idle = 0;
      else
        idle++;
    end
  endtask

  task automatic wait_last_beat_sent(int frame);
    last_beat_flag = 0;
    while (!(last_beat_flag && last_zone_frame == frame))
      @(posedge clk_pix);
  endtask

  // ============================================================
  // End of run
  // ============================================================

  task automatic check_status();
    logic [31:0] value;

    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_STATUS, 32'd0, 32'h0000_0007, "STATUS");
    expect_register(REG_COMMIT, {31'd0, commit_pending}, 32'h0000_0001, "COMMIT");
    expect_register(REG_FRAME_COUNT, 32'(expect_frames), 32'h0000_FFFF, "FRAME_COUNT");
    expect_register(REG_ABORT_COUNT, 32'(expect_aborts), 32'h0000_FFFF, "ABORT_COUNT");
    expect_register(REG_LOST_FRAMES, 32'(expect_lost), 32'h0000_FFFF, "LOST_FRAMES");
    expect_register(REG_CLIP_COUNT, 32'(model.clip_count), 32'h0000_FFFF, "CLIP_COUNT");
    expect_register(REG_SAT_COUNT, 32'(model.sat_count), 32'h0000_FFFF, "SAT_COUNT");
    expect_register(REG_INTENSITY, model.intensity, 32'hFFFF_FFFF, "INTENSITY");

    axil_read(REG_ERROR, value);
    if ((value[4:0] & error_required) != error_required || (value[4:0] & ~error_allowed) != 0)
      fail($sformatf("ERROR reads %b, bits %b must be set and only %b may be", value[4:0],
             error_required, error_allowed));

    axil_read(REG_DROP_COUNT, value);
    if (int'(value[15:0]) < drop_low || int'(value[15:0]) > drop_high)
      fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", value[15:0], drop_low, drop_high));
  endtask

  function automatic void require_cover(dpe_cover_e kind);
    if (model.coverage[kind] == 0)
      fail($sformatf("case %s never occurred in this run", kind.name()));
  endfunction

  task automatic finish_run();
    if (enable_written)
      enable(0);
    wait_drained();
    check_status();
    scoreboard.finish();
    $display("frames started %0d, whole %0d, cut %0d, beats checked %0d, clip %0d, sat %0d",
             frames_started, scoreboard.frames_whole, scoreboard.frames_cut,
             scoreboard.beats_checked, model.clip_count, model.sat_count);
  endtask

  // ============================================================
  // Runs
  // ============================================================

  // The sign-off simulator passes 0 to a constructor whose argument is a
  // function call, so every scene was built with seed 0 and +seed never
  // reached one. The seed goes through a variable, and the scene's own seed
  // is checked after construction.
  function automatic dpe_scene seeded_scene(int unsigned scene_seed);
    dpe_scene fresh;
    fresh = new(scene_seed);
    if (fresh.seed != scene_seed)
      fatal($sformatf("scene built with seed %0d, not %0d", fresh.seed, scene_seed));
    return fresh;
  endfunction

  function automatic dpe_scene new_scene();
    return seeded_scene(mix(seed, scene_queue.size() + frames_started * 17));
  endfunction

  // Sustained bursts at the full pixel rate over several zones
  task automatic run_workload();
    dpe_settings_t settings;
    longint        accepted;
    logic [31:0]   dropped;

    sensor_delay = 0;
    settings     = base_settings(4, 1);
    scene.bright_percent = 5;
    scene.dark_percent   = 5;
    scene.shared_percent = 20;
    set_timeout(1024);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(0);
    enable(0);
    finish_run();

    axil_read(REG_DROP_COUNT, dropped);
    accepted = burst_beats - longint'(dropped[15:0]);
    $display("bursts: %0d beats sent, %0d dropped, %0d ps", burst_beats, dropped[15:0], burst_ps);
    // Rounded to the nearest sample, since clk_pix edges fall on whole picoseconds
    if (burst_ps > 0)
      $display("FIGURE burst_msps %0d", (4 * accepted * 1000000 + burst_ps / 2) / burst_ps);
    if (burst_ps == 0 || (4 * accepted * 1000000 + burst_ps / 2) / burst_ps < 2000)
      fail("sustained rate below 2000 Msample/s");
  endtask

  // A normal frame of three zones with fusion, stalls on both sides
  task automatic run_frame();
    dpe_settings_t settings;
    settings = base_settings(3, 1);
    scene.bright_percent = 5;
    scene.dark_percent   = 5;
    scene.shared_percent = 30;
    gap_per_mille        = 20;
    tready_low_per_mille = 30;
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(0);
    enable(0);

    // Status in mid-zone
    wait_zone_sync(2);
    repeat (2000)
      @(posedge clk_cfg);
    expect_register(REG_STATUS, 32'h0000_0103, 32'h0000_7F07, "STATUS in zone 1");
    finish_run();
  endtask

  // One read, then sixteen reads (READS = 31) of a scene so bright that
  // sums saturate and the zone's intensity total exceeds 32 bits
  task automatic run_reads();
    dpe_settings_t settings;
    dpe_scene      bright;
    settings = base_settings(1, 1);
    bright   = new_scene();
    bright.ambient_low    = 0;
    bright.ambient_high   = 20;
    bright.lit_offset     = 2950;
    bright.amplitude_low  = 900;
    bright.amplitude_high = 1100;
    scene_queue.push_back(new_scene());
    scene_queue.push_back(bright);
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(0);
    settings.reads = 5'd31;
    write_settings(settings);
    commit();
    wait_frame_start(1);
    enable(0);
    finish_run();
    require_cover(COVER_SAT_PIXEL);
    require_cover(COVER_FIELD_SATURATED);
    if (model.intensity != 32'hFFFF_FFFF)
      fail($sformatf("INTENSITY did not saturate in the model (%h)", model.intensity));
  endtask

  // Sums that clip and move back, sums at the invalid code
  task automatic run_saturation();
    dpe_settings_t settings;
    dpe_scene      saturating;
    settings = base_settings(1, 6);
    saturating   = new_scene();
    saturating.ambient_low      = 50;
    saturating.ambient_high     = 150;
    saturating.bright_percent   = 30;
    saturating.bright_amplitude = 3850;
    saturating.sticky_percent   = 40;
    saturating.flip_read        = 5;
    saturating.clip_lit         = 1;
    scene_queue.push_back(saturating);
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(0);
    enable(0);
    finish_run();
    require_cover(COVER_STICKY_HOLD);
    require_cover(COVER_FIELD_SATURATED);
    require_cover(COVER_FIELD_INVALID);
  endtask

  // Clipped lit and guard taps in a bright and a dark scene, at the threshold,
  // and with every tap clipped over 13 zones, which saturates CLIP_COUNT and
  // SAT_COUNT
  task automatic run_clip();
    dpe_settings_t settings;
    dpe_scene      bright;
    dpe_scene      dark;
    dpe_scene      threshold;

    bright = new_scene();
    bright.ambient_low    = 2950;
    bright.ambient_high   = 3050;
    bright.amplitude_low  = 400;
    bright.amplitude_high = 1600;
    bright.clip_guard     = 2;
    dark = new_scene();
    dark.ambient_low      = 20;
    dark.ambient_high     = 120;
    dark.amplitude_low    = 50;
    dark.amplitude_high   = 400;
    dark.clip_guard       = 3;
    dark.clip_lit         = 3;
    threshold = new_scene();
    threshold.edge_level     = 2500;
    threshold.edge_per_mille = 20;
    scene_queue.push_back(bright);
    scene_queue.push_back(dark);
    scene_queue.push_back(threshold);
    scene_queue.push_back(new_scene());

    settings = base_settings(1, 1);
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(1);
    settings.sat_level = 12'd2500;
    write_settings(settings);
    commit();
    wait_frame_start(2);
    settings.sat_level = 12'd0;
    settings.zones     = 7'd13;
    write_settings(settings);
    commit();
    wait_frame_start(3);
    enable(0);
    finish_run();
    if (model.clip_count != 16'hFFFF)
      fail($sformatf("CLIP_COUNT did not reach saturation in the model (%0d)", model.clip_count));
    if (model.sat_count != 16'hFFFF)
      fail($sformatf("SAT_COUNT did not reach saturation in the model (%0d)", model.sat_count));
    require_cover(COVER_CLIP_LIT);
    require_cover(COVER_CLIP_GUARD);
  endtask

  // Row-length, tag and timeout faults, each followed by a whole frame, and a
  // long pause with the timeout off
  task automatic run_rowlen();
    dpe_settings_t settings [11];
    fault_plan_t   plan;
    int            zones [11] = '{2, 1, 1, 1, 1, 1, 1, 1, 1, 2, 1};
    int            reads [11] = '{1, 1, 2, 1, 2, 1, 1, 1, 1, 1, 1};

    for (int frame = 0; frame < 11; frame++)
      settings[frame] = base_settings(zones[frame], reads[frame]);

    plan = '{kind: FAULT_LONG_ROW, frame: 0, zone: 1, read_index: 0, step: 3, slot: 5, pair: -1, count: 0};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_SHORT_ROW, frame: 2, zone: 0, read_index: 0, step: 2, slot: 6, pair: -1, count: 100};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_SHORT_ROW, frame: 4, zone: 0, read_index: 1, step: 7, slot: 5, pair: -1, count: 40};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_TAG, frame: 6, zone: 0, read_index: 0, step: 4, slot: 3, pair: 77, count: 0};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_STALL, frame: 7, zone: 0, read_index: 0, step: 6, slot: 8, pair: 20, count: 0};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_SILENT, frame: 8, zone: 0, read_index: 0, step: 0, slot: 0, pair: 0, count: 0};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_PAUSE, frame: 10, zone: 0, read_index: 0, step: 5, slot: 4, pair: 60, count: 600};
    fault_plans.push_back(plan);

    gap_per_mille = 5;
    set_timeout(400);
    write_settings(settings[0]);
    commit();
    enable(1);
    for (int frame = 0; frame < 10; frame++) begin
      wait_frame_start(frame);
      write_settings(settings[frame + 1]);
      commit();
    end

    // Frame 10: TIMEOUT 0 turns the timeout off, so a pause of 600 clk_pix
    // cycles in mid-zone is no fault
    set_timeout(0);
    wait_frame_start(10);

    // Frames 11 to 13: row-length faults in the final read that cut the
    // output while it streams, while it is idle and while tready is low
    fork
      begin
        wait_frame_start(11);
        set_timeout(400);
      end
    join_none
    run_cuts('{"short row, streaming", "long row, idle", "short row, tready low"},
             '{CUT_STREAMING, CUT_IDLE, CUT_READY_LOW},
             '{'{kind: FAULT_SHORT_ROW, frame: 11, zone: 0, read_index: 0, step: 7, slot: 5, pair: -1, count: 100},
               '{kind: FAULT_LONG_ROW, frame: 12, zone: 0, read_index: 0, step: 7, slot: 3, pair: -1, count: 0},
               '{kind: FAULT_SHORT_ROW, frame: 13, zone: 0, read_index: 0, step: 7, slot: 8, pair: -1, count: 50}},
             '{4, 0, 4});
    enable(0);
    finish_run();
    check_cuts_closed();
  endtask

  // Output stalls within the FIFO depth, beyond it in mid-row and across
  // tuser, and together with an abort in one frame
  task automatic run_outstall();
    dpe_settings_t settings;
    fault_plan_t   plan;
    int            aborts;
    settings = base_settings(1, 1);
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);

    // Frame 0: the longest low period allowed, 13 cycles, every
    // 400, and tready low under its last beats, which holds back frame 1
    wait_frame_start(0);
    stall_length  = 300;
    stall_at_beat = 8 * BEATS_PER_IMAGE_ROW - 4;
    fork
      begin
        while (frames_started == 1) begin
          repeat (400)
            @(posedge clk_core);
          tready_hold_low = 1;
          repeat (13)
            @(posedge clk_core);
          tready_hold_low = 0;
        end
      end
    join_none

    // Frame 1: a long stall in mid-row of the final read
    wait_frame_start(1);
    frame_beats_seen = 0;
    stall_length  = 200;
    stall_at_beat = 3 * BEATS_PER_IMAGE_ROW + 101;
    scoreboard.allow_cut("tready low in mid-row");
    expect_lost++;
    error_required[ERROR_OUTPUT_LOST] = 1'b1;
    error_allowed[ERROR_OUTPUT_LOST]  = 1'b1;

    // Frame 2: tready low before the tuser beat and long after it
    wait_frame_start(2);
    tready_hold_low = 1;
    scoreboard.allow_cut("tready low across tuser");
    expect_lost++;
    while (m_axis_tvalid !== 1'b1)
      @(posedge clk_core);
    repeat (200)
      @(posedge clk_core);
    tready_hold_low = 0;

    // Frame 4: an output loss in zone 0, then a tag fault in zone 1
    wait_frame_start(3);
    axil_write(REG_ERROR, 32'h0000_001F);
    error_required = '0;
    error_allowed  = '0;
    write_settings(base_settings(2, 1));
    commit();
    plan = '{kind: FAULT_TAG, frame: 4, zone: 1, read_index: 0, step: 1, slot: 4, pair: 9, count: 0};
    fault_plans.push_back(plan);
    plan = '{kind: FAULT_TAG, frame: 5, zone: 0, read_index: 0, step: 7, slot: 5, pair: 30, count: 0};
    fault_plans.push_back(plan);
    wait_frame_start(4);
    write_settings(base_settings(1, 1));
    commit();
    frame_beats_seen = 0;
    stall_length  = 200;
    stall_at_beat = 2 * BEATS_PER_IMAGE_ROW + 37;
    scoreboard.allow_cut("tready low in zone 0 of two");
    expect_lost++;

    // Both are recorded, and LOST_FRAMES counts the loss
    aborts = expect_aborts;
    wait_frame_start(5);
    if (expect_aborts != aborts + 1)
      fail("frame 4 did not abort");
    expect_register(REG_ERROR, 32'h0000_0011, 32'h0000_001F, "ERROR after a loss and a tag fault");
    expect_register(REG_LOST_FRAMES, 32'(expect_lost), 32'h0000_FFFF, "LOST_FRAMES after a loss and a tag fault");
    expect_register(REG_ABORT_COUNT, 32'(expect_aborts), 32'h0000_FFFF, "ABORT_COUNT after a loss and a tag fault");
    axil_write(REG_ERROR, 32'h0000_001F);
    error_required = '0;
    error_allowed  = '0;

    // Frame 5: a tag fault in the final read, then tready low long after the
    // cut. Beats that meet the cut are not a loss.
    aborts = expect_aborts;
    while (expect_aborts == aborts)
      @(posedge clk_core);
    repeat (20)
      @(posedge clk_core);
    tready_hold_low = 1;
    repeat (300)
      @(posedge clk_core);
    tready_hold_low = 0;

    // Frames 7 to 9: tag faults in the final read that cut the output while
    // it streams, while it is idle and while tready is low
    wait_frame_start(6);
    run_cuts('{"tag, streaming", "tag, idle", "tag, tready low"},
             '{CUT_STREAMING, CUT_IDLE, CUT_READY_LOW},
             '{'{kind: FAULT_TAG, frame: 7, zone: 0, read_index: 0, step: 7, slot: 4, pair: 90, count: 0},
               '{kind: FAULT_TAG, frame: 8, zone: 0, read_index: 0, step: 7, slot: 6, pair: 30, count: 0},
               '{kind: FAULT_TAG, frame: 9, zone: 0, read_index: 0, step: 7, slot: 8, pair: 120, count: 0}},
             '{4, 0, 4});
    enable(0);
    finish_run();
    check_cuts_closed();
  endtask

  // Settings per frame: commit between frames, writes without commit, a late
  // commit under the last pixels, and commits that race a frame start
  task automatic run_settings();
    dpe_settings_t first;
    dpe_settings_t second;
    dpe_settings_t third;
    dpe_settings_t other;
    logic [31:0]   pending;
    int            delays [3] = '{26, 32, 38};
    int            frame;

    first  = base_settings(1, 1);
    second = base_settings(2, 1);
    second.m1           = 4'd3;
    second.m2           = 4'd7;
    second.unwrap_table = unwrap_table_for(3, 7, 2);
    second.range_scale  = 16'h9000;
    second.blend_window = 16'h0040;
    second.amp_shift    = 4'd3;
    second.conf_shift   = 4'd5;
    second.bg_weight    = 8'h20;
    third  = second;
    third.zones        = 7'd0;
    third.reads        = 5'd0;
    third.m1           = 4'd5;
    third.m2           = 4'd6;
    third.unwrap_table = unwrap_table_for(5, 6, 3);
    third.range_scale  = 16'hFFFF;
    third.blend_window = 16'hFFFF;
    scene.shared_percent = 30;
    tready_low_per_mille = 10;

    set_timeout(600);
    write_settings(first);
    commit();
    enable(1);

    // Frame 0 commits the second settings for frame 1
    wait_frame_start(0);
    write_settings(second);
    commit();

    // Frame 1 writes the third settings without a commit
    wait_frame_start(1);
    write_settings(third);

    // Frame 2 keeps the second settings; its commit comes after its last beat
    wait_frame_start(2);
    wait_last_beat_sent(2);
    commit();

    // Later frames race a commit against their start
    frame = 3;
    wait_frame_start(frame);
    foreach (delays[index]) begin
      other = ((index % 2) == 0) ? base_settings(1, 1) : third;
      other.zones = third.zones;
      other.reads = third.reads;
      other.range_scale  = 16'(16'h2000 + 16'h1111 * index);
      other.blend_window = 16'(16'h0100 * (index + 1));
      write_settings(other);
      race_settings = other;
      race_armed    = 1;
      wait_last_beat_sent(frame);
      repeat (delays[index])
        @(posedge clk_cfg);
      axil_write(REG_COMMIT, 32'd1);
      wait_frame_start(frame + 1);
      axil_read(REG_COMMIT, pending);
      if (race_frame == frame + 1) begin
        if (pending[0]) begin
          scoreboard.choose(frame + 1, 0);
          commit_pending = 1;
        end else begin
          scoreboard.choose(frame + 1, 1);
          shadow    = race_settings;
          model     = alternate;
        end
        alternate = null;
        $display("[%0t] commit %0d clk_cfg cycles after the last beat %s frame %0d", $realtime,
                 delays[index], pending[0] ? "missed" : "caught", frame + 1);
      end else begin
        race_armed     = 0;
        commit_pending = pending[0];
      end

      // A missed commit is taken by the frame after, which then runs plainly
      frame = frame + (pending[0] ? 2 : 1);
      wait_frame_start(frame);
    end

    wait_frame_start(frame);
    enable(0);
    finish_run();
  endtask

  // Shared-row cases, CORDIC quadrants, axes and extreme codes
  task automatic run_fusion();
    dpe_settings_t settings;
    logic [15:0]   windows [3] = '{16'h0400, 16'h000B, 16'hFFFF};

    check_model_values();

    settings = base_settings(2, 1);
    settings.unwrap_table = unwrap_table_for(4, 5, 5);
    settings.range_scale  = 16'hFFFF;
    scene.shared_percent = 40;
    scene.wrap_percent   = 15;
    scene.dark_percent   = 10;
    scene.bright_percent = 10;
    scene.axis_percent   = 10;
    scene.clip_lit       = 1;
    set_timeout(600);
    write_settings(settings);
    commit();
    enable(1);
    for (int frame = 0; frame < 3; frame++) begin
      wait_frame_start(frame);
      if (frame < 2) begin
        settings.blend_window = windows[frame + 1];
        write_settings(settings);
        commit();
      end
    end
    enable(0);
    finish_run();
    for (int kind = COVER_QUADRANT_1; kind <= COVER_BLEND_WRAPPED; kind++)
      if (kind != COVER_STICKY_HOLD && kind != COVER_FIELD_SATURATED && kind != COVER_CLIP_GUARD &&
          kind != COVER_AMP_FULL && kind != COVER_CONF_FULL)
        require_cover(dpe_cover_e'(kind));
  endtask

  // Model results against values worked out apart from it
  function automatic void check_model_values();
    logic [15:0]   phase;
    logic [18:0]   magnitude;
    dpe_settings_t settings;
    dpe_blend_kind_e kind;
    logic [7:0]    amplitude;
    logic [7:0]    conf;

    cordic(16'd1000, 16'd0, 16, phase, magnitude);
    if (phase != 16'd0 || magnitude != 19'd1647)
      fail($sformatf("model: CORDIC(1000, 0) gives %0d, %0d", phase, magnitude));
    cordic(-16'sd1000, 16'd100, 16, phase, magnitude);
    if (phase != 16'd31729 || magnitude != 19'd1655)
      fail($sformatf("model: CORDIC(-1000, 100) gives %0d, %0d", phase, magnitude));
    cordic(16'h8000, 16'h8000, 16, phase, magnitude);
    if (phase != 16'd40960 || magnitude != 19'd76312)
      fail($sformatf("model: CORDIC(-32768, -32768) gives %0d, %0d", phase, magnitude));
    cordic(16'h7FFF, 16'h8000, 16, phase, magnitude);
    if (phase != 16'd57344 || magnitude != 19'd76311)
      fail($sformatf("model: CORDIC(32767, -32768) gives %0d, %0d", phase, magnitude));
    cordic(-16'sd2, 16'd1, 16, phase, magnitude);
    if (phase != 16'd28154 || magnitude != 19'd3)
      fail($sformatf("model: CORDIC(-2, 1) gives %0d, %0d", phase, magnitude));
    cordic(16'd1000, 16'd0, 14, phase, magnitude);
    if (phase != 16'd1 || magnitude != 19'd1646)
      fail($sformatf("model: CORDIC(1000, 0) at 14 iterations gives %0d, %0d", phase, magnitude));
    cordic(-16'sd1000, 16'd100, 14, phase, magnitude);
    if (phase != 16'd31730 || magnitude != 19'd1655)
      fail($sformatf("model: CORDIC(-1000, 100) at 14 iterations gives %0d, %0d", phase, magnitude));

    if (accumulate(16'd32000, 1000, 0) != 16'd32767 || accumulate(16'd32767, -5000, 0) != 16'd32767 ||
        accumulate(16'h8000, 10, 0) != 16'h8000 || accumulate(16'd5, 10, 1) != 16'h8000 ||
        accumulate(-16'sd32000, -1000, 0) != -16'sd32767)
      fail("model: accumulator update");

    settings = settings_at_reset();
    settings.unwrap_table = unwrap_table_for(4, 5, 1);
    if (unwrap(16'd100, 16'd125, settings) != 16'd1 || unwrap(16'd65000, 16'd30000, settings) != 16'd1631)
      fail($sformatf("model: unwrap gives %0d and %0d", unwrap(16'd100, 16'd125, settings),
             unwrap(16'd65000, 16'd30000, settings)));

    confidence(19'd2000, 19'd1000, 1000, 0, settings, amplitude, conf);
    if (amplitude != 8'd93 || conf != 8'd0)
      fail($sformatf("model: confidence gives %0d, %0d", amplitude, conf));
    confidence(19'd20000, 19'd10000, 100, 0, settings, amplitude, conf);
    if (amplitude != 8'd255 || conf != 8'd255)
      fail($sformatf("model: confidence gives %0d, %0d", amplitude, conf));

    if (blend({8'd100, 8'd50, 16'd1000}, {8'd100, 8'd70, 16'd1100}, 16'h0400, kind) != {8'd100, 8'd60, 16'd1050} ||
        blend({8'd0, 8'd50, 16'd59980}, {8'd0, 8'd70, 16'd10}, 16'h0400, kind) != {8'd0, 8'd50, 16'd59980} ||
        blend({8'd40, 8'd50, 16'd59980}, {8'd40, 8'd70, 16'd10}, 16'h0400, kind) != {8'd40, 8'd50, 16'd59980} ||
        blend({8'd40, 8'd50, 16'd59980}, {8'd41, 8'd70, 16'd10}, 16'h0400, kind) != {8'd41, 8'd70, 16'd10} ||
        blend({8'd30, 8'd90, 16'd2000}, {8'd10, 8'd10, 16'd1000}, 16'h0400, kind) != {8'd30, 8'd70, 16'd1750})
      fail("model: blend");
  endfunction

  // ============================================================
  // Resets: each alone, in each cycle of a crossing, all together
  // ============================================================

  // A reset in zone 0 of every second frame, so that each is followed by a
  // whole frame. The offset counts from the clk_pix edge that takes in the
  // marked beat.
  task automatic reset_iteration(bit core, bit pixel, int offset, bit in_core_cycles);
    fault_plan_t plan;
    int          frame;

    frame           = next_mark_frame;
    next_mark_frame = frame + 2;
    plan = '{kind: FAULT_MARK, frame: frame, zone: 0, read_index: 0, step: 1, slot: 3, pair: 40, count: 0};
    fault_plans.push_back(plan);
    mark_sent = 0;
    wait_frame_start(frame);
    if (!scoreboard.whole(frame - 1))
      fail($sformatf("frame %0d after a reset is not whole", frame - 1));
    if (core)
      enable(0);
    while (!mark_sent)
      @(posedge clk_pix);

    @(posedge clk_pix);
    if (in_core_cycles) begin
      repeat (offset)
        @(posedge clk_core);
    end else begin
      repeat (offset)
        @(posedge clk_pix);
    end
    #0.05;
    $display("[%0t] reset of core %0d pixel %0d, %0d cycles after the marked beat", $realtime,
             core, pixel, offset);
    pulse_resets(core, 0, pixel);

    // The beat in the first cycle after the reset was not counted
    repeat (20)
      @(posedge clk_cfg);
    expect_register(REG_DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after a reset");

    if (core) begin
      expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0007, "STATUS in the sweep after a core reset");
      expect_register(REG_COMMIT, {31'd0, commit_pending}, 32'h0000_0001, "COMMIT after core reset");
      enable(1);
    end
  endtask

  // A reset while the sensor goes on with its zone: a pixel reset held past
  // the abort wait, the sweep and TIMEOUT, with the sensor sending for a
  // while after the release, or a short core reset with the sensor sending
  // past the sweep and TIMEOUT. Zone sync must wait until the receiver is
  // out of reset and the stream has been silent for TIMEOUT cycles.
  task automatic reset_under_old_zone(bit core);
    fault_plan_t plan;
    int          frame;
    int          hold_cycles;
    int          tail_cycles;
    longint      release_cycle;
    logic [31:0] value;

    frame           = next_mark_frame;
    next_mark_frame = frame + 2;
    plan = '{kind: FAULT_MARK, frame: frame, zone: 0, read_index: 0, step: 1, slot: 3, pair: 40, count: 0};
    fault_plans.push_back(plan);
    mark_sent = 0;
    wait_frame_start(frame);
    while (!mark_sent)
      @(posedge clk_pix);
    @(posedge clk_pix);
    #0.05;
    hold_cycles = core ? 20 : 16 + 256 + timeout_value + 200;
    tail_cycles = core ? 2 * (256 + timeout_value) : 300;
    if (core) begin
      $display("[%0t] core reset with the sensor still sending", $realtime);
      rst_core_n = 1'b0;
      core_reset_effects();
    end else begin
      $display("[%0t] pixel reset for %0d clk_core cycles with the sensor still sending", $realtime,
               hold_cycles);
      rst_pix_n = 1'b0;
      pixel_reset_effects();
    end
    while (sensor_busy)
      @(posedge clk_pix);

    // The rest of the zone's second step, then its third
    old_zone_released = 0;
    old_zone_stop     = 0;
    old_zone_beats    = 0;
    fork
      begin
        int step;
        int slot;
        int pair;
        step = 1;
        slot = 3;
        pair = 41;
        while (!old_zone_stop) begin
          pix_valid <= 1'b1;
          pix_tag   <= make_tag(pair == 0, slot < 2, (slot < 2) ? slot : slot - 2, step, 0, 0);
          pix_data  <= scene.beat(0, 0, step, slot, pair);
          if (old_zone_released)
            old_zone_beats++;
          @(posedge clk_pix);
          pair++;
          if (pair == PAIRS) begin
            pair = 0;
            slot++;
          end
          if (slot == ROW_SLOTS) begin
            slot = 0;
            step++;
          end
        end
        pix_valid <= 1'b0;
      end
    join_none

    repeat (hold_cycles)
      @(posedge clk_core);
    if (!core) begin
      if (zone_syncs != 0 && zone_sync_cycle > core_cycle - hold_cycles)
        fail("zone sync while the pixel side was in reset");
      expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_0007, "STATUS in a long pixel reset");
    end
    #0.05;
    if (core)
      rst_core_n = 1'b1;
    else
      rst_pix_n = 1'b1;
    release_cycle     = core_cycle;
    old_zone_released = 1;
    repeat (tail_cycles)
      @(posedge clk_pix);
    old_zone_stop = 1;
    @(posedge clk_pix);
    @(posedge clk_pix);
    sensor_halt = 0;

    // Beats after the release are dropped and counted, apart from those
    // that meet the receiver still in reset
    repeat (20)
      @(posedge clk_cfg);
    axil_read(REG_DROP_COUNT, value);
    if (int'(value[15:0]) > old_zone_beats || int'(value[15:0]) < old_zone_beats - 8)
      fail($sformatf("DROP_COUNT reads %0d after %0d beats that followed a reset", value[15:0],
                     old_zone_beats));
    drop_low  = int'(value[15:0]);
    drop_high = int'(value[15:0]);

    wait_frame_start(frame + 1);
    $display("[%0t] zone sync %0d cycles after the release, %0d after the last beat", $realtime,
             zone_sync_cycle - release_cycle, quiet_silence);
    if (quiet_silence > timeout_value + 40)
      fail($sformatf("zone sync %0d cycles after the last beat, TIMEOUT is %0d", quiet_silence,
                     timeout_value));
  endtask

  // A clk_cfg reset in each cycle after the W1C of ERROR, whose clear crosses
  // into clk_core; the frame in progress goes on whole.
  task automatic cfg_reset_in_clear(int offset);
    int taken_before;
    taken_before = writes_taken;
    fork
      axil_write(REG_ERROR, 32'h0000_001F);
      begin
        while (writes_taken == taken_before)
          @(posedge clk_cfg);
        while (core_cycle < write_handshake_cycle + 2 * offset)
          @(posedge clk_cfg);
        #0.05;
        $display("[%0t] clk_cfg reset %0d cycles after a W1C of ERROR", $realtime, offset);
        pulse_resets(0, 1, 0);
      end
    join

    // Registers back to the frame's settings, without a commit
    set_timeout(400);
    write_settings(base_settings(1, 1));
    enable(1);
    axil_write(REG_ERROR, 32'h0000_001F);
    expect_register(REG_ERROR, 32'd0, 32'h0000_001F, "ERROR after W1C following a clk_cfg reset");
    error_required = '0;
    error_allowed  = '0;
  endtask

  // A pixel reset in the final read, with the sensor held after a run of
  // clipped beats. Every beat sent has been popped and checked by the abort
  // edge, and the last pairs are still in CORDIC, so they reach the
  // confidence unit after it and must be counted.
  task automatic pixel_reset_in_finalize();
    longint reset_cycle;
    hold_frame      = frames_started;
    hold_beat       = zone_beat(0, 7, 6, 79);
    hold_clip_beats = 12;
    hold_reached    = 0;
    wait_frame_start(hold_frame);
    clear_errors();
    while (!hold_reached)
      @(posedge clk_pix);

    // Last beat popped about CROSSING_CYCLES after its send edge and checked
    // one cycle later; the abort edge follows the reset by about 3 cycles
    while (core_cycle < cycle_at(hold_sent) + CROSSING_CYCLES + HOLD_RESET_CYCLES)
      @(posedge clk_core);
    #0.05;
    reset_cycle = core_cycle;
    $display("[%0t] pixel reset in core cycle %0d, %0d cycles after the last clipped beat was sent",
             $realtime, reset_cycle, reset_cycle - cycle_at(hold_sent));
    pulse_resets(0, 0, 1);
    repeat (150)
      @(posedge clk_core);
    check_abort_counts("pixel reset in finalize");
    hold_frame = -1;
  endtask

  task automatic run_resets();
    dpe_settings_t settings;

    settings = base_settings(1, 1);
    set_timeout(400);
    write_settings(settings);
    commit();
    enable(1);
    wait_frame_start(0);

    // Configuration reset alone, in mid-frame and in each cycle of a W1C
    for (int offset = 0; offset < 4; offset++)
      cfg_reset_in_clear(offset);

    // Pixel reset alone, in each clk_pix cycle of one crossing; the first
    // also shows that an error sets its bit after the W1C crossings above
    for (int offset = 0; offset < 4; offset++) begin
      reset_iteration(0, 1, offset, 0);
      if (offset == 0)
        expect_register(REG_ERROR, 32'h0000_0004, 32'h0000_001F, "ERROR after a pixel reset");
    end

    reset_under_old_zone(0);

    // Core reset alone, in each clk_core cycle of one crossing
    for (int offset = 0; offset < 7; offset++)
      reset_iteration(1, 0, offset, 1);
    reset_under_old_zone(1);

    // A core reset leaves COMMIT pending, and the first frame start after it
    // copies every register and clears the flag
    wait_frame_start(next_mark_frame - 1);
    enable(0);
    wait_drained();
    settings.range_scale = 16'h2345;
    write_settings(settings);
    commit();
    pulse_resets(1, 0, 0);
    expect_register(REG_COMMIT, 32'd1, 32'h0000_0001, "COMMIT pending after a core reset");
    enable(1);
    wait_frame_start(frames_started);
    expect_register(REG_COMMIT, 32'd0, 32'h0000_0001, "COMMIT after the first frame start");

    // Registers written without COMMIT are copied all the same, and a COMMIT
    // written while the core is in reset reads pending until that copy
    enable(0);
    wait_drained();
    settings.range_scale = 16'h4321;
    write_settings(settings);
    fork
      pulse_resets(1, 0, 0, 60.0);
      begin
        #(8.0);
        commit();
        expect_register(REG_COMMIT, 32'd1, 32'h0000_0001, "COMMIT written during a core reset");
      end
    join
    enable(1);
    wait_frame_start(frames_started);
    expect_register(REG_COMMIT, 32'd0, 32'h0000_0001, "COMMIT after the copy of a core reset");

    // All three together from a random point
    wait_frame_start(frames_started);
    if (!scoreboard.whole(frames_started - 2))
      fail($sformatf("frame %0d after a reset is not whole", frames_started - 2));
    repeat (2000 + random_below(20000))
      @(posedge clk_core);
    pulse_resets(1, 1, 1);
    set_timeout(400);
    write_settings(base_settings(1, 1));
    commit();
    enable(1);
    wait_frame_start(frames_started);

    pixel_reset_in_finalize();
    wait_frame_start(frames_started);
    enable(0);
    finish_run();
  endtask

  // ============================================================
  // AXI4-Lite: same-cycle access, W1C against an event, unmapped space
  // ============================================================

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] read_value);
    bit     address_done;
    bit     data_done;
    bit     read_done;
    longint write_cycle;
    longint read_cycle;
    @(posedge clk_cfg);
    s_axil_awaddr  <= address;
    s_axil_wdata   <= value;
    s_axil_wstrb   <= 4'hF;
    s_axil_araddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    s_axil_arvalid <= 1'b1;
    address_done = 0;
    data_done    = 0;
    read_done    = 0;
    while (!(address_done && data_done && read_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
        write_cycle  = core_cycle;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_done  = 1;
        read_cycle = core_cycle;
        s_axil_arvalid <= 1'b0;
      end
    end
    if (write_cycle != read_cycle)
      fail($sformatf("write and read of %h were taken in different cycles", address));
    while (s_axil_rvalid !== 1'b1)
      @(posedge clk_cfg);
    read_value = s_axil_rdata;
    repeat (4)
      @(posedge clk_cfg);
  endtask

  task automatic present_at(longint target, bit is_write, logic [11:0] address,
                            logic [31:0] value, output longint taken, output logic [31:0] read_value);
    while (core_cycle < target - 2)
      @(posedge clk_cfg);
    if (is_write) begin
      s_axil_awaddr  <= address;
      s_axil_wdata   <= value;
      s_axil_wstrb   <= 4'hF;
      s_axil_awvalid <= 1'b1;
      s_axil_wvalid  <= 1'b1;
      do
        @(posedge clk_cfg);
      while (!(s_axil_awready && s_axil_wready));
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      taken = core_cycle;
      do
        @(posedge clk_cfg);
      while (s_axil_bvalid !== 1'b1);
    end else begin
      s_axil_araddr  <= address;
      s_axil_arvalid <= 1'b1;
      do
        @(posedge clk_cfg);
      while (!s_axil_arready);
      s_axil_arvalid <= 1'b0;
      taken = core_cycle;
      do
        @(posedge clk_cfg);
      while (s_axil_rvalid !== 1'b1);
      read_value = s_axil_rdata;
    end
  endtask

  // W1C of the TIMEOUT bit and a read of ERROR a given number of clk_cfg
  // cycles after it, on the two channels at once
  task automatic clear_then_read(longint target, int gap, output longint write_cycle,
                                 output longint read_cycle, output logic [31:0] value);
    while (core_cycle < target - 2)
      @(posedge clk_cfg);
    s_axil_awaddr  <= REG_ERROR;
    s_axil_wdata   <= 32'h0000_0008;
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    fork
      begin
        do
          @(posedge clk_cfg);
        while (!(s_axil_awready && s_axil_wready));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        write_cycle = core_cycle;
        do
          @(posedge clk_cfg);
        while (s_axil_bvalid !== 1'b1);
      end
      begin
        repeat (gap)
          @(posedge clk_cfg);
        s_axil_araddr  <= REG_ERROR;
        s_axil_arvalid <= 1'b1;
        do
          @(posedge clk_cfg);
        while (!s_axil_arready);
        s_axil_arvalid <= 1'b0;
        read_cycle = core_cycle;
        do
          @(posedge clk_cfg);
        while (s_axil_rvalid !== 1'b1);
        value = s_axil_rdata;
      end
    join
  endtask

  // The timeout of an unanswered zone is an error event at a fixed cycle after
  // zone sync, which reads at both clk_cfg phases locate. A W1C clear acts at
  // the first clk_core edge after the write's edge; reads check that, then the
  // clear is placed just before, on and just after the event.
  task automatic check_clear_against_event();
    int          trials;
    int          timeout_cycles;
    longint      sync_cycle;
    longint      taken;
    longint      cleared_at;
    longint      event_cycle;
    logic [31:0] value;
    logic [31:0] ignored;
    int          event_low;
    int          event_high;
    int          clear_low;
    int          clear_high;
    int          distance;
    int          kept;
    int          met;
    fault_plan_t plan;

    trials     = 16;
    event_low  = -1000;
    event_high = 1000;
    clear_low  = 0;
    clear_high = 1000;
    kept       = 0;
    met        = 0;

    // Every zone goes unanswered and times out
    for (int frame = 0; frame < 3 * trials + 4; frame++) begin
      plan = '{kind: FAULT_SILENT, frame: frame, zone: 0, read_index: 0, step: 0, slot: 0, pair: 0, count: 0};
      fault_plans.push_back(plan);
    end
    timeout_cycles = 80;
    set_timeout(timeout_cycles);
    write_settings(base_settings(1, 1));
    commit();
    enable(1);

    // Cycle of the event
    for (int trial = 0; trial < trials; trial++) begin
      timeout_cycles = 80 + (trial % 2);
      set_timeout(timeout_cycles);
      wait_zone_sync(zone_syncs + 1);
      sync_cycle = zone_sync_cycle;
      axil_write(REG_ERROR, 32'h0000_0008);
      present_at(sync_cycle + timeout_cycles - 4 + trial, 0, REG_ERROR, 0, taken, value);
      distance = int'(taken - sync_cycle) - timeout_cycles;
      if (value[ERROR_TIMEOUT]) begin
        if (distance - 1 < event_high)
          event_high = distance - 1;
      end else if (distance > event_low) begin
        event_low = distance;
      end
    end

    // Cycle of the clear; the bit is set by the previous zone's timeout
    for (int trial = 0; trial < trials; trial++) begin
      wait_zone_sync(zone_syncs + 1);
      sync_cycle = zone_sync_cycle;
      clear_then_read(sync_cycle + 10 + (trial % 2), trial % 4, cleared_at, taken, value);
      distance = int'(taken - cleared_at);
      if (!value[ERROR_TIMEOUT]) begin
        if (distance - 1 < clear_high)
          clear_high = distance - 1;
      end else if (distance > clear_low) begin
        clear_low = distance;
      end
    end
    $display("error event %0d to %0d cycles after TIMEOUT, clear %0d to %0d cycles after the W1C",
             event_low, event_high, clear_low, clear_high);
    if (event_low != event_high)
      fail("cycle of the error event was not found");
    timeout_event_offset = event_low;
    if (clear_low > 1 || clear_high < 1)
      fail("W1C does not act at the first clk_core edge after the write");

    // Clear acting from two cycles before the event to two after it. A clear
    // that acts on or before the event must leave the bit set.
    for (int trial = 0; trial < trials; trial++) begin
      timeout_cycles = 80 + (trial % 3);
      set_timeout(timeout_cycles);
      wait_zone_sync(zone_syncs + 1);
      sync_cycle  = zone_sync_cycle;
      event_cycle = sync_cycle + timeout_cycles + event_low;
      present_at(event_cycle - 5 + (trial % 6), 1, REG_ERROR, 32'h0000_0008, cleared_at, ignored);
      present_at(event_cycle + 40, 0, REG_ERROR, 0, taken, value);
      distance = int'(event_cycle - cleared_at);
      if (distance >= 1 && !value[ERROR_TIMEOUT])
        fail($sformatf("W1C acting %0d cycles before the error event cleared it", distance - 1));
      if (distance < 1 && value[ERROR_TIMEOUT])
        fail($sformatf("W1C acting %0d cycles after the error event left it set", 1 - distance));
      if (distance == 1)
        met++;
      if (value[ERROR_TIMEOUT])
        kept++;
    end
    $display("W1C against the error event: clear on the event %0d times, bit kept %0d of %0d",
             met, kept, trials);
    if (met == 0)
      fail("no W1C landed in the cycle of the error event");

    // One more unanswered zone leaves the TIMEOUT bit set
    wait_zone_sync(zone_syncs + 1);
    enable(0);
    repeat (3 * timeout_cycles + 600)
      @(posedge clk_core);
    wait_drained();
    fault_plans.delete();
  endtask

  // Responses that the master holds off: the slave keeps them and takes no
  // new access on that channel until they are accepted
  task automatic check_response_hold();
    // No response without a request
    @(posedge clk_cfg);
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    repeat (4) begin
      @(posedge clk_cfg);
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite response with no request while the master held READY low");
    end

    // Write response
    s_axil_rready  <= 1'b1;
    s_axil_awaddr  <= REG_UNWRAP0 + 12'hC;
    s_axil_wdata   <= 32'h0000_0456;
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    do
      @(posedge clk_cfg);
    while (!(s_axil_awready && s_axil_wready));
    s_axil_wdata <= 32'h0000_0789;
    repeat (8) begin
      @(posedge clk_cfg);
      if (s_axil_bvalid !== 1'b1)
        fail("write response withdrawn while bready was low");
      if (s_axil_awready || s_axil_wready)
        fail("write taken while a write response was pending");
    end
    s_axil_bready <= 1'b1;
    do
      @(posedge clk_cfg);
    while (!(s_axil_awready && s_axil_wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    do
      @(posedge clk_cfg);
    while (s_axil_bvalid !== 1'b1);
    written.unwrap_table[96 +: 32] = 32'h0000_0789;

    // Read response
    @(posedge clk_cfg);
    s_axil_rready  <= 1'b0;
    s_axil_araddr  <= REG_ID;
    s_axil_arvalid <= 1'b1;
    do
      @(posedge clk_cfg);
    while (!s_axil_arready);
    s_axil_araddr <= REG_UNWRAP0 + 12'hC;
    repeat (8) begin
      @(posedge clk_cfg);
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE)
        fail("read response withdrawn or changed while rready was low");
      if (s_axil_arready)
        fail("read taken while a read response was pending");
    end
    s_axil_rready <= 1'b1;
    do
      @(posedge clk_cfg);
    while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    do
      @(posedge clk_cfg);
    while (!(s_axil_rvalid === 1'b1 && s_axil_rready));
    if (s_axil_rdata !== 32'h0000_0789)
      fail($sformatf("read after a held response gave %h", s_axil_rdata));
  endtask

  // Unanswered zones, each with a pixel reset placed against its timeout:
  // before it, in its cycle, in the abort wait, the sweep and the quiet
  // period. Offsets count clk_core cycles from the timeout event to the
  // reset's assertion.
  task automatic check_pixel_reset_against_timeout();
    int          offsets [12] = '{-5, -4, -3, -2, -1, 0, 1, 2, 3, 10, 120, 300};
    int          timeout_cycles;
    int          both;
    int          pattern;
    int          aborts;
    longint      event_cycle;
    logic [31:0] value;
    fault_plan_t plan;

    for (int frame = frames_started; frame < frames_started + 12; frame++) begin
      plan = '{kind: FAULT_SILENT, frame: frame, zone: 0, read_index: 0, step: 0, slot: 0, pair: 0, count: 0};
      fault_plans.push_back(plan);
    end
    timeout_cycles = 80;
    set_timeout(timeout_cycles);
    axil_read(REG_ABORT_COUNT, value);
    aborts = int'(value[15:0]);
    enable(1);

    both    = 0;
    pattern = 0;
    foreach (offsets[index]) begin
      wait_zone_sync(zone_syncs + 1);
      event_cycle = zone_sync_cycle + timeout_cycles + timeout_event_offset;
      while (core_cycle < event_cycle + offsets[index])
        @(posedge clk_core);
      #0.05;
      pulse_resets(0, 0, 1);
      while (core_cycle < event_cycle + 10 && core_cycle < event_cycle + offsets[index] + 10)
        @(posedge clk_core);

      // One abort, and the bits of the causes that met in its cycle
      axil_read(REG_ERROR, value);
      axil_write(REG_ERROR, 32'h0000_001F);
      aborts++;
      expect_register(REG_ABORT_COUNT, 32'(aborts), 32'h0000_FFFF, "ABORT_COUNT after a pixel reset near a timeout");
      $display("[%0t] pixel reset %0d cycles from the timeout: ERROR %b", $realtime, offsets[index],
               value[4:0]);
      case (value[4:0])
        5'b00100: begin
          if (pattern > 0)
            fail($sformatf("PIX_RESET alone with the reset %0d cycles after the timeout", offsets[index]));
        end
        5'b01100: begin
          both++;
          pattern = 1;
        end
        5'b01000:
          pattern = 2;
        default:
          fail($sformatf("ERROR reads %b after a pixel reset %0d cycles from the timeout", value[4:0],
                         offsets[index]));
      endcase
    end
    if (both != 1)
      fail($sformatf("PIX_RESET and TIMEOUT met in one cycle %0d times, expected once", both));

    enable(0);
    wait_drained();
    fault_plans.delete();
    error_required = '0;
    error_allowed  = '0;
  endtask

  // In test mode each synchronized reset follows its port, so every domain
  // leaves reset with it. The port checks follow the synchronizers and are
  // off meanwhile.
  task automatic check_test_mode();
    fault_plan_t plan;

    checks_armed = 0;
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    rst_pix_n    = 1'b0;
    core_reset_effects();
    cfg_reset_effects();
    #(RESET_LENGTH);
    test_mode = 1'b1;
    #(RESET_LENGTH);
    rst_pix_n   = 1'b1;
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    sensor_halt = 0;
    $display("[%0t] test mode", $realtime);

    // Registers, receiver and sequencer each out of reset
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT in test mode");
    drop_flood(5);
    expect_register(REG_DROP_COUNT, 32'd5, 32'h0000_FFFF, "DROP_COUNT in test mode");
    drop_low  = 5;
    drop_high = 5;
    plan = '{kind: FAULT_SILENT, frame: frames_started, zone: 0, read_index: 0, step: 0, slot: 0, pair: 0, count: 0};
    fault_plans.push_back(plan);
    set_timeout(80);
    write_settings(base_settings(1, 1));
    commit();
    enable(1);
    wait_frame_start(frames_started);
    enable(0);
    repeat (200)
      @(posedge clk_core);
    expect_register(REG_FRAME_COUNT, 32'd1, 32'h0000_FFFF, "FRAME_COUNT in test mode");
    expect_register(REG_ABORT_COUNT, 32'd1, 32'h0000_FFFF, "ABORT_COUNT in test mode");
    expect_register(REG_ERROR, 32'h0000_0008, 32'h0000_001F, "ERROR in test mode");

    // A clk_cfg reset alone
    rst_cfg_n = 1'b0;
    cfg_reset_effects();
    #(cfg_reset_length);
    rst_cfg_n = 1'b1;
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT after a clk_cfg reset in test mode");

    // Back to the synchronizers, with every reset asserted
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_pix_n  = 1'b0;
    core_reset_effects();
    cfg_reset_effects();
    #(RESET_LENGTH);
    test_mode = 1'b0;
    #(RESET_LENGTH);
    rst_pix_n   = 1'b1;
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    sensor_halt = 0;
    repeat (10)
      @(posedge clk_cfg);
    checks_armed = 1;
  endtask

  // Beats sent back to back with no zone open
  task automatic drop_flood(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_pix);
      pix_valid <= 1'b1;
      pix_tag   <= 16'(beat);
      pix_data  <= {3{32'(beat) ^ 32'hA5C3_0F96}};
    end
    @(posedge clk_pix);
    pix_valid <= 1'b0;
    repeat (20)
      @(posedge clk_cfg);
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [11:0] unmapped [5] = '{12'h03C, 12'h064, 12'h100, 12'h800, 12'hFFC};

    // Reset values
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL");
    expect_register(REG_COMMIT, 32'd0, 32'hFFFF_FFFF, "COMMIT");
    expect_register(REG_ZONES, 32'd68, 32'hFFFF_FFFF, "ZONES");
    expect_register(REG_READS, 32'd16, 32'hFFFF_FFFF, "READS");
    expect_register(REG_SAT_LEVEL, 32'd4095, 32'hFFFF_FFFF, "SAT_LEVEL");
    expect_register(REG_FREQ_RATIO, 32'h54, 32'hFFFF_FFFF, "FREQ_RATIO");
    expect_register(REG_RANGE_SCALE, 32'h3333, 32'hFFFF_FFFF, "RANGE_SCALE");
    for (int index = 0; index < 4; index++)
      expect_register(REG_UNWRAP0 + 12'(4 * index), 32'd0, 32'hFFFF_FFFF, "UNWRAP");
    expect_register(REG_BLEND_WINDOW, 32'h0400, 32'hFFFF_FFFF, "BLEND_WINDOW");
    expect_register(REG_CONF, 32'h1044, 32'hFFFF_FFFF, "CONF");
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT");
    for (logic [11:0] address = REG_ERROR; address <= REG_FRAME_COUNT; address += 4)
      expect_register(address, 32'd0, 32'hFFFF_FFFF, "status counter");

    // Field widths and byte strobes
    axil_write(REG_ZONES, 32'hFFFF_FFFF);
    expect_register(REG_ZONES, 32'h7F, 32'hFFFF_FFFF, "ZONES width");
    axil_write(REG_CONF, 32'hFFFF_FFFF, 4'b0010);
    expect_register(REG_CONF, 32'hFF44, 32'hFFFF_FFFF, "CONF byte 1");
    axil_write(REG_RANGE_SCALE, 32'hABCD_1234, 4'b0001);
    expect_register(REG_RANGE_SCALE, 32'h3334, 32'hFFFF_FFFF, "RANGE_SCALE byte 0");
    axil_write(REG_UNWRAP0 + 12'h8, 32'h8765_4321, 4'b1100);
    expect_register(REG_UNWRAP0 + 12'h8, 32'h8765_0000, 32'hFFFF_FFFF, "UNWRAP2 bytes 2 and 3");

    // Set bits of ERROR and COMMIT act only under their byte strobe
    axil_write(REG_COMMIT, 32'd1, 4'b1110);
    expect_register(REG_COMMIT, 32'd0, 32'hFFFF_FFFF, "COMMIT after a write without strobe 0");

    // Address bits 1:0 are ignored
    expect_register(REG_ZONES + 12'd3, 32'h7F, 32'hFFFF_FFFF, "ZONES at byte address 0x00F");

    // Read-only and unmapped space
    axil_write(REG_ID, 32'h0);
    axil_write(REG_FRAME_COUNT, 32'hFFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    foreach (unmapped[index]) begin
      axil_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'd0, 32'hFFFF_FFFF, "unmapped");
    end
    expect_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT after unmapped writes");
    expect_register(REG_ZONES, 32'h7F, 32'hFFFF_FFFF, "ZONES after unmapped writes");

    // Write and read of one register in one cycle
    write_and_read(REG_BLEND_WINDOW, 32'h0000_0123, value);
    if (value !== 32'h0000_0400)
      fail($sformatf("same-cycle read of BLEND_WINDOW gave %h, expected the old 0400", value));
    expect_register(REG_BLEND_WINDOW, 32'h0123, 32'hFFFF_FFFF, "BLEND_WINDOW");
    write_and_read(REG_COMMIT, 32'd1, value);
    if (value !== 32'd0)
      fail($sformatf("same-cycle read of COMMIT gave %h, expected the old 0", value));
    expect_register(REG_COMMIT, 32'd1, 32'hFFFF_FFFF, "COMMIT pending");
    axil_write(REG_COMMIT, 32'd0);
    expect_register(REG_COMMIT, 32'd1, 32'hFFFF_FFFF, "COMMIT after writing 0");
    commit_pending = 1;
    written = settings_at_reset();
    written.zones        = 7'h7F;
    written.bg_weight    = 8'hFF;
    written.range_scale  = 16'h3334;
    written.unwrap_table[64 +: 32] = 32'h8765_0000;
    written.blend_window = 16'h0123;

    // Beats while no zone is open are dropped and counted
    for (int beat = 0; beat < 37; beat++) begin
      @(posedge clk_pix);
      pix_valid <= 1'b1;
      pix_tag   <= make_tag(beat == 0, 1, 0, 0, 0, 0);
      pix_data  <= scene.beat(0, 0, 0, 0, beat);
    end
    @(posedge clk_pix);
    pix_valid <= 1'b0;
    repeat (20)
      @(posedge clk_cfg);
    expect_register(REG_DROP_COUNT, 32'd37, 32'h0000_FFFF, "DROP_COUNT after 37 beats with no zone open");

    // Enough more to reach the top of the count, then past it
    drop_flood(65_535 - 37);
    expect_register(REG_DROP_COUNT, 32'd65_535, 32'h0000_FFFF, "DROP_COUNT after 65,535 dropped beats");
    drop_flood(3);
    expect_register(REG_DROP_COUNT, 32'd65_535, 32'h0000_FFFF, "DROP_COUNT past 65,535 dropped beats");
    drop_low  = 65_535;
    drop_high = 65_535;

    // W1C against a new event in the same cycle
    check_clear_against_event();

    // A clear without its byte strobe does nothing, and a read in the cycle
    // of a clear returns the bit before it
    expect_register(REG_ERROR, 32'h0000_0008, 32'h0000_001F, "ERROR after the unanswered zones");
    axil_write(REG_ERROR, 32'h0000_0008, 4'b1110);
    expect_register(REG_ERROR, 32'h0000_0008, 32'h0000_001F, "ERROR after a W1C without strobe 0");
    write_and_read(REG_ERROR, 32'h0000_0008, value);
    if (!value[ERROR_TIMEOUT])
      fail("same-cycle read of ERROR lost the bit being cleared");
    expect_register(REG_ERROR, 32'd0, 32'h0000_001F, "ERROR after W1C");
    error_required = '0;
    error_allowed  = '0;

    check_response_hold();
    check_pixel_reset_against_timeout();
    check_test_mode();

    // A configuration reset with accesses in its first cycle
    pulse_resets(0, 1, 0);
    finish_run();
  endtask

  // ============================================================
  // Main
  // ============================================================

  initial begin : watchdog
    #1ms;
    fail($sformatf("watchdog: run %s did not finish", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    #0;
    random_state = mix(seed, 32'h7E57_0000);
    random_tready = mix(seed, 32'h0000_7EAD);
    model      = new(CORDIC_ITERATIONS);
    scoreboard = new();
    scene      = seeded_scene(mix(seed, 32'h5CE7_E000));
    $display("run %s seed %0d: scene seed %0d, first-zone digest %08h", test_name, seed, scene.seed,
             scene.digest(PAIRS));
    $display("reset lengths: core and pixel %0.3f ns, configuration %0.3f ns", RESET_LENGTH,
             cfg_reset_length);
    power_on();

    case (test_name)
      "workload":   run_workload();
      "frame":      run_frame();
      "reads":      run_reads();
      "saturation": run_saturation();
      "clip":       run_clip();
      "rowlen":     run_rowlen();
      "outstall":   run_outstall();
      "settings":   run_settings();
      "fusion":     run_fusion();
      "resets":     run_resets();
      "axil":       run_axil();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    $display("zone order: %0d blended rows checked at m_axis", blended_rows_checked);

    if (bench_errors == 0 && scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
