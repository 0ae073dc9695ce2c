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
  // atan(2^-i) in 1/65536 turn, rounded half up
  // ------------------------------------------------------------

  localparam logic [15:0] ATAN [0:17] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5,
    16'd3,    16'd1,    16'd1,    16'd0,    16'd0,   16'd0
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

  logic signed [18:0]    x_chain    [0:ITERATIONS];
  logic signed [18:0]    y_chain    [0:ITERATIONS-1];
  logic        [15:0]    z_chain    [0:ITERATIONS];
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

  assign x_chain[0]    = 19'(quadrant_x);
  assign y_chain[0]    = 19'(quadrant_y);
  assign z_chain[0]    = {half_turn, 15'd0};
  assign meta_chain[0] = quadrant_meta;

  // ------------------------------------------------------------
  // Iteration stages
  // ------------------------------------------------------------

  for (genvar stage = 0; stage < ITERATIONS; stage++) begin : iteration
    logic                  stage_clk;
    logic                  rotate_down;
    logic signed [18:0]    y_shifted;
    logic signed [18:0]    x_q;
    logic        [15:0]    z_q;
    logic [META_WIDTH-1:0] meta_q;

    assign rotate_down = !y_chain[stage][18];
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
      logic signed [18:0] x_shifted;
      logic signed [18:0] y_q;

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
  assign out_phase     = z_chain[ITERATIONS];
  assign out_magnitude = x_chain[ITERATIONS];
  assign out_meta      = meta_chain[ITERATIONS];

endmodule
