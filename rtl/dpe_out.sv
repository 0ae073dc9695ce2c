// ============================================================
// dpe_out.sv    Raster merge, output FIFO and stream slice
// ============================================================

module dpe_out (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        lane0_valid,
  input  logic [63:0] lane0_data,
  input  logic        lane0_first,
  // Lane 0 never ends a row and lane 1 never starts a frame.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lane0_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lane1_valid,
  input  logic [63:0] lane1_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lane1_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lane1_last,
  input  logic        frame_start,
  input  logic        cut,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        empty,
  output logic        lost_frame
);

  // ------------------------------------------------------------
  // Lane 1 staging
  // ------------------------------------------------------------

  // Both lanes deliver pair k in the same cycle and at most every other
  // cycle, so lane 1 waits one cycle here and then takes the free write.
  logic        staged_valid;
  logic [63:0] staged_data;
  logic        staged_last;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= lane1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane1_valid) begin
      staged_data <= lane1_data;
      staged_last <= lane1_last;
    end
  end

  // ------------------------------------------------------------
  // FIFO write and drop state
  // ------------------------------------------------------------

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        fifo_full;
  logic        fifo_empty;
  logic        write_request;
  logic        fifo_write;
  logic        overflow;
  logic        dropping;
  logic        drop;
  logic [65:0] write_entry;
  logic [65:0] fifo_entry [0:15];

  assign fifo_full     = (write_pointer[4] != read_pointer[4]) && (write_pointer[3:0] == read_pointer[3:0]);
  assign fifo_empty    = write_pointer == read_pointer;
  assign write_request = lane0_valid | staged_valid;
  assign drop          = dropping | cut;
  assign overflow      = write_request & ~drop & fifo_full;
  assign fifo_write    = write_request & ~drop & ~fifo_full;

  always_comb begin
    if (lane0_valid) begin
      write_entry = {lane0_first, 1'b0, lane0_data};
    end else begin
      write_entry = {1'b0, staged_last, staged_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= '0;
      dropping      <= 1'b0;
      lost_frame    <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      dropping   <= (dropping & ~frame_start) | cut | overflow;
      lost_frame <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_entry[write_pointer[3:0]] <= write_entry;
    end
  end

  // ------------------------------------------------------------
  // Register slice
  // ------------------------------------------------------------

  // m_axis_tready arrives late in the cycle, so it only selects between
  // values that are ready from registers.
  logic slice_load;
  logic fifo_read;

  assign slice_load = ~m_axis_tvalid | m_axis_tready;
  assign fifo_read  = slice_load & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_pointer  <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (fifo_read) begin
        read_pointer <= read_pointer + 5'd1;
        m_axis_tuser <= fifo_entry[read_pointer[3:0]][65];
        m_axis_tlast <= fifo_entry[read_pointer[3:0]][64];
      end
      if (slice_load) begin
        m_axis_tvalid <= ~fifo_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      m_axis_tdata <= fifo_entry[read_pointer[3:0]][63:0];
    end
  end

  assign empty = fifo_empty & ~m_axis_tvalid & ~staged_valid;

endmodule
