// ============================================================
// fakeram_256x64.sv    Simulation model of the 256x64 SRAM
// ============================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];
  logic        enabled;
  logic        writing;
  logic        address_known;

  assign enabled       = (ce_in === 1'b1);
  assign writing       = enabled && (we_in === 1'b1);
  assign address_known = ((^addr_in) !== 1'bx);

  // ------------------------------------------------------------
  // Access
  // ------------------------------------------------------------

  // A write with an unknown enable, write enable or address spoils every
  // word it may have reached, so that the testbench sees the fault.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (we_in === 1'b0) begin
      rd_out <= enabled ? memory[addr_in] : 'x;
    end else if (writing && address_known) begin
      memory[addr_in] <= wd_in;
      rd_out          <= memory[addr_in];
    end else if (address_known) begin
      memory[addr_in] <= 'x;
      rd_out          <= 'x;
    end else begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
