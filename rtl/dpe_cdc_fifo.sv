// ============================================================
// dpe_cdc_fifo.sv    Gray-pointer FIFO between two clocks
// ============================================================

module dpe_cdc_fifo #(
  parameter int WIDTH = 112,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wsrst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,
  input  logic             rclk,
  input  logic             rsrst_n,
  input  logic             read,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  // ------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------

  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_wsync;
  logic                write_enable;
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_rsync;
  logic                read_enable;

  // ------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------

  logic [WIDTH-1:0] entry [DEPTH];

  // ------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------

  assign write_enable   = write & !full;
  assign write_bin_next = write_bin + PTR_BITS'(1);

  always_ff @(posedge wclk) begin
    if (!wsrst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (write_enable) begin
      entry[write_bin[ADDR_BITS-1:0]] <= wdata;
    end
  end

  dpe_sync #(
    .WIDTH (PTR_BITS)
  ) u_sync_read_pointer (
    .clk    (wclk),
    .srst_n (wsrst_n),
    .d      (read_gray),
    .q      (read_gray_wsync)
  );

  // Full when the pointers differ only in their two top bits (Gray code)
  assign full = write_gray == {~read_gray_wsync[PTR_BITS-1:PTR_BITS-2], read_gray_wsync[PTR_BITS-3:0]};

  // ------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------

  assign read_enable   = read & !empty;
  assign read_bin_next = read_bin + PTR_BITS'(1);

  always_ff @(posedge rclk) begin
    if (!rsrst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  dpe_sync #(
    .WIDTH (PTR_BITS)
  ) u_sync_write_pointer (
    .clk    (rclk),
    .srst_n (rsrst_n),
    .d      (write_gray),
    .q      (write_gray_rsync)
  );

  assign empty = read_gray == write_gray_rsync;

  // The entry is read across the clock boundary. It was written at least
  // two read clocks before its pointer arrived, so it is stable here.
  assign rdata = entry[read_bin[ADDR_BITS-1:0]];

endmodule
