// ============================================================
// dpe_confidence.sv    Amplitude and confidence per pixel
// ============================================================

module dpe_confidence #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  test_en,
  input  logic                  in_valid,
  input  logic [18:0]           in_magnitude1,
  input  logic [18:0]           in_magnitude2,
  input  logic [13:0]           in_bg,
  input  logic                  in_sat,
  input  logic [META_WIDTH-1:0] in_meta,
  input  logic [3:0]            amp_shift,
  input  logic [3:0]            conf_shift,
  input  logic [7:0]            bg_weight,
  output logic                  out_valid,
  output logic [7:0]            out_amp,
  output logic [7:0]            out_conf,
  output logic                  out_sat_event,
  output logic [META_WIDTH-1:0] out_meta
);

  // ------------------------------------------------------------
  // Stage valid bits and saturation event
  // ------------------------------------------------------------

  logic                  stage1_valid;
  logic                  stage1_sat;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage1_valid  <= 1'b0;
      out_valid     <= 1'b0;
      out_sat_event <= 1'b0;
    end else begin
      stage1_valid  <= in_valid;
      out_valid     <= stage1_valid;
      out_sat_event <= stage1_valid & stage1_sat;
    end
  end

  // ------------------------------------------------------------
  // Magnitude sum and weighted background
  // ------------------------------------------------------------

  logic                  stage1_clk;
  logic [18:0]           magnitude_average;
  logic [15:0]           background_term;
  logic [META_WIDTH-1:0] stage1_meta;

  // Bit 0 of the sum and bits 5:0 of the product are dropped by the
  // halving and the division by 64.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]           magnitude_sum;
  logic [21:0]           background_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign magnitude_sum      = {1'b0, in_magnitude1} + {1'b0, in_magnitude2};
  assign background_product = in_bg * bg_weight;

  dpe_clock_gate u_clock_gate_stage1 (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    magnitude_average <= magnitude_sum[19:1];
    background_term   <= background_product[21:6];
    stage1_sat        <= in_sat;
    stage1_meta       <= in_meta;
  end

  // ------------------------------------------------------------
  // Shift, subtract and clamp
  // ------------------------------------------------------------

  logic                  stage2_clk;
  logic [18:0]           amp_shifted;
  logic [18:0]           conf_shifted;
  logic signed [19:0]    conf_difference;
  logic [7:0]            amp_clamped;
  logic [7:0]            conf_clamped;

  assign amp_shifted     = magnitude_average >> amp_shift;
  assign conf_shifted    = magnitude_average >> conf_shift;
  assign conf_difference = signed'({1'b0, conf_shifted}) - signed'({4'd0, background_term});

  always_comb begin
    if (amp_shifted[18:8] != '0) begin
      amp_clamped = 8'hff;
    end else begin
      amp_clamped = amp_shifted[7:0];
    end
  end

  always_comb begin
    if (stage1_sat || conf_difference[19]) begin
      conf_clamped = 8'd0;
    end else if (conf_difference[18:8] != '0) begin
      conf_clamped = 8'hff;
    end else begin
      conf_clamped = conf_difference[7:0];
    end
  end

  dpe_clock_gate u_clock_gate_stage2 (
    .clk     (clk),
    .enable  (stage1_valid),
    .test_en (test_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_amp  <= amp_clamped;
    out_conf <= conf_clamped;
    out_meta <= stage1_meta;
  end

endmodule
