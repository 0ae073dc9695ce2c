// ============================================================
// dpe_accum_lane.sv    Accumulator lane, read-add-write over two banks
// ============================================================

module dpe_accum_lane (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        test_en,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [7:0]  in_pair,
  input  logic [2:0]  in_row,
  input  logic [2:0]  in_step,
  input  logic        in_final,
  input  logic        in_zone_first,
  input  logic        in_zone_last,
  input  logic [14:0] in_diff_even,
  input  logic [14:0] in_diff_odd,
  input  logic        in_invalid_even,
  input  logic        in_invalid_odd,
  input  logic [13:0] in_bg_even,
  input  logic [13:0] in_bg_odd,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  output logic        fin_valid,
  output logic [63:0] fin_sums,
  output logic        fin_sat1,
  output logic        fin_sat2,
  output logic [13:0] fin_bg,
  output logic [2:0]  fin_row,
  output logic [7:0]  fin_pair,
  output logic        fin_odd,
  output logic        fin_zone_first,
  output logic        fin_zone_last
);

  localparam logic [15:0] FIELD_MAX     = 16'h7fff;
  localparam logic [15:0] FIELD_MIN     = 16'h8001;
  localparam logic [15:0] FIELD_INVALID = 16'h8000;

  // ------------------------------------------------------------
  // Pixel index
  // ------------------------------------------------------------

  logic [10:0] in_index;
  logic [2:0]  in_sram;
  logic [7:0]  in_addr;

  assign in_index = 11'(in_row) * 11'd160 + 11'(in_pair);
  assign in_sram  = in_index[10:8];
  assign in_addr  = in_index[7:0];

  // ------------------------------------------------------------
  // Stage valid bits
  // ------------------------------------------------------------

  // even_return marks the cycle after the even pixel is read, in which the
  // odd pixel is read. odd_return follows one cycle later.
  logic even_return;
  logic odd_return;
  logic read_valid;
  logic read_final;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      even_return <= 1'b0;
      odd_return  <= 1'b0;
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
      fin_valid   <= 1'b0;
    end else begin
      even_return <= in_valid;
      odd_return  <= even_return;
      read_valid  <= even_return || odd_return;
      write_valid <= read_valid;
      fin_valid   <= read_valid && read_final;
    end
  end

  // ------------------------------------------------------------
  // Pair hold register
  // ------------------------------------------------------------

  // Pairs arrive at most every other cycle, so this register holds a pair
  // until both of its pixels have taken their read data.
  logic        held_clk;
  logic [2:0]  held_sram;
  logic [7:0]  held_addr;
  logic [2:0]  held_row;
  logic [7:0]  held_pair;
  logic [2:0]  held_step;
  logic        held_final;
  logic        held_zone_first;
  logic        held_zone_last;
  logic [14:0] held_diff_even;
  logic [14:0] held_diff_odd;
  logic        held_invalid_even;
  logic        held_invalid_odd;
  logic [13:0] held_bg_even;
  logic [13:0] held_bg_odd;

  dpe_clock_gate u_clock_gate_held (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sram         <= in_sram;
    held_addr         <= in_addr;
    held_row          <= in_row;
    held_pair         <= in_pair;
    held_step         <= in_step;
    held_final        <= in_final;
    held_zone_first   <= in_zone_first;
    held_zone_last    <= in_zone_last;
    held_diff_even    <= in_diff_even;
    held_diff_odd     <= in_diff_odd;
    held_invalid_even <= in_invalid_even;
    held_invalid_odd  <= in_invalid_odd;
    held_bg_even      <= in_bg_even;
    held_bg_odd       <= in_bg_odd;
  end

  // ------------------------------------------------------------
  // Bank control
  // ------------------------------------------------------------

  logic [63:0] even_rdata [5];
  logic [63:0] odd_rdata  [5];
  logic [4:0]  even_ce;
  logic [4:0]  even_we;
  logic [4:0]  odd_ce;
  logic [4:0]  odd_we;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] write_data;
  logic        even_write;
  logic        odd_write;
  logic        write_odd;
  logic        write_final;
  logic [2:0]  write_sram;
  logic [7:0]  write_addr;
  logic [63:0] write_word;

  assign even_write = write_valid && !write_odd;
  assign odd_write  = write_valid && write_odd;

  // The even bank is read in even cycles and written in odd ones, the odd
  // bank the other way round, so the phase selects each bank's address.
  always_comb begin
    if (sweep) begin
      even_addr = sweep_addr;
      odd_addr  = sweep_addr;
    end else if (phase) begin
      even_addr = write_addr;
      odd_addr  = held_addr;
    end else begin
      even_addr = in_addr;
      odd_addr  = write_addr;
    end
  end

  always_comb begin
    for (int sram = 0; sram < 5; sram++) begin
      even_we[sram] = sweep || (even_write && (write_sram == 3'(sram)));
      odd_we[sram]  = sweep || (odd_write && (write_sram == 3'(sram)));
      even_ce[sram] = even_we[sram] || (in_valid && (in_sram == 3'(sram)));
      odd_ce[sram]  = odd_we[sram] || (even_return && (held_sram == 3'(sram)));
    end
  end

  // Zero on final read and sweep
  assign write_data = (sweep || write_final) ? 64'd0 : write_word;

  // ------------------------------------------------------------
  // Even bank
  // ------------------------------------------------------------

  dpe_sram_256x64 u_even0 (
    .clk   (clk),
    .ce    (even_ce[0]),
    .we    (even_we[0]),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata[0])
  );

  dpe_sram_256x64 u_even1 (
    .clk   (clk),
    .ce    (even_ce[1]),
    .we    (even_we[1]),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata[1])
  );

  dpe_sram_256x64 u_even2 (
    .clk   (clk),
    .ce    (even_ce[2]),
    .we    (even_we[2]),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata[2])
  );

  dpe_sram_256x64 u_even3 (
    .clk   (clk),
    .ce    (even_ce[3]),
    .we    (even_we[3]),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata[3])
  );

  dpe_sram_256x64 u_even4 (
    .clk   (clk),
    .ce    (even_ce[4]),
    .we    (even_we[4]),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata[4])
  );

  // ------------------------------------------------------------
  // Odd bank
  // ------------------------------------------------------------

  dpe_sram_256x64 u_odd0 (
    .clk   (clk),
    .ce    (odd_ce[0]),
    .we    (odd_we[0]),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata[0])
  );

  dpe_sram_256x64 u_odd1 (
    .clk   (clk),
    .ce    (odd_ce[1]),
    .we    (odd_we[1]),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata[1])
  );

  dpe_sram_256x64 u_odd2 (
    .clk   (clk),
    .ce    (odd_ce[2]),
    .we    (odd_we[2]),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata[2])
  );

  dpe_sram_256x64 u_odd3 (
    .clk   (clk),
    .ce    (odd_ce[3]),
    .we    (odd_we[3]),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata[3])
  );

  dpe_sram_256x64 u_odd4 (
    .clk   (clk),
    .ce    (odd_ce[4]),
    .we    (odd_we[4]),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata[4])
  );

  // ------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------

  logic [63:0]        bank_word;
  logic signed [15:0] difference;
  logic               read_clk;
  logic [63:0]        read_word;
  logic signed [15:0] read_contribution;
  logic [1:0]         read_field;
  logic               read_invalid;
  logic               read_odd;
  logic [2:0]         read_sram;
  logic [7:0]         read_addr;
  logic [13:0]        read_bg;
  logic [2:0]         read_row;
  logic [7:0]         read_pair;
  logic               read_zone_first;
  logic               read_zone_last;

  // The SRAM that returns data in this cycle, one-hot over both banks and
  // registered at the read, so that the read register sees a flat AND-OR
  // with no decode. Only the SRAM read in the previous cycle is selected,
  // so an output left undefined by an idle cycle never reaches the register.
  logic [9:0] return_select;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      return_select <= '0;
    end else begin
      for (int sram = 0; sram < 5; sram++) begin
        return_select[sram]     <= in_valid && (in_sram == 3'(sram));
        return_select[5 + sram] <= even_return && (held_sram == 3'(sram));
      end
    end
  end

  always_comb begin
    bank_word = '0;
    for (int sram = 0; sram < 5; sram++) begin
      bank_word = bank_word | ({64{return_select[sram]}} & even_rdata[sram]);
      bank_word = bank_word | ({64{return_select[5 + sram]}} & odd_rdata[sram]);
    end
  end

  assign difference = odd_return ? 16'(signed'(held_diff_odd)) : 16'(signed'(held_diff_even));

  dpe_clock_gate u_clock_gate_read (
    .clk     (clk),
    .enable  (even_return || odd_return),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // Phases 2 and 3 subtract the difference, and step bits 2 and 0 pick
  // the field (I1, Q1, I2, Q2).
  always_ff @(posedge read_clk) begin
    read_word         <= bank_word;
    read_contribution <= held_step[1] ? -difference : difference;
    read_field        <= {held_step[2], held_step[0]};
    read_invalid      <= odd_return ? held_invalid_odd : held_invalid_even;
    read_bg           <= odd_return ? held_bg_odd : held_bg_even;
    read_odd          <= odd_return;
    read_final        <= held_final;
    read_sram         <= held_sram;
    read_addr         <= held_addr;
    read_row          <= held_row;
    read_pair         <= held_pair;
    read_zone_first   <= held_zone_first;
    read_zone_last    <= held_zone_last;
  end

  // ------------------------------------------------------------
  // Saturating update
  // ------------------------------------------------------------

  logic signed [15:0] field_value;
  logic signed [16:0] field_sum;
  logic               field_invalid;
  logic               field_saturated;
  logic               sum_over;
  logic               sum_under;
  logic [15:0]        field_next;
  logic               field_next_marked;
  logic [63:0]        word_next;
  logic [15:0]        old_field [4];
  logic [3:0]         marked;
  logic [3:0]         marked_next;

  assign field_value     = read_word[16*read_field +: 16];
  assign field_sum       = 17'(field_value) + 17'(read_contribution);
  assign field_invalid   = (field_value == FIELD_INVALID);
  assign field_saturated = (field_value == FIELD_MAX) || (field_value == FIELD_MIN);
  assign sum_over        = (field_sum > 17'sd32767);
  assign sum_under       = (field_sum < -17'sd32767);

  always_comb begin
    if (field_invalid || read_invalid) begin
      field_next = FIELD_INVALID;
    end else if (field_saturated) begin
      field_next = field_value;
    end else if (sum_over) begin
      field_next = FIELD_MAX;
    end else if (sum_under) begin
      field_next = FIELD_MIN;
    end else begin
      field_next = field_sum[15:0];
    end
  end

  // Saturation flags for finalize
  assign field_next_marked = field_invalid || read_invalid || field_saturated || (field_sum >= 17'sd32767) || (field_sum <= -17'sd32767);

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      old_field[field] = read_word[16*field +: 16];
      marked[field]    = (old_field[field] == FIELD_MAX) || (old_field[field] == FIELD_MIN) || (old_field[field] == FIELD_INVALID);
    end
    marked_next = marked;
    marked_next[read_field] = field_next_marked;
    word_next = read_word;
    case (read_field)
      2'd0:    word_next[15:0]  = field_next;
      2'd1:    word_next[31:16] = field_next;
      2'd2:    word_next[47:32] = field_next;
      default: word_next[63:48] = field_next;
    endcase
  end

  // ------------------------------------------------------------
  // Write register and finalize outputs
  // ------------------------------------------------------------

  logic write_clk;

  dpe_clock_gate u_clock_gate_write (
    .clk     (clk),
    .enable  (read_valid),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word     <= word_next;
    write_final    <= read_final;
    write_odd      <= read_odd;
    write_sram     <= read_sram;
    write_addr     <= read_addr;
    fin_sat1       <= marked_next[0] || marked_next[1];
    fin_sat2       <= marked_next[2] || marked_next[3];
    fin_bg         <= read_bg;
    fin_row        <= read_row;
    fin_pair       <= read_pair;
    fin_zone_first <= read_zone_first;
    fin_zone_last  <= read_zone_last;
  end

  assign fin_sums = write_word;
  assign fin_odd  = write_odd;

endmodule
