// ============================================================
// dpe_unwrap.sv    Two-frequency phase unwrapping to range
// ============================================================

module dpe_unwrap #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  test_en,
  input  logic                  in_valid,
  input  logic [15:0]           in_phase1,
  input  logic [15:0]           in_phase2,
  input  logic [META_WIDTH-1:0] in_meta,
  input  logic [3:0]            m1,
  input  logic [3:0]            m2,
  input  logic [127:0]          unwrap_table,
  input  logic [15:0]           range_scale,
  output logic                  out_valid,
  output logic [15:0]           out_range,
  output logic [META_WIDTH-1:0] out_meta
);

  // ------------------------------------------------------------
  // Stage valid bits
  // ------------------------------------------------------------

  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  // ------------------------------------------------------------
  // Frequency products and scaled phase 1
  // ------------------------------------------------------------

  logic                  stage1_clk;
  logic [19:0]           phase1_scaled;
  logic [19:0]           phase2_scaled;
  logic [15:0]           fraction_low;
  logic [23:0]           fraction_high;
  logic [META_WIDTH-1:0] stage1_meta;

  dpe_clock_gate u_clock_gate_stage1 (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (stage1_clk)
  );

  // The half turn that rounds the phase error is added to the first
  // product. The low byte of the first fraction product lies below every
  // bit of the second and cannot carry, so it is not kept.
  always_ff @(posedge stage1_clk) begin
    phase1_scaled <= m2 * in_phase1 + 20'h08000;
    phase2_scaled <= m1 * in_phase2;
    fraction_low  <= 16'(({8'd0, in_phase1} * {16'd0, range_scale[7:0]}) >> 8);
    fraction_high <= in_phase1 * range_scale[15:8];
    stage1_meta   <= in_meta;
  end

  // ------------------------------------------------------------
  // Phase error and fraction sum
  // ------------------------------------------------------------

  logic                  stage2_clk;
  logic [4:0]            wrap_index;
  logic [15:0]           stage2_fraction;
  logic [META_WIDTH-1:0] stage2_meta;

  // Only the upper bits of both sums are kept because the lower ones
  // only feed carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]           phase_error;
  logic [23:0]           fraction_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_error  = {1'b0, phase1_scaled} - {1'b0, phase2_scaled};
  assign fraction_sum = {8'd0, fraction_low} + fraction_high;

  dpe_clock_gate u_clock_gate_stage2 (
    .clk     (clk),
    .enable  (valid[0]),
    .test_en (test_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    wrap_index      <= phase_error[20:16];
    stage2_fraction <= fraction_sum[23:8];
    stage2_meta     <= stage1_meta;
  end

  // ------------------------------------------------------------
  // Table lookup and scaled whole turns
  // ------------------------------------------------------------

  logic                  stage3_clk;
  logic [3:0]            wrap_count;
  logic [19:0]           turn_product;
  logic [15:0]           stage3_fraction;
  logic [META_WIDTH-1:0] stage3_meta;

  assign wrap_count = unwrap_table[4*wrap_index +: 4];

  dpe_clock_gate u_clock_gate_stage3 (
    .clk     (clk),
    .enable  (valid[1]),
    .test_en (test_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    turn_product    <= wrap_count * range_scale;
    stage3_fraction <= stage2_fraction;
    stage3_meta     <= stage2_meta;
  end

  // ------------------------------------------------------------
  // Range
  // ------------------------------------------------------------

  logic                  stage4_clk;

  // Bits 3:0 fall below one range unit. The low 16 bits of the fraction
  // product are left out because they never carry into the range.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]           range_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign range_sum = turn_product + 20'(stage3_fraction);

  dpe_clock_gate u_clock_gate_stage4 (
    .clk     (clk),
    .enable  (valid[2]),
    .test_en (test_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    out_range <= range_sum[19:4];
    out_meta  <= stage3_meta;
  end

  assign out_valid = valid[3];

endmodule
