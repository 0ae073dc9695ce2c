// ============================================================
// dpe_fusion_order_check.sv    Pair order at the fusion inputs
// ============================================================

module dpe_fusion_order_check (
  input logic       clk,
  input logic       srst_n,
  input logic       phase,
  input logic       in_valid,
  input logic [2:0] in_row,
  input logic [7:0] in_pair,
  input logic       in_odd,
  input logic       in_zone_first,
  input logic       in_zone_last
);

  logic even_arrival;
  logic odd_arrival;
  logic hold_pair;
  logic blend_pair;

  assign even_arrival = in_valid && !in_odd;
  assign odd_arrival  = in_valid && in_odd;
  assign hold_pair    = even_arrival && (in_row == 3'd7) && !in_zone_last;
  assign blend_pair   = even_arrival && (in_row == 3'd0) && !in_zone_first;

  // ------------------------------------------------------------
  // History since the last reset
  // ------------------------------------------------------------

  logic even_before   = 1'b0;
  logic hold_before_1 = 1'b0;
  logic hold_before_2 = 1'b0;
  logic parity_known  = 1'b0;
  logic parity        = 1'b0;
  int   pairs_checked = 0;
  int   blend_pairs   = 0;

  final
    $display("%m: %0d pairs checked, %0d of them blended", pairs_checked, blend_pairs);

  always @(posedge clk) begin
    if (!srst_n) begin
      even_before   <= 1'b0;
      hold_before_1 <= 1'b0;
      hold_before_2 <= 1'b0;
      parity_known  <= 1'b0;
    end else begin
      even_before   <= even_arrival;
      hold_before_1 <= hold_pair;
      hold_before_2 <= hold_before_1;
      if (even_arrival && !parity_known) begin
        parity_known <= 1'b1;
        parity       <= phase;
      end
    end
  end

  // ------------------------------------------------------------
  // Rules that the read-select proof assumes
  // ------------------------------------------------------------

  // A row-0 pair in the issue slot right after a held row-7 pair would
  // put the row-7 write in the cycle before the late shared-row read.
  // The read-select mutant reads in that cycle instead, so only this
  // order tells it from the design.
  always @(posedge clk) begin
    if (srst_n) begin
      if (blend_pair && (hold_before_1 || hold_before_2))
        $error("row-0 pair %0d follows a held row-7 pair in the next issue slot", in_pair);
      if (even_before && !odd_arrival)
        $error("even pixel without its odd pixel in the next cycle");
      if (odd_arrival && !even_before)
        $error("odd pixel of pair %0d without an even pixel before it", in_pair);
      if (even_arrival && parity_known && phase != parity)
        $error("even pixels arrive in cycles of both parities");
      if (even_arrival)
        pairs_checked++;
      if (blend_pair)
        blend_pairs++;
    end
  end

endmodule

bind dpe_fusion dpe_fusion_order_check u_order_check (
  .clk           (clk),
  .srst_n        (srst_n),
  .phase         (phase),
  .in_valid      (in_valid),
  .in_row        (in_row),
  .in_pair       (in_pair),
  .in_odd        (in_odd),
  .in_zone_first (in_zone_first),
  .in_zone_last  (in_zone_last)
);
