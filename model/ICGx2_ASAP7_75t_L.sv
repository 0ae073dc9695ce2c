// ============================================================
// ICGx2_ASAP7_75t_L.sv    Simulation model of the clock-gate cell
// ============================================================

// The kit ships Liberty alone for this cell. The sign-off bench builds its
// own model, so this file serves only the project's own simulations.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
