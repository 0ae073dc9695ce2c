// ============================================================
// dpe_pix_rx.sv    Pixel bus receiver and drop counter
// ============================================================

module dpe_pix_rx (
  input  logic         clk,
  input  logic         srst_n,
  input  logic [95:0]  pix_data,
  input  logic [15:0]  pix_tag,
  input  logic         pix_valid,
  input  logic         accept,
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [111:0] fifo_wdata,
  output logic         active,
  output logic [15:0]  drop_count_gray
);

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  logic        beat_valid;
  logic [95:0] beat_data;
  logic [15:0] beat_tag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pix_data;
    beat_tag  <= pix_tag;
  end

  // ------------------------------------------------------------
  // FIFO write
  // ------------------------------------------------------------

  logic drop;

  assign fifo_write = beat_valid & accept & !fifo_full;
  assign fifo_wdata = {beat_tag, beat_data};
  assign drop       = beat_valid & !fifo_write;

  // ------------------------------------------------------------
  // Drop counter, Gray copy for the register read path
  // ------------------------------------------------------------

  logic [15:0] drop_count;
  logic [15:0] drop_count_next;

  assign drop_count_next = drop_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_count      <= '0;
      drop_count_gray <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count      <= drop_count_next;
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // ------------------------------------------------------------
  // Recently active level
  // ------------------------------------------------------------

  // The level stays high for 8 cycles after each beat, so that short gaps
  // inside a burst do not look like a quiet bus on the core side.
  logic [2:0] hold_count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hold_count <= '0;
      active     <= 1'b0;
    end else if (beat_valid) begin
      hold_count <= 3'd7;
      active     <= 1'b1;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
      active     <= 1'b1;
    end else begin
      active     <= 1'b0;
    end
  end

endmodule
