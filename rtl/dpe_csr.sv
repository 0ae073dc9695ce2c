// ============================================================
// dpe_csr.sv    AXI4-Lite control and status registers
// ============================================================

module dpe_csr (
  input  logic         clk,
  input  logic         srst_n,

  // The byte offset inside the word is not decoded, because the strobes
  // select the bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         cfg_enable,
  output logic         cfg_commit_pending,
  output logic [6:0]   cfg_zones,
  output logic [4:0]   cfg_reads,
  output logic [11:0]  cfg_sat_level,
  output logic [3:0]   cfg_m1,
  output logic [3:0]   cfg_m2,
  output logic [15:0]  cfg_range_scale,
  output logic [127:0] cfg_unwrap_table,
  output logic [15:0]  cfg_blend_window,
  output logic [3:0]   cfg_amp_shift,
  output logic [3:0]   cfg_conf_shift,
  output logic [7:0]   cfg_bg_weight,
  output logic [15:0]  cfg_timeout,
  output logic         cfg_error_clear_toggle,
  output logic [4:0]   cfg_error_clear_mask,

  input  logic         core_srst_n,
  input  logic         commit_toggle,
  input  logic         status_frame_active,
  input  logic         status_zone_open,
  input  logic         status_sweeping,
  input  logic [6:0]   status_zone,
  input  logic [4:0]   error_bits,
  input  logic [15:0]  drop_count_gray,
  input  logic [15:0]  clip_count,
  input  logic [15:0]  sat_count,
  input  logic [15:0]  lost_frames,
  input  logic [15:0]  abort_count,
  input  logic [31:0]  intensity,
  input  logic [15:0]  frame_count
);

  // ------------------------------------------------------------
  // Register map, word addresses
  // ------------------------------------------------------------

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_COMMIT       = 10'h002;
  localparam logic [9:0] WORD_ZONES        = 10'h003;
  localparam logic [9:0] WORD_READS        = 10'h004;
  localparam logic [9:0] WORD_SAT_LEVEL    = 10'h005;
  localparam logic [9:0] WORD_FREQ_RATIO   = 10'h006;
  localparam logic [9:0] WORD_RANGE_SCALE  = 10'h007;
  localparam logic [9:0] WORD_UNWRAP0      = 10'h008;
  localparam logic [9:0] WORD_UNWRAP1      = 10'h009;
  localparam logic [9:0] WORD_UNWRAP2      = 10'h00A;
  localparam logic [9:0] WORD_UNWRAP3      = 10'h00B;
  localparam logic [9:0] WORD_BLEND_WINDOW = 10'h00C;
  localparam logic [9:0] WORD_CONF         = 10'h00D;
  localparam logic [9:0] WORD_TIMEOUT      = 10'h00E;
  localparam logic [9:0] WORD_STATUS       = 10'h010;
  localparam logic [9:0] WORD_ERROR        = 10'h011;
  localparam logic [9:0] WORD_DROP_COUNT   = 10'h012;
  localparam logic [9:0] WORD_CLIP_COUNT   = 10'h013;
  localparam logic [9:0] WORD_SAT_COUNT    = 10'h014;
  localparam logic [9:0] WORD_LOST_FRAMES  = 10'h015;
  localparam logic [9:0] WORD_ABORT_COUNT  = 10'h016;
  localparam logic [9:0] WORD_INTENSITY    = 10'h017;
  localparam logic [9:0] WORD_FRAME_COUNT  = 10'h018;

  localparam logic [31:0] BLOCK_ID = 32'h4450_4531;

  // ------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------

  // READY is raised one cycle after both VALIDs and taken back at once,
  // so no port input reaches a port output in the same cycle.
  logic       write_ready;
  logic       write_take;
  logic [9:0] write_word;
  logic [3:0] byte_write;

  assign write_take = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign byte_write = write_take ? s_axil_wstrb : 4'b0000;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
      if (write_take) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_word <= '0;
    end else if (!write_ready) begin
      write_word <= s_axil_awaddr[11:2];
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;

  // ------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------

  logic [31:0] unwrap_word [4];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_enable       <= 1'b0;
      cfg_zones        <= 7'd68;
      cfg_reads        <= 5'd16;
      cfg_sat_level    <= 12'd4095;
      cfg_m1           <= 4'd4;
      cfg_m2           <= 4'd5;
      cfg_range_scale  <= 16'h3333;
      cfg_blend_window <= 16'h0400;
      cfg_amp_shift    <= 4'd4;
      cfg_conf_shift   <= 4'd4;
      cfg_bg_weight    <= 8'h10;
      cfg_timeout      <= 16'h1000;
    end else begin
      if ((write_word == WORD_CTRL) && byte_write[0]) begin
        cfg_enable <= s_axil_wdata[0];
      end
      if ((write_word == WORD_ZONES) && byte_write[0]) begin
        cfg_zones <= s_axil_wdata[6:0];
      end
      if ((write_word == WORD_READS) && byte_write[0]) begin
        cfg_reads <= s_axil_wdata[4:0];
      end
      if ((write_word == WORD_SAT_LEVEL) && byte_write[0]) begin
        cfg_sat_level[7:0] <= s_axil_wdata[7:0];
      end
      if ((write_word == WORD_SAT_LEVEL) && byte_write[1]) begin
        cfg_sat_level[11:8] <= s_axil_wdata[11:8];
      end
      if ((write_word == WORD_FREQ_RATIO) && byte_write[0]) begin
        cfg_m1 <= s_axil_wdata[3:0];
        cfg_m2 <= s_axil_wdata[7:4];
      end
      if ((write_word == WORD_RANGE_SCALE) && byte_write[0]) begin
        cfg_range_scale[7:0] <= s_axil_wdata[7:0];
      end
      if ((write_word == WORD_RANGE_SCALE) && byte_write[1]) begin
        cfg_range_scale[15:8] <= s_axil_wdata[15:8];
      end
      if ((write_word == WORD_BLEND_WINDOW) && byte_write[0]) begin
        cfg_blend_window[7:0] <= s_axil_wdata[7:0];
      end
      if ((write_word == WORD_BLEND_WINDOW) && byte_write[1]) begin
        cfg_blend_window[15:8] <= s_axil_wdata[15:8];
      end
      if ((write_word == WORD_CONF) && byte_write[0]) begin
        cfg_amp_shift  <= s_axil_wdata[3:0];
        cfg_conf_shift <= s_axil_wdata[7:4];
      end
      if ((write_word == WORD_CONF) && byte_write[1]) begin
        cfg_bg_weight <= s_axil_wdata[15:8];
      end
      if ((write_word == WORD_TIMEOUT) && byte_write[0]) begin
        cfg_timeout[7:0] <= s_axil_wdata[7:0];
      end
      if ((write_word == WORD_TIMEOUT) && byte_write[1]) begin
        cfg_timeout[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : unwrap
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        unwrap_word[index] <= '0;
      end else if (write_word == WORD_UNWRAP0 + 10'(index)) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (byte_write[byte_index]) begin
            unwrap_word[index][8*byte_index +: 8] <= s_axil_wdata[8*byte_index +: 8];
          end
        end
      end
    end

    assign cfg_unwrap_table[32*index +: 32] = unwrap_word[index];
  end

  // ------------------------------------------------------------
  // Commit request and error clear
  // ------------------------------------------------------------

  // The core's toggle returns to 0 in a core reset, which is no
  // acknowledge, so a change is only taken while the core runs.
  logic commit_seen;
  logic commit_request;
  logic commit_done;

  assign commit_request = (write_word == WORD_COMMIT) && byte_write[0] && s_axil_wdata[0];
  assign commit_done    = core_srst_n && (commit_toggle != commit_seen);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_seen        <= 1'b0;
      cfg_commit_pending <= 1'b0;
    end else begin
      commit_seen <= commit_toggle;
      if (commit_request) begin
        cfg_commit_pending <= 1'b1;
      end else if (commit_done) begin
        cfg_commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_error_clear_toggle <= 1'b0;
      cfg_error_clear_mask   <= '0;
    end else if ((write_word == WORD_ERROR) && byte_write[0]) begin
      cfg_error_clear_toggle <= !cfg_error_clear_toggle;
      cfg_error_clear_mask   <= s_axil_wdata[4:0];
    end
  end

  // ------------------------------------------------------------
  // Drop count from Gray code
  // ------------------------------------------------------------

  logic [15:0] drop_count;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_count[bit_index] = ^(drop_count_gray >> bit_index);
    end
  end

  // ------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------

  logic        read_ready;
  logic        read_take;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_take = read_ready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axil_arvalid && !s_axil_rvalid;
      if (read_take) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_word <= '0;
    end else if (!read_ready) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  always_comb begin
    case (read_word)
      WORD_ID:           read_value = BLOCK_ID;
      WORD_CTRL:         read_value = {31'd0, cfg_enable};
      WORD_COMMIT:       read_value = {31'd0, cfg_commit_pending};
      WORD_ZONES:        read_value = {25'd0, cfg_zones};
      WORD_READS:        read_value = {27'd0, cfg_reads};
      WORD_SAT_LEVEL:    read_value = {20'd0, cfg_sat_level};
      WORD_FREQ_RATIO:   read_value = {24'd0, cfg_m2, cfg_m1};
      WORD_RANGE_SCALE:  read_value = {16'd0, cfg_range_scale};
      WORD_UNWRAP0:      read_value = unwrap_word[0];
      WORD_UNWRAP1:      read_value = unwrap_word[1];
      WORD_UNWRAP2:      read_value = unwrap_word[2];
      WORD_UNWRAP3:      read_value = unwrap_word[3];
      WORD_BLEND_WINDOW: read_value = {16'd0, cfg_blend_window};
      WORD_CONF:         read_value = {16'd0, cfg_bg_weight, cfg_conf_shift, cfg_amp_shift};
      WORD_TIMEOUT:      read_value = {16'd0, cfg_timeout};
      WORD_STATUS:       read_value = {17'd0, status_zone, 5'd0, status_sweeping, status_zone_open, status_frame_active};
      WORD_ERROR:        read_value = {27'd0, error_bits};
      WORD_DROP_COUNT:   read_value = {16'd0, drop_count};
      WORD_CLIP_COUNT:   read_value = {16'd0, clip_count};
      WORD_SAT_COUNT:    read_value = {16'd0, sat_count};
      WORD_LOST_FRAMES:  read_value = {16'd0, lost_frames};
      WORD_ABORT_COUNT:  read_value = {16'd0, abort_count};
      WORD_INTENSITY:    read_value = intensity;
      WORD_FRAME_COUNT:  read_value = {16'd0, frame_count};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s_axil_rdata <= '0;
    end else if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

endmodule
