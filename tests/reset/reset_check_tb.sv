// ============================================================
// reset_check_tb.sv    Control outputs known after every reset
// ============================================================

`timescale 1ns / 1fs

module reset_check_tb;

  // ============================================================
  // Clocks and reset lengths
  // ============================================================

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime PIX_PERIOD  = 2.0;
  localparam realtime PIX_OFFSET  = 0.317;

  // Shortest resets the specification allows: 4 clk_pix cycles for the
  // core and pixel resets, 4 clk_cfg cycles for the register reset
  localparam realtime RESET_LENGTH     = 8.0;
  localparam realtime CFG_RESET_LENGTH = 7.112;

  // Edges of a domain's clock from the release of its reset to srst_n high
  localparam int SYNC_EDGES = 6;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h038;

  // Zone timeout and quiet period, so that zone requests come quickly
  localparam logic [31:0] SHORT_TIMEOUT = 32'd32;

  // ID of the release under test, 0x44504531 unless +block_id=HEX is given
  logic [31:0] expected_id;

  initial begin
    if (!$value$plusargs("block_id=%h", expected_id))
      expected_id = 32'h4450_4531;
  end

  // ============================================================
  // Block ports
  // ============================================================

  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        clk_pix    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n  = 1'b1;
  logic        rst_pix_n  = 1'b1;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready  = 1'b0;

  wire         zs_valid;
  wire         zs_frame_start;
  wire  [6:0]  zs_zone;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [15:0] scan_out;

  // Functional mode, no pixel traffic, the stream sink always ready
  swiftlet_dpe dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_pix        (clk_pix),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (96'd0),
    .pix_tag        (16'd0),
    .pix_valid      (1'b0),
    .zs_valid       (zs_valid),
    .zs_frame_start (zs_frame_start),
    .zs_zone        (zs_zone),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // clk_cfg toggles in the same step as every rising edge of clk_core,
  // so that both clocks rise together without a race between them.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_cfg  = !clk_cfg;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(PIX_OFFSET);
    forever begin
      #(PIX_PERIOD / 2);
      clk_pix = !clk_pix;
    end
  end

  // ============================================================
  // Control outputs
  // ============================================================

  localparam int CONTROLS = 26;

  logic [CONTROLS-1:0] controls;
  logic                armed = 1'b0;
  realtime             first_unknown [CONTROLS];
  int                  unknown_samples [CONTROLS];
  int                  failures = 0;

  assign controls = {scan_out, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                     s_axil_awready, m_axis_tuser, m_axis_tlast, m_axis_tvalid, zs_frame_start,
                     zs_valid};

  function automatic string control_name(int index);
    string names [10] = '{"zs_valid", "zs_frame_start", "m_axis_tvalid", "m_axis_tlast",
                          "m_axis_tuser", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                          "s_axil_arready", "s_axil_rvalid"};
    if (index < 10) begin
      return names[index];
    end
    return $sformatf("scan_out[%0d]", index - 10);
  endfunction

  // Outputs change only at rising edges of clk_core, with which clk_cfg
  // rises, so a sample at every falling edge sees each of their values.
  always @(negedge clk_core) begin
    if (armed) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            $error("%s is %b at %.3f ns, after the resets have ended", control_name(index),
                   controls[index], $realtime);
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // ============================================================
  // Resets
  // ============================================================

  task automatic wait_reset_end();
    fork
      repeat (SYNC_EDGES) @(posedge clk_core);
      repeat (SYNC_EDGES) @(posedge clk_cfg);
      repeat (SYNC_EDGES) @(posedge clk_pix);
    join
  endtask

  task automatic reset_core_alone();
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_pix_alone();
    rst_pix_n = 1'b0;
    #(RESET_LENGTH);
    rst_pix_n = 1'b1;
  endtask

  task automatic reset_cfg_alone();
    rst_cfg_n = 1'b0;
    #(CFG_RESET_LENGTH);
    rst_cfg_n = 1'b1;
  endtask

  // ============================================================
  // Register access
  // ============================================================

  // A handshake that does not complete within HANDSHAKE_CYCLES is a
  // failure, and the sequence goes on so that the summary is printed.
  localparam int HANDSHAKE_CYCLES = 32;

  task automatic handshake_failed(input string what, input logic [11:0] address);
    $error("%s of %h not completed within %0d clk_cfg cycles", what, address, HANDSHAKE_CYCLES);
    failures++;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    int cycles;
    @(posedge clk_cfg);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= value;
    s_axil_wstrb   <= 4'hF;
    s_axil_wvalid  <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_awready !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    if (s_axil_awready !== 1'b1) begin
      handshake_failed("write", address);
      return;
    end

    s_axil_bready <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_bvalid !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    s_axil_bready <= 1'b0;
    if (s_axil_bvalid !== 1'b1) begin
      handshake_failed("write response", address);
    end
  endtask

  task automatic register_read(input logic [11:0] address, input logic [31:0] expected,
                               input string name);
    int cycles;
    @(posedge clk_cfg);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    s_axil_arvalid <= 1'b0;
    if (s_axil_arready !== 1'b1) begin
      handshake_failed("read", address);
      return;
    end

    s_axil_rready <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_rvalid !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    s_axil_rready <= 1'b0;
    if (s_axil_rvalid !== 1'b1) begin
      handshake_failed("read data", address);
    end else if (s_axil_rdata !== expected) begin
      $error("%s reads %h, expected %h", name, s_axil_rdata, expected);
      failures++;
    end
  endtask

  // A zone request shows that the logic runs on after the reset, so that
  // a pass does not come from a block that stands still.
  task automatic expect_zone_request(input string after);
    bit seen;
    seen = 0;
    for (int cycle = 0; cycle < 1000 && !seen; cycle++) begin
      @(posedge clk_core);
      seen = (zs_valid === 1'b1);
    end
    if (!seen) begin
      $error("no zone request within 1000 clk_core cycles after %s", after);
      failures++;
    end
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    int unknown;

    // Power-up: state unknown, all resets asserted together between edges
    #(2.3);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_pix_n  = 1'b0;
    fork
      #(RESET_LENGTH) rst_core_n = 1'b1;
      #(RESET_LENGTH) rst_pix_n = 1'b1;
      #(CFG_RESET_LENGTH) rst_cfg_n = 1'b1;
    join
    wait_reset_end();
    armed = 1'b1;

    register_read(REG_ID, expected_id, "ID");
    register_write(REG_TIMEOUT, SHORT_TIMEOUT);
    register_write(REG_CTRL, 32'd1);
    expect_zone_request("the power-up reset");

    // Each reset alone, at a different phase against the clocks
    #(0.37);
    reset_core_alone();
    wait_reset_end();
    expect_zone_request("the core reset");

    #(1.13);
    reset_pix_alone();
    wait_reset_end();
    expect_zone_request("the pixel reset");

    #(0.61);
    reset_cfg_alone();
    wait_reset_end();
    register_read(REG_TIMEOUT, 32'h0000_1000, "TIMEOUT after the register reset");
    repeat (200) @(posedge clk_core);

    // Summary
    unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("%s unknown in %0d samples from %.3f ns", control_name(index),
                 unknown_samples[index], first_unknown[index]);
        unknown++;
      end
    end
    $display("%0d passed, %0d failed", CONTROLS - unknown, unknown);
    if (unknown != 0 || failures != 0) begin
      $error("RESET FAIL: %0d control outputs unknown after reset, %0d other failures", unknown,
             failures);
    end else begin
      $display("RESET PASS: %0d control outputs known after every reset", CONTROLS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10000.0);
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
