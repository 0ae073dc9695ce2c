// ============================================================
// dpe_background.sv    Guard-row background and tap difference
// ============================================================

module dpe_background (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_en,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [7:0]  in_pair,
  input  logic        in_guard,
  input  logic [2:0]  in_row,
  input  logic [2:0]  in_step,
  input  logic        in_final,
  input  logic        in_zone_first,
  input  logic        in_zone_last,
  input  logic [47:0] in_taps,
  input  logic [11:0] sat_level,
  output logic        out_valid,
  output logic [7:0]  out_pair,
  output logic [2:0]  out_row,
  output logic [2:0]  out_step,
  output logic        out_final,
  output logic        out_zone_first,
  output logic        out_zone_last,
  output logic [14:0] out_diff_even,
  output logic [14:0] out_diff_odd,
  output logic        out_invalid_even,
  output logic        out_invalid_odd,
  output logic [13:0] out_bg_even,
  output logic [13:0] out_bg_odd,
  output logic [1:0]  clip_events,
  input  logic        zone_clear,
  output logic [31:0] zone_intensity
);

  localparam logic [7:0] LAST_PAIR = 8'd159;
  localparam logic [2:0] LAST_ROW  = 3'd7;
  localparam logic [2:0] LAST_STEP = 3'd7;

  // Taps and word fields run even A, even B, odd A, odd B, and each
  // 14-bit field holds {clip flag, 13-bit sum}.

  // ------------------------------------------------------------
  // Background SRAM
  // ------------------------------------------------------------

  logic        guard_first;
  logic        read_issue;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [55:0] write_word;

  // The top byte of the word is written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign guard_first = in_guard && (in_row == 3'd0);
  assign read_issue  = in_valid && !guard_first;

  // Reads come in even cycles and writes in odd cycles, so the phase
  // selects the address.
  dpe_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read_issue || write_valid),
    .we    (write_valid),
    .addr  (phase ? write_addr : in_pair),
    .wdata ({8'd0, write_word}),
    .rdata (sram_rdata)
  );

  // ------------------------------------------------------------
  // Stage valid bits
  // ------------------------------------------------------------

  logic s1_valid;
  logic s1_read;
  logic s2_valid;
  logic s2_guard;
  logic s3_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid    <= 1'b0;
      s1_read     <= 1'b0;
      s2_valid    <= 1'b0;
      write_valid <= 1'b0;
      s3_valid    <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      s1_valid    <= in_valid;
      s1_read     <= read_issue;
      s2_valid    <= s1_valid;
      write_valid <= s2_valid && s2_guard;
      s3_valid    <= s2_valid && !s2_guard;
      out_valid   <= s3_valid;
    end
  end

  // ------------------------------------------------------------
  // Stage 1: raw taps and clip compare
  // ------------------------------------------------------------

  logic        s1_clk;
  logic [47:0] s1_taps;
  logic [3:0]  s1_clip;
  logic [7:0]  s1_pair;
  logic        s1_guard;
  logic [2:0]  s1_row;
  logic [2:0]  s1_step;
  logic        s1_final;
  logic        s1_zone_first;
  logic        s1_zone_last;

  dpe_clock_gate u_clock_gate_s1 (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_taps       <= in_taps;
    s1_clip[0]    <= in_taps[11:0] >= sat_level;
    s1_clip[1]    <= in_taps[23:12] >= sat_level;
    s1_clip[2]    <= in_taps[35:24] >= sat_level;
    s1_clip[3]    <= in_taps[47:36] >= sat_level;
    s1_pair       <= in_pair;
    s1_guard      <= in_guard;
    s1_row        <= in_row;
    s1_step       <= in_step;
    s1_final      <= in_final;
    s1_zone_first <= in_zone_first;
    s1_zone_last  <= in_zone_last;
  end

  // ------------------------------------------------------------
  // Stage 2: read register
  // ------------------------------------------------------------

  logic        s2_clk;
  logic [55:0] s2_word;
  logic [47:0] s2_taps;
  logic [3:0]  s2_clip;
  logic [7:0]  s2_pair;
  logic [2:0]  s2_row;
  logic [2:0]  s2_step;
  logic        s2_final;
  logic        s2_zone_first;
  logic        s2_zone_last;

  dpe_clock_gate u_clock_gate_s2 (
    .clk     (clk),
    .enable  (s1_valid),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  // The first guard row takes a zero word instead of the SRAM output, so
  // that both guard rows share one update and no unread output is used.
  always_ff @(posedge s2_clk) begin
    s2_word       <= s1_read ? sram_rdata[55:0] : 56'd0;
    s2_taps       <= s1_taps;
    s2_clip       <= s1_clip;
    s2_pair       <= s1_pair;
    s2_guard      <= s1_guard;
    s2_row        <= s1_row;
    s2_step       <= s1_step;
    s2_final      <= s1_final;
    s2_zone_first <= s1_zone_first;
    s2_zone_last  <= s1_zone_last;
  end

  // ------------------------------------------------------------
  // Field arithmetic
  // ------------------------------------------------------------

  logic [11:0]        raw        [4];
  logic [12:0]        guard_sum  [4];
  logic               guard_flag [4];
  logic signed [13:0] level      [4];
  logic [55:0]        guard_word;
  logic               invalid_even;
  logic               invalid_odd;
  logic [13:0]        bg_even;
  logic [13:0]        bg_odd;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      raw[tap]        = s2_taps[12*tap +: 12];
      guard_sum[tap]  = s2_word[14*tap +: 13];
      guard_flag[tap] = s2_word[14*tap + 13];
      level[tap]      = signed'({2'b00, raw[tap]}) - signed'({2'b00, guard_sum[tap][12:1]});
      guard_word[14*tap +: 14] = {guard_flag[tap] || s2_clip[tap], guard_sum[tap] + 13'(raw[tap])};
    end
  end

  assign invalid_even = (|s2_clip[1:0]) || guard_flag[0] || guard_flag[1];
  assign invalid_odd  = (|s2_clip[3:2]) || guard_flag[2] || guard_flag[3];
  assign bg_even      = 14'(guard_sum[0]) + 14'(guard_sum[1]);
  assign bg_odd       = 14'(guard_sum[2]) + 14'(guard_sum[3]);

  // ------------------------------------------------------------
  // Guard row write register
  // ------------------------------------------------------------

  logic write_clk;

  dpe_clock_gate u_clock_gate_write (
    .clk     (clk),
    .enable  (s2_valid && s2_guard),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= s2_pair;
    write_word <= guard_word;
  end

  // ------------------------------------------------------------
  // Stage 3: subtracted taps
  // ------------------------------------------------------------

  logic               s3_clk;
  logic signed [13:0] s3_level [4];
  logic               s3_invalid_even;
  logic               s3_invalid_odd;
  logic [13:0]        s3_bg_even;
  logic [13:0]        s3_bg_odd;
  logic [7:0]         s3_pair;
  logic [2:0]         s3_row;
  logic [2:0]         s3_step;
  logic               s3_final;
  logic               s3_zone_first;
  logic               s3_zone_last;

  dpe_clock_gate u_clock_gate_s3 (
    .clk     (clk),
    .enable  (s2_valid && !s2_guard),
    .test_en (test_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_level        <= level;
    s3_invalid_even <= invalid_even;
    s3_invalid_odd  <= invalid_odd;
    s3_bg_even      <= bg_even;
    s3_bg_odd       <= bg_odd;
    s3_pair         <= s2_pair;
    s3_row          <= s2_row;
    s3_step         <= s2_step;
    s3_final        <= s2_final;
    s3_zone_first   <= s2_zone_first;
    s3_zone_last    <= s2_zone_last;
  end

  // ------------------------------------------------------------
  // Tap difference and tap sum
  // ------------------------------------------------------------

  logic signed [14:0] diff_even;
  logic signed [14:0] diff_odd;
  logic signed [14:0] sum_even;
  logic signed [14:0] sum_odd;
  logic [13:0]        light_even;
  logic [13:0]        light_odd;
  logic [13:0]        light_pair;

  assign diff_even  = 15'(s3_level[0]) - 15'(s3_level[1]);
  assign diff_odd   = 15'(s3_level[2]) - 15'(s3_level[3]);
  assign sum_even   = 15'(s3_level[0]) + 15'(s3_level[1]);
  assign sum_odd    = 15'(s3_level[2]) + 15'(s3_level[3]);
  assign light_even = (s3_invalid_even || sum_even < 0) ? 14'd0 : sum_even[13:0];
  assign light_odd  = (s3_invalid_odd || sum_odd < 0) ? 14'd0 : sum_odd[13:0];
  assign light_pair = light_even + light_odd;

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  logic        out_clk;
  logic [13:0] out_light;

  dpe_clock_gate u_clock_gate_out (
    .clk     (clk),
    .enable  (s3_valid),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_pair         <= s3_pair;
    out_row          <= s3_row;
    out_step         <= s3_step;
    out_final        <= s3_final;
    out_zone_first   <= s3_zone_first;
    out_zone_last    <= s3_zone_last;
    out_diff_even    <= diff_even;
    out_diff_odd     <= diff_odd;
    out_invalid_even <= s3_invalid_even;
    out_invalid_odd  <= s3_invalid_odd;
    out_bg_even      <= s3_bg_even;
    out_bg_odd       <= s3_bg_odd;
    out_light        <= light_pair;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clip_events <= 2'b00;
    end else begin
      clip_events[0] <= s3_valid && s3_invalid_even;
      clip_events[1] <= s3_valid && s3_invalid_odd;
    end
  end

  // ------------------------------------------------------------
  // Zone boundaries
  // ------------------------------------------------------------

  logic read_end;
  logic zone_end;
  logic s3_zone_end;
  logic out_zone_end;

  assign read_end = !s2_guard && (s2_row == LAST_ROW) && (s2_step == LAST_STEP) && (s2_pair == LAST_PAIR);
  assign zone_end = read_end && s2_final;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s3_zone_end  <= 1'b0;
      out_zone_end <= 1'b0;
    end else begin
      s3_zone_end  <= s2_valid && zone_end;
      out_zone_end <= s3_zone_end;
    end
  end

  // ------------------------------------------------------------
  // Zone intensity
  // ------------------------------------------------------------

  logic [31:0] running_total;
  logic [32:0] next_total;
  logic [31:0] clamped_total;

  assign next_total    = 33'(running_total) + 33'(out_light);
  assign clamped_total = next_total[32] ? 32'hffff_ffff : next_total[31:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      running_total  <= '0;
      zone_intensity <= '0;
    end else if (zone_clear) begin
      running_total <= '0;
    end else if (out_valid && out_zone_end) begin
      running_total  <= '0;
      zone_intensity <= clamped_total;
    end else if (out_valid) begin
      running_total <= clamped_total;
    end
  end

endmodule
