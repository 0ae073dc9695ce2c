// ============================================================
// dpe_fusion_env.sv    Fusion unit fed with lane-ordered pairs
// ============================================================

// The even pixel of a pair arrives in a cycle of one parity, which the
// pipeline length sets, and its odd pixel follows in the next cycle with
// the same place. The parity is taken at every reset, so that odd and even
// CORDIC_ITERATIONS are both covered.
module dpe_fusion_env #(
  // A pair of local row 0 never follows a held row-7 pair in the next
  // issue slot, because zones finalize one at a time. 0 drops that rule.
  parameter bit ZONE_ORDER = 1'b1
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arrival_odd,
  input  logic        issue,
  input  logic [2:0]  row,
  input  logic [7:0]  pair,
  input  logic        zone_first,
  input  logic        zone_last,
  input  logic [31:0] pixel,
  input  logic [15:0] blend_window,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last
);

  // ------------------------------------------------------------
  // Cycle parity
  // ------------------------------------------------------------

  logic phase;
  logic arrival_parity;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase          <= 1'b0;
      arrival_parity <= arrival_odd;
    end else begin
      phase <= !phase;
    end
  end

  // ------------------------------------------------------------
  // Pair issue
  // ------------------------------------------------------------

  logic hold_pair;
  logic blend_pair;
  logic hold_issued;
  logic hold_slot_before;
  logic even_now;
  logic odd_now;

  assign hold_pair  = (row == 3'd7) && !zone_last;
  assign blend_pair = (row == 3'd0) && !zone_first;
  assign even_now   = issue && (phase == arrival_parity) &&
                      !(ZONE_ORDER && hold_slot_before && blend_pair);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      odd_now          <= 1'b0;
      hold_issued      <= 1'b0;
      hold_slot_before <= 1'b0;
    end else begin
      odd_now          <= even_now;
      hold_issued      <= even_now && hold_pair;
      hold_slot_before <= hold_issued;
    end
  end

  // Place of the odd pixel
  logic [2:0] odd_row;
  logic [7:0] odd_pair;
  logic       odd_zone_first;
  logic       odd_zone_last;

  always_ff @(posedge clk) begin
    if (even_now) begin
      odd_row        <= row;
      odd_pair       <= pair;
      odd_zone_first <= zone_first;
      odd_zone_last  <= zone_last;
    end
  end

  // ------------------------------------------------------------
  // Fusion unit
  // ------------------------------------------------------------

  dpe_fusion u_fusion (
    .clk           (clk),
    .srst_n        (srst_n),
    .test_en       (1'b0),
    .phase         (phase),
    .in_valid      (even_now || odd_now),
    .in_pixel      (pixel),
    .in_row        (odd_now ? odd_row : row),
    .in_pair       (odd_now ? odd_pair : pair),
    .in_odd        (odd_now),
    .in_zone_first (odd_now ? odd_zone_first : zone_first),
    .in_zone_last  (odd_now ? odd_zone_last : zone_last),
    .blend_window  (blend_window),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last)
  );

endmodule
