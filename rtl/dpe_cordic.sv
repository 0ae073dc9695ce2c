// ============================================================
// dpe_cordic.sv    Vectoring CORDIC pipeline
// ============================================================

module dpe_cordic #(
  parameter int ITERATIONS = 16,
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  test_en,
  input  logic                  in_valid,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  input  logic [META_WIDTH-1:0] in_meta,
  output logic                  out_valid,
  output logic [15:0]           out_phase,
  output logic [18:0]           out_magnitude,
  output logic [META_WIDTH-1:0] out_meta
);

  // ------------------------------------------------------------
  // atan(2^-i) in 1/1048576 turn, rounded half up
  // ------------------------------------------------------------

  // The angle carries four bits below the 16-bit output, so that the
  // small entries of the later iterations still turn the angle.
  localparam logic [19:0] ATAN [0:17] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
    20'd2607, 20'd1304, 20'd652, 20'd326, 20'd163, 20'd81,
    20'd41, 20'd20, 20'd10, 20'd5, 20'd3, 20'd1
  };

  // ------------------------------------------------------------
  // Stage valid bits
  // ------------------------------------------------------------

  logic [ITERATIONS:0] valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ITERATIONS-1:0], in_valid};
    end
  end

  // ------------------------------------------------------------
  // Quadrant stage
  // ------------------------------------------------------------

  logic signed [22:0]    x_chain    [0:ITERATIONS];
  logic signed [22:0]    y_chain    [0:ITERATIONS-1];
  logic        [19:0]    z_chain    [0:ITERATIONS];
  logic [META_WIDTH-1:0] meta_chain [0:ITERATIONS];

  logic                  quadrant_clk;
  logic signed [16:0]    quadrant_x;
  logic signed [16:0]    quadrant_y;
  logic                  half_turn;
  logic [META_WIDTH-1:0] quadrant_meta;
  logic signed [16:0]    wide_i;
  logic signed [16:0]    wide_q;

  assign wide_i = 17'(signed'(in_i));
  assign wide_q = 17'(signed'(in_q));

  dpe_clock_gate u_clock_gate_quadrant (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    if (wide_i < 0) begin
      quadrant_x <= -wide_i;
      quadrant_y <= -wide_q;
    end else begin
      quadrant_x <= wide_i;
      quadrant_y <= wide_q;
    end
    half_turn     <= in_i[15];
    quadrant_meta <= in_meta;
  end

  // x and y carry four fraction bits, so that the shifted terms of the
  // later iterations are not lost to truncation.
  assign x_chain[0]    = {19'(quadrant_x), 4'd0};
  assign y_chain[0]    = {19'(quadrant_y), 4'd0};

  // The angle starts half an output step up, so that its top 16 bits at
  // the end are rounded to the nearest 1/65536 turn without an adder.
  assign z_chain[0]    = {half_turn, 19'd8};

  assign meta_chain[0] = quadrant_meta;

  // ------------------------------------------------------------
  // Iteration stages
  // ------------------------------------------------------------

  for (genvar stage = 0; stage < ITERATIONS; stage++) begin : iteration
    logic                  stage_clk;
    logic                  rotate_down;
    logic signed [22:0]    y_shifted;
    logic signed [22:0]    x_q;
    logic        [19:0]    z_q;
    logic [META_WIDTH-1:0] meta_q;

    assign rotate_down = !y_chain[stage][22];
    assign y_shifted   = y_chain[stage] >>> stage;

    dpe_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (valid[stage]),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rotate_down) begin
        x_q <= x_chain[stage] + y_shifted;
        z_q <= z_chain[stage] + ATAN[stage];
      end else begin
        x_q <= x_chain[stage] - y_shifted;
        z_q <= z_chain[stage] - ATAN[stage];
      end
      meta_q <= meta_chain[stage];
    end

    assign x_chain[stage+1]    = x_q;
    assign z_chain[stage+1]    = z_q;
    assign meta_chain[stage+1] = meta_q;

    // The last stage keeps no y because nothing reads it.
    if (stage < ITERATIONS - 1) begin : residual
      logic signed [22:0] x_shifted;
      logic signed [22:0] y_q;

      assign x_shifted = x_chain[stage] >>> stage;

      always_ff @(posedge stage_clk) begin
        if (rotate_down) begin
          y_q <= y_chain[stage] - x_shifted;
        end else begin
          y_q <= y_chain[stage] + x_shifted;
        end
      end

      assign y_chain[stage+1] = y_q;
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  assign out_valid     = valid[ITERATIONS];
  assign out_phase     = z_chain[ITERATIONS][19:4];
  assign out_magnitude = x_chain[ITERATIONS][22:4];
  assign out_meta      = meta_chain[ITERATIONS];

endmodule
