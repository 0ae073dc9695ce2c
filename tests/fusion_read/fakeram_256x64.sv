// ============================================================
// fakeram_256x64.sv    SRAM model for the fusion proof
// ============================================================

// Reads return the word before the write, as in the simulation model.
// An idle cycle keeps the output instead of driving it unknown, because
// the fusion unit takes read data only after an enabled access, and the
// proof must not rest on unknown values.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
