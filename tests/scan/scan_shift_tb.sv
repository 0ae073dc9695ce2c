// ============================================================
// scan_shift_tb.sv    Flush test of every scan chain
// ============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  // One 200 MHz test clock on all three clock ports
  localparam realtime PERIOD = 5.0;

  // Cycles of the walking-one section, room for a one per chain
  localparam int WALK_CYCLES = 3 * CHAINS + 16;

  // ============================================================
  // Block ports
  // ============================================================

  logic               clock = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  wire                zs_valid;
  wire                zs_frame_start;
  wire  [6:0]         zs_zone;
  wire  [63:0]        m_axis_tdata;
  wire                m_axis_tvalid;
  wire                m_axis_tlast;
  wire                m_axis_tuser;
  wire                s_axil_awready;
  wire                s_axil_wready;
  wire  [1:0]         s_axil_bresp;
  wire                s_axil_bvalid;
  wire                s_axil_arready;
  wire  [31:0]        s_axil_rdata;
  wire  [1:0]         s_axil_rresp;
  wire                s_axil_rvalid;

  always #(PERIOD / 2) clock = !clock;

  // Shift mode: resets held inactive, functional inputs idle
  swiftlet_dpe dut (
    .clk_core       (clock),
    .clk_cfg        (clock),
    .clk_pix        (clock),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .rst_pix_n      (1'b1),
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
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // ============================================================
  // Pattern
  // ============================================================

  int longest;
  int fill_cycles;
  int stream_cycles;

  // 0011 repeated until the longest chain is full, then a walking one.
  // Each chain starts the 0011 at its own phase and sends its one at its
  // own cycle, so chains that are joined to each other disagree.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < fill_cycles) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    if (cycle < stream_cycles) begin
      return logic'(cycle - fill_cycles == 8 + 3 * chain);
    end
    return 1'b0;
  endfunction

  // ============================================================
  // Flush and compare
  // ============================================================

  int checked    [CHAINS];
  int mismatches [CHAINS];

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   source;
      logic expected;
      source = cycle - LENGTH[chain];
      if (source < 0 || source >= stream_cycles) begin
        continue;
      end
      expected = pattern(chain, source) ^ INVERTED[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          $error("chain %0d: scan_out is %b at cycle %0d, expected %b", chain, scan_out[chain],
                 cycle, expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    fill_cycles   = longest;
    stream_cycles = fill_cycles + WALK_CYCLES;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int cycle = 1; cycle <= stream_cycles + longest; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      compare(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Summary
    failed = 0;
    $display("%5s  %6s  %8s  %7s  %10s  %s", "chain", "length", "inverted", "checked", "mismatches",
             "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = (mismatches[chain] == 0) && (checked[chain] == stream_cycles);
      failed += good ? 0 : 1;
      $display("%5d  %6d  %8s  %7d  %10d  %s", chain, LENGTH[chain], INVERTED[chain] ? "yes" : "no",
               checked[chain], mismatches[chain], good ? "pass" : "FAIL");
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, stream_cycles + longest);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
