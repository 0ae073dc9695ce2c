// ============================================================
// dpe_unpack.sv    Beat unpacker and lane splitter
// ============================================================

module dpe_unpack (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         phase,
  input  logic         fifo_empty,
  input  logic [111:0] fifo_rdata,
  output logic         fifo_read,
  input  logic         accept,
  input  logic [3:0]   reads_last,
  input  logic         zone_first,
  input  logic         zone_last,
  output logic         beat_valid,
  output logic [15:0]  beat_tag,
  output logic [7:0]   beat_pair,
  output logic         beat_long,
  input  logic         beat_ok,
  output logic         lane_valid,
  output logic [7:0]   lane_pair,
  output logic         lane_guard,
  output logic [2:0]   lane_row,
  output logic [2:0]   lane_step,
  output logic         lane_final,
  output logic         lane_zone_first,
  output logic         lane_zone_last,
  output logic [47:0]  lane0_taps,
  output logic [47:0]  lane1_taps
);

  localparam logic [7:0] LAST_PAIR = 8'd159;
  localparam logic [2:0] LAST_STEP = 3'd7;

  // ------------------------------------------------------------
  // Pop in even cycles
  // ------------------------------------------------------------

  logic [15:0] fifo_tag;
  logic        start_of_row;

  assign fifo_tag     = fifo_rdata[111:96];
  assign start_of_row = fifo_tag[15];
  assign fifo_read    = !phase && accept && !fifo_empty;

  // ------------------------------------------------------------
  // Stage 1: beat and pair count
  // ------------------------------------------------------------

  logic [95:0] beat_data;

  // Keep beat_long set until the next start of row, so that the pair
  // count may wrap on a runaway row without reopening it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_valid <= 1'b0;
      beat_tag   <= '0;
      beat_pair  <= '0;
      beat_long  <= 1'b0;
    end else begin
      beat_valid <= fifo_read;
      if (fifo_read) begin
        beat_tag <= fifo_tag;
        if (start_of_row) begin
          beat_pair <= '0;
          beat_long <= 1'b0;
        end else begin
          beat_pair <= beat_pair + 8'd1;
          beat_long <= beat_long || (beat_pair == LAST_PAIR);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      beat_data <= fifo_rdata[95:0];
    end
  end

  // ------------------------------------------------------------
  // Stage 2: lane fields
  // ------------------------------------------------------------

  logic       tag_guard;
  logic [2:0] tag_row;
  logic [2:0] tag_step;
  logic [3:0] tag_read;
  logic       final_read;

  assign tag_guard  = beat_tag[14];
  assign tag_row    = beat_tag[13:11];
  assign tag_step   = beat_tag[10:8];
  assign tag_read   = beat_tag[7:4];
  assign final_read = !tag_guard && (tag_read == reads_last) && (tag_step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_valid      <= 1'b0;
      lane_pair       <= '0;
      lane_guard      <= 1'b0;
      lane_row        <= '0;
      lane_step       <= '0;
      lane_final      <= 1'b0;
      lane_zone_first <= 1'b0;
      lane_zone_last  <= 1'b0;
    end else begin
      lane_valid <= beat_valid && !beat_long && beat_ok;
      if (beat_valid) begin
        lane_pair       <= beat_pair;
        lane_guard      <= tag_guard;
        lane_row        <= tag_row;
        lane_step       <= tag_step;
        lane_final      <= final_read;
        lane_zone_first <= zone_first;
        lane_zone_last  <= zone_last;
      end
    end
  end

  // Lane L takes pixels 2L and 2L+1, so each lane's taps are one
  // contiguous half of the beat.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      lane0_taps <= beat_data[47:0];
      lane1_taps <= beat_data[95:48];
    end
  end

endmodule
