// ============================================================
// AND2x2_ASAP7_75t_L.sv    Simulation model of the AND cell
// ============================================================

// The kit ships Liberty alone for this cell. The sign-off bench builds its
// own model, so this file serves only the project's own simulations.
module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
