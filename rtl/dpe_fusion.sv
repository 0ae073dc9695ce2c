// ============================================================
// dpe_fusion.sv    Shared-row hold and confidence blend
// ============================================================

module dpe_fusion (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_en,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [31:0] in_pixel,
  input  logic [2:0]  in_row,
  input  logic [7:0]  in_pair,
  input  logic        in_odd,
  input  logic        in_zone_first,
  input  logic        in_zone_last,
  input  logic [15:0] blend_window,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last
);

  // ------------------------------------------------------------
  // Control flops
  // ------------------------------------------------------------

  logic       even_arrival;
  logic       odd_arrival;
  logic       even_valid;
  logic [7:0] stage_valid;
  logic       read_late;
  logic       write_late;
  logic       read_pending;
  logic       read_now;
  logic       write_now;
  logic       even_blend_row;
  logic       pair_hold;
  logic       divide4_emit;

  assign even_arrival = in_valid & ~in_odd;
  assign odd_arrival  = in_valid & in_odd;

  // An even pixel that arrives in an odd cycle reads one cycle late, and a
  // pair that completes in an even cycle writes one cycle late. The later
  // stages see the same timing for both parities.
  assign read_now  = (even_valid & even_blend_row & ~phase) | read_late;
  assign write_now = (stage_valid[0] & pair_hold & phase) | write_late;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      even_valid   <= 1'b0;
      stage_valid  <= '0;
      read_late    <= 1'b0;
      write_late   <= 1'b0;
      read_pending <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      even_valid   <= even_arrival;
      stage_valid  <= {stage_valid[6:0], odd_arrival};
      read_late    <= even_valid & even_blend_row & phase;
      write_late   <= stage_valid[0] & pair_hold & ~phase;
      read_pending <= read_now;
      out_valid    <= stage_valid[7] & divide4_emit;
    end
  end

  // ------------------------------------------------------------
  // Even pixel
  // ------------------------------------------------------------

  logic        even_clk;
  logic [31:0] even_pixel;
  logic [7:0]  even_pair;
  logic        even_hold;
  logic        even_first;
  logic        even_last;

  dpe_clock_gate u_clock_gate_even (
    .clk     (clk),
    .enable  (even_arrival),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel     <= in_pixel;
    even_pair      <= in_pair;
    even_blend_row <= (in_row == 3'd0) & ~in_zone_first;
    even_hold      <= (in_row == 3'd7) & ~in_zone_last;
    even_first     <= (in_row == 3'd0) & in_zone_first & (in_pair == 8'd0);
    even_last      <= in_pair == 8'd159;
  end

  // ------------------------------------------------------------
  // Pixel pair
  // ------------------------------------------------------------

  logic        pair_clk;
  logic [63:0] pair_data;
  logic [7:0]  pair_index;
  logic        pair_blend_row;
  logic        pair_first;
  logic        pair_last;

  dpe_clock_gate u_clock_gate_pair (
    .clk     (clk),
    .enable  (odd_arrival),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data      <= {in_pixel, even_pixel};
    pair_index     <= even_pair;
    pair_blend_row <= even_blend_row;
    pair_hold      <= even_hold;
    pair_first     <= even_first;
    pair_last      <= even_last;
  end

  // ------------------------------------------------------------
  // Shared-row SRAM
  // ------------------------------------------------------------

  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_ce   = read_now | write_now;
  assign sram_addr = write_now ? pair_index : even_pair;

  dpe_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_addr),
    .wdata (pair_data),
    .rdata (sram_rdata)
  );

  // Read data is valid only in the cycle after the read.
  logic        held_clk;
  logic [63:0] held_data;

  dpe_clock_gate u_clock_gate_held (
    .clk     (clk),
    .enable  (read_pending),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= sram_rdata;
  end

  // ------------------------------------------------------------
  // Alignment with the held pair
  // ------------------------------------------------------------

  logic        aligned_clk;
  logic [63:0] aligned_data;
  logic        aligned_blend_row;
  logic        aligned_emit;
  logic        aligned_first;
  logic        aligned_last;

  dpe_clock_gate u_clock_gate_aligned (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .test_en (test_en),
    .gclk    (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_data      <= pair_data;
    aligned_blend_row <= pair_blend_row;
    aligned_emit      <= ~pair_hold;
    aligned_first     <= pair_first;
    aligned_last      <= pair_last;
  end

  // ------------------------------------------------------------
  // Pair flags through the blend stages
  // ------------------------------------------------------------

  logic compare_blend_row;
  logic compare_emit;
  logic compare_first;
  logic compare_last;
  logic divide1_blend_row;
  logic divide1_emit;
  logic divide1_first;
  logic divide1_last;
  logic divide2_blend_row;
  logic divide2_emit;
  logic divide2_first;
  logic divide2_last;
  logic divide3_blend_row;
  logic divide3_emit;
  logic divide3_first;
  logic divide3_last;
  logic divide4_first;
  logic divide4_last;

  logic compare_clk;
  logic divide1_clk;
  logic divide2_clk;
  logic divide3_clk;
  logic divide4_clk;
  logic output_clk;

  // Blend operands only clock on the row that blends.
  logic compare_blend_clk;
  logic divide1_blend_clk;
  logic divide2_blend_clk;
  logic divide3_blend_clk;
  logic divide4_blend_clk;

  dpe_clock_gate u_clock_gate_compare (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .test_en (test_en),
    .gclk    (compare_clk)
  );

  dpe_clock_gate u_clock_gate_compare_blend (
    .clk     (clk),
    .enable  (stage_valid[2] & aligned_blend_row),
    .test_en (test_en),
    .gclk    (compare_blend_clk)
  );

  dpe_clock_gate u_clock_gate_divide1 (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .test_en (test_en),
    .gclk    (divide1_clk)
  );

  dpe_clock_gate u_clock_gate_divide1_blend (
    .clk     (clk),
    .enable  (stage_valid[3] & compare_blend_row),
    .test_en (test_en),
    .gclk    (divide1_blend_clk)
  );

  dpe_clock_gate u_clock_gate_divide2 (
    .clk     (clk),
    .enable  (stage_valid[4]),
    .test_en (test_en),
    .gclk    (divide2_clk)
  );

  dpe_clock_gate u_clock_gate_divide2_blend (
    .clk     (clk),
    .enable  (stage_valid[4] & divide1_blend_row),
    .test_en (test_en),
    .gclk    (divide2_blend_clk)
  );

  dpe_clock_gate u_clock_gate_divide3 (
    .clk     (clk),
    .enable  (stage_valid[5]),
    .test_en (test_en),
    .gclk    (divide3_clk)
  );

  dpe_clock_gate u_clock_gate_divide3_blend (
    .clk     (clk),
    .enable  (stage_valid[5] & divide2_blend_row),
    .test_en (test_en),
    .gclk    (divide3_blend_clk)
  );

  dpe_clock_gate u_clock_gate_divide4 (
    .clk     (clk),
    .enable  (stage_valid[6]),
    .test_en (test_en),
    .gclk    (divide4_clk)
  );

  dpe_clock_gate u_clock_gate_divide4_blend (
    .clk     (clk),
    .enable  (stage_valid[6] & divide3_blend_row),
    .test_en (test_en),
    .gclk    (divide4_blend_clk)
  );

  dpe_clock_gate u_clock_gate_output (
    .clk     (clk),
    .enable  (stage_valid[7]),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_blend_row <= aligned_blend_row;
    compare_emit      <= aligned_emit;
    compare_first     <= aligned_first;
    compare_last      <= aligned_last;
  end

  always_ff @(posedge divide1_clk) begin
    divide1_blend_row <= compare_blend_row;
    divide1_emit      <= compare_emit;
    divide1_first     <= compare_first;
    divide1_last      <= compare_last;
  end

  always_ff @(posedge divide2_clk) begin
    divide2_blend_row <= divide1_blend_row;
    divide2_emit      <= divide1_emit;
    divide2_first     <= divide1_first;
    divide2_last      <= divide1_last;
  end

  always_ff @(posedge divide3_clk) begin
    divide3_blend_row <= divide2_blend_row;
    divide3_emit      <= divide2_emit;
    divide3_first     <= divide2_first;
    divide3_last      <= divide2_last;
  end

  always_ff @(posedge divide4_clk) begin
    divide4_emit  <= divide3_emit;
    divide4_first <= divide3_first;
    divide4_last  <= divide3_last;
  end

  always_ff @(posedge output_clk) begin
    out_first <= divide4_first;
    out_last  <= divide4_last;
  end

  // ------------------------------------------------------------
  // Per-pixel blend
  // ------------------------------------------------------------

  // One restoring division step, returning {quotient bit, remainder}.
  // The remainder stays below the divisor, so twice the remainder less
  // the divisor fits ten bits with its sign.
  function automatic logic [9:0] divide_step(
    input logic [8:0] remainder,
    input logic [8:0] divisor
  );
    logic [9:0] trial;
    trial = {remainder, 1'b0} - {1'b0, divisor};
    if (trial[9]) begin
      divide_step = {1'b0, remainder[7:0], 1'b0};
    end else begin
      divide_step = {1'b1, trial[8:0]};
    end
  endfunction

  for (genvar side = 0; side < 2; side++) begin : pixel

    // Compare stage
    logic [15:0]        new_range;
    logic [7:0]         new_amp;
    logic [7:0]         new_conf;
    logic [15:0]        held_range;
    logic [7:0]         held_amp;
    logic [7:0]         held_conf;
    logic signed [8:0]  conf_difference;
    logic               new_wins;
    logic               held_zero;

    assign {new_conf, new_amp, new_range}    = aligned_data[32*side +: 32];
    assign {held_conf, held_amp, held_range} = held_data[32*side +: 32];
    assign conf_difference = signed'({1'b0, new_conf}) - signed'({1'b0, held_conf});
    assign new_wins        = !conf_difference[8] && (conf_difference != '0);
    assign held_zero       = held_conf == 8'd0;

    logic [31:0]        compare_pass;
    logic [15:0]        compare_range_base;
    logic [7:0]         compare_amp_base;
    logic signed [16:0] compare_range_delta;
    logic signed [8:0]  compare_amp_delta;
    logic               compare_both_zero;
    logic [8:0]         compare_divisor;
    logic [8:0]         compare_remainder;
    logic [1:0]         compare_quotient;

    always_ff @(posedge compare_clk) begin
      if (aligned_blend_row && !new_wins) begin
        compare_pass <= held_data[32*side +: 32];
      end else begin
        compare_pass <= aligned_data[32*side +: 32];
      end
    end

    // The two leading quotient bits come from the confidence comparison
    // alone. A held confidence of zero gives the full weight of 256.
    always_ff @(posedge compare_blend_clk) begin
      compare_range_base  <= held_range;
      compare_amp_base    <= held_amp;
      compare_range_delta <= signed'({1'b0, new_range}) - signed'({1'b0, held_range});
      compare_amp_delta   <= signed'({1'b0, new_amp}) - signed'({1'b0, held_amp});
      compare_both_zero   <= held_zero && (new_conf == 8'd0);
      compare_divisor     <= {1'b0, held_conf} + {1'b0, new_conf};
      if (held_zero) begin
        compare_quotient  <= 2'b10;
        compare_remainder <= 9'd0;
      end else if (!conf_difference[8]) begin
        compare_quotient  <= 2'b01;
        compare_remainder <= conf_difference;
      end else begin
        compare_quotient  <= 2'b00;
        compare_remainder <= {new_conf, 1'b0};
      end
    end

    // Division stage 1 and window check
    logic signed [17:0] window_low;
    logic               in_window;
    logic [9:0]         divide1_step_a;
    logic [9:0]         divide1_step_b;

    assign window_low     = 18'(compare_range_delta) + signed'({2'b00, blend_window});
    assign in_window      = (window_low > 0) && (18'(compare_range_delta) < signed'({2'b00, blend_window}));
    assign divide1_step_a = divide_step(compare_remainder, compare_divisor);
    assign divide1_step_b = divide_step(divide1_step_a[8:0], compare_divisor);

    logic [31:0]        divide1_pass;
    logic               divide1_blend;
    logic [15:0]        divide1_range_base;
    logic [7:0]         divide1_amp_base;
    logic signed [16:0] divide1_range_delta;
    logic signed [8:0]  divide1_amp_delta;
    logic [8:0]         divide1_divisor;
    logic [8:0]         divide1_remainder;
    logic [3:0]         divide1_quotient;

    always_ff @(posedge divide1_clk) begin
      divide1_pass  <= compare_pass;
      divide1_blend <= compare_blend_row && !compare_both_zero && in_window;
    end

    always_ff @(posedge divide1_blend_clk) begin
      divide1_range_base  <= compare_range_base;
      divide1_amp_base    <= compare_amp_base;
      divide1_range_delta <= compare_range_delta;
      divide1_amp_delta   <= compare_amp_delta;
      divide1_divisor     <= compare_divisor;
      divide1_remainder   <= divide1_step_b[8:0];
      divide1_quotient    <= {compare_quotient, divide1_step_a[9], divide1_step_b[9]};
    end

    // Division stage 2
    logic [9:0]         divide2_step_a;
    logic [9:0]         divide2_step_b;

    assign divide2_step_a = divide_step(divide1_remainder, divide1_divisor);
    assign divide2_step_b = divide_step(divide2_step_a[8:0], divide1_divisor);

    logic [31:0]        divide2_pass;
    logic               divide2_blend;
    logic [15:0]        divide2_range_base;
    logic [7:0]         divide2_amp_base;
    logic signed [16:0] divide2_range_delta;
    logic signed [8:0]  divide2_amp_delta;
    logic [8:0]         divide2_divisor;
    logic [8:0]         divide2_remainder;
    logic [5:0]         divide2_quotient;

    always_ff @(posedge divide2_clk) begin
      divide2_pass  <= divide1_pass;
      divide2_blend <= divide1_blend;
    end

    always_ff @(posedge divide2_blend_clk) begin
      divide2_range_base  <= divide1_range_base;
      divide2_amp_base    <= divide1_amp_base;
      divide2_range_delta <= divide1_range_delta;
      divide2_amp_delta   <= divide1_amp_delta;
      divide2_divisor     <= divide1_divisor;
      divide2_remainder   <= divide2_step_b[8:0];
      divide2_quotient    <= {divide1_quotient, divide2_step_a[9], divide2_step_b[9]};
    end

    // Division stage 3
    logic [9:0]         divide3_step_a;
    logic [9:0]         divide3_step_b;

    assign divide3_step_a = divide_step(divide2_remainder, divide2_divisor);
    assign divide3_step_b = divide_step(divide3_step_a[8:0], divide2_divisor);

    logic [31:0]        divide3_pass;
    logic               divide3_blend;
    logic [15:0]        divide3_range_base;
    logic [7:0]         divide3_amp_base;
    logic signed [16:0] divide3_range_delta;
    logic signed [8:0]  divide3_amp_delta;
    logic [8:0]         divide3_divisor;
    logic [8:0]         divide3_remainder;
    logic [7:0]         divide3_quotient;

    always_ff @(posedge divide3_clk) begin
      divide3_pass  <= divide2_pass;
      divide3_blend <= divide2_blend;
    end

    always_ff @(posedge divide3_blend_clk) begin
      divide3_range_base  <= divide2_range_base;
      divide3_amp_base    <= divide2_amp_base;
      divide3_range_delta <= divide2_range_delta;
      divide3_amp_delta   <= divide2_amp_delta;
      divide3_divisor     <= divide2_divisor;
      divide3_remainder   <= divide3_step_b[8:0];
      divide3_quotient    <= {divide2_quotient, divide3_step_a[9], divide3_step_b[9]};
    end

    // Division stage 4, the last quotient bit
    // The last remainder is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]         divide4_step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign divide4_step = divide_step(divide3_remainder, divide3_divisor);

    logic [31:0]        divide4_pass;
    logic               divide4_blend;
    logic [15:0]        divide4_range_base;
    logic [7:0]         divide4_amp_base;
    logic signed [16:0] divide4_range_delta;
    logic signed [8:0]  divide4_amp_delta;
    logic [8:0]         divide4_quotient;

    always_ff @(posedge divide4_clk) begin
      divide4_pass  <= divide3_pass;
      divide4_blend <= divide3_blend;
    end

    always_ff @(posedge divide4_blend_clk) begin
      divide4_range_base  <= divide3_range_base;
      divide4_amp_base    <= divide3_amp_base;
      divide4_range_delta <= divide3_range_delta;
      divide4_amp_delta   <= divide3_amp_delta;
      divide4_quotient    <= {divide3_quotient, divide4_step[9]};
    end

    // Weighted sums, shifted right by 8 when taken
    logic signed [9:0]  weight;
    logic [15:0]        blend_range;
    logic [7:0]         blend_amp;

    // Bits below the binary point and the sign bits are not needed because
    // a blend always lies between the held and the new value.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] range_sum;
    logic signed [18:0] amp_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign weight      = signed'({1'b0, divide4_quotient});
    assign range_sum   = signed'({3'b000, divide4_range_base, 8'd0}) + divide4_range_delta * weight;
    assign amp_sum     = signed'({3'b000, divide4_amp_base, 8'd0}) + divide4_amp_delta * weight;
    assign blend_range = range_sum[23:8];
    assign blend_amp   = amp_sum[15:8];

    always_ff @(posedge output_clk) begin
      if (divide4_blend) begin
        out_data[32*side +: 32] <= {divide4_pass[31:24], blend_amp, blend_range};
      end else begin
        out_data[32*side +: 32] <= divide4_pass;
      end
    end
  end

endmodule
