// ============================================================
// dpe_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================

module dpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst_n
);

  // ------------------------------------------------------------
  // Asynchronously cleared stages
  // ------------------------------------------------------------

  logic [2:0] clear_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stage <= '0;
    end else begin
      clear_stage <= {clear_stage[1:0], 1'b1};
    end
  end

  // ------------------------------------------------------------
  // Plain stages
  // ------------------------------------------------------------

  // Both edges of the reset leave here on a clock edge, so no logic
  // behind this block sees an edge that started at an asynchronous port.
  logic [1:0] plain_stage;

  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], clear_stage[2]};
  end

  // ------------------------------------------------------------
  // Test bypass
  // ------------------------------------------------------------

  // The port's path passes a kit cell that synthesis keeps. A plain mux
  // would gain a consensus term, and through it the raw reset would reach
  // the logic while test_mode is low.
  logic port_reset;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst_n),
    .Y (port_reset)
  );

  assign srst_n = port_reset | (!test_mode & plain_stage[1]);

endmodule
