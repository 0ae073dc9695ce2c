// ============================================================
// dpe_zone_seq.sv    Zone sequencer, tag checks and status
// ============================================================

module dpe_zone_seq (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         fifo_srst_n,
  output logic         phase,

  input  logic         cfg_enable,
  input  logic         cfg_commit_pending,
  input  logic [6:0]   cfg_zones,
  input  logic [4:0]   cfg_reads,
  input  logic [11:0]  cfg_sat_level,
  input  logic [3:0]   cfg_m1,
  input  logic [3:0]   cfg_m2,
  input  logic [15:0]  cfg_range_scale,
  input  logic [127:0] cfg_unwrap_table,
  input  logic [15:0]  cfg_blend_window,
  input  logic [3:0]   cfg_amp_shift,
  input  logic [3:0]   cfg_conf_shift,
  input  logic [7:0]   cfg_bg_weight,
  input  logic [15:0]  cfg_timeout,
  input  logic         cfg_error_clear_toggle,
  input  logic [4:0]   cfg_error_clear_mask,
  output logic         commit_toggle,

  output logic [11:0]  sh_sat_level,
  output logic [3:0]   sh_m1,
  output logic [3:0]   sh_m2,
  output logic [15:0]  sh_range_scale,
  output logic [127:0] sh_unwrap_table,
  output logic [15:0]  sh_blend_window,
  output logic [3:0]   sh_amp_shift,
  output logic [3:0]   sh_conf_shift,
  output logic [7:0]   sh_bg_weight,

  output logic         accept,
  output logic [3:0]   reads_last,
  output logic         zone_first,
  output logic         zone_last,
  input  logic         beat_valid,
  input  logic [15:0]  beat_tag,
  input  logic [7:0]   beat_pair,
  input  logic         beat_long,
  output logic         beat_ok,

  input  logic         pix_active,
  output logic         core_accepts,

  output logic         sweep,
  output logic [7:0]   sweep_addr,
  input  logic [3:0]   clip_events,
  input  logic [1:0]   sat_events,
  input  logic [31:0]  lane0_intensity,
  input  logic [31:0]  lane1_intensity,

  input  logic         out_empty,
  output logic         frame_start,
  output logic         cut,
  input  logic         lost_frame,

  output logic         zs_valid,
  output logic [6:0]   zs_zone,
  output logic         zs_frame_start,

  output logic         status_frame_active,
  output logic         status_zone_open,
  output logic         status_sweeping,
  output logic [4:0]   error_bits,
  output logic [15:0]  clip_count,
  output logic [15:0]  sat_count,
  output logic [15:0]  lost_frames,
  output logic [15:0]  abort_count,
  output logic [31:0]  intensity,
  output logic [15:0]  frame_count
);

  localparam logic [7:0]  LAST_PAIR  = 8'd159;
  localparam logic [6:0]  MAX_ZONES  = 7'd68;
  localparam logic [4:0]  MAX_READS  = 5'd16;
  localparam logic [15:0] WAIT_LAST  = 16'd15;
  localparam logic [15:0] DRAIN_LAST = 16'd63;

  localparam int ERROR_TAG         = 0;
  localparam int ERROR_ROW_LENGTH  = 1;
  localparam int ERROR_PIX_RESET   = 2;
  localparam int ERROR_TIMEOUT     = 3;
  localparam int ERROR_OUTPUT_LOST = 4;

  typedef enum logic [2:0] {
    STATE_SWEEP = 3'd0,
    STATE_QUIET = 3'd1,
    STATE_IDLE  = 3'd2,
    STATE_ZONE  = 3'd3,
    STATE_DRAIN = 3'd4,
    STATE_WAIT  = 3'd5
  } state_t;

  state_t      state;
  logic        zone_open;
  logic [15:0] cycle_count;

  // ------------------------------------------------------------
  // Cycle parity
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // ------------------------------------------------------------
  // Frame start and shadow registers
  // ------------------------------------------------------------

  logic       start_frame;
  logic       take_commit;
  logic       copy_all;
  logic [6:0] zones_last;
  logic [6:0] cfg_zones_last;
  logic [3:0] cfg_reads_last;

  assign start_frame = (state == STATE_IDLE) && cfg_enable && out_empty && fifo_srst_n;
  assign take_commit = start_frame && (cfg_commit_pending || copy_all);

  // The first frame after a core reset copies every register, pending or
  // not, because the register file keeps the settings through a core reset.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      copy_all <= 1'b1;
    end else if (start_frame) begin
      copy_all <= 1'b0;
    end
  end

  always_comb begin
    if (cfg_zones == 7'd0) begin
      cfg_zones_last = 7'd0;
    end else if (cfg_zones > MAX_ZONES) begin
      cfg_zones_last = MAX_ZONES - 7'd1;
    end else begin
      cfg_zones_last = cfg_zones - 7'd1;
    end
  end

  always_comb begin
    if (cfg_reads == 5'd0) begin
      cfg_reads_last = 4'd0;
    end else if (cfg_reads > MAX_READS) begin
      cfg_reads_last = 4'd15;
    end else begin
      cfg_reads_last = 4'(cfg_reads - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_toggle   <= 1'b0;
      zones_last      <= MAX_ZONES - 7'd1;
      reads_last      <= 4'd15;
      sh_sat_level    <= 12'd4095;
      sh_m1           <= 4'd4;
      sh_m2           <= 4'd5;
      sh_range_scale  <= 16'h3333;
      sh_unwrap_table <= '0;
      sh_blend_window <= 16'h0400;
      sh_amp_shift    <= 4'd4;
      sh_conf_shift   <= 4'd4;
      sh_bg_weight    <= 8'h10;
    end else if (take_commit) begin
      commit_toggle   <= !commit_toggle;
      zones_last      <= cfg_zones_last;
      reads_last      <= cfg_reads_last;
      sh_sat_level    <= cfg_sat_level;
      sh_m1           <= cfg_m1;
      sh_m2           <= cfg_m2;
      sh_range_scale  <= cfg_range_scale;
      sh_unwrap_table <= cfg_unwrap_table;
      sh_blend_window <= cfg_blend_window;
      sh_amp_shift    <= cfg_amp_shift;
      sh_conf_shift   <= cfg_conf_shift;
      sh_bg_weight    <= cfg_bg_weight;
    end
  end

  // ------------------------------------------------------------
  // Beat check
  // ------------------------------------------------------------

  // The pair inside a row is not expected here, because the unpacker
  // counts it from each start of row.
  logic        expect_start;
  logic        expect_guard;
  logic [2:0]  expect_row;
  logic [2:0]  expect_step;
  logic [3:0]  expect_read;
  logic [15:0] expect_tag;

  assign expect_tag = {expect_start, expect_guard, expect_row, expect_step, expect_read, zs_zone[3:0]};

  logic tag_match;
  logic short_row;
  logic row_fault;
  logic tag_fault;
  logic row_end;
  logic zone_end;

  assign tag_match = beat_tag == expect_tag;
  assign short_row = beat_tag[15] && !expect_start;
  assign row_fault = beat_valid && zone_open && (short_row || beat_long);
  assign tag_fault = beat_valid && zone_open && !tag_match && !short_row && !beat_long;
  assign beat_ok   = beat_valid && zone_open && tag_match && !beat_long;
  assign row_end   = beat_pair == LAST_PAIR;
  assign zone_end  = beat_ok && row_end && !expect_guard && (expect_row == 3'd7) && (expect_step == 3'd7) && (expect_read == reads_last);

  assign zone_first = zs_zone == 7'd0;
  assign zone_last  = zs_zone == zones_last;

  // ------------------------------------------------------------
  // Abort causes
  // ------------------------------------------------------------

  logic timed_out;
  logic quiet_done;
  logic pix_reset;
  logic abort;

  // TIMEOUT = 0 turns the timeout and the quiet period off.
  assign timed_out  = (state == STATE_ZONE) && !beat_valid && (cfg_timeout != 16'd0) && (cycle_count >= cfg_timeout);
  // A receiver held in reset reads as silent, so the quiet count waits for
  // the pixel side to leave reset.
  assign quiet_done = fifo_srst_n && ((cfg_timeout == 16'd0) || (!pix_active && (cycle_count >= cfg_timeout)));
  assign pix_reset = (state == STATE_ZONE) && !fifo_srst_n;
  assign abort     = row_fault || tag_fault || timed_out || pix_reset;

  // ------------------------------------------------------------
  // State machine
  // ------------------------------------------------------------

  logic next_zone;
  logic last_zone_done;

  assign next_zone      = zone_end && !abort && !zone_last;
  assign last_zone_done = zone_end && !abort && zone_last;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state       <= STATE_SWEEP;
      cycle_count <= '0;
      zone_open   <= 1'b0;
      sweep       <= 1'b1;
    end else begin
      case (state)
        STATE_SWEEP: begin
          if (cycle_count[7:0] == 8'hFF) begin
            state       <= STATE_QUIET;
            cycle_count <= '0;
            sweep       <= 1'b0;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        STATE_QUIET: begin
          if (quiet_done) begin
            state       <= STATE_IDLE;
            cycle_count <= '0;
          end else if (pix_active || !fifo_srst_n) begin
            cycle_count <= '0;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        STATE_IDLE: begin
          if (start_frame) begin
            state       <= STATE_ZONE;
            cycle_count <= '0;
            zone_open   <= 1'b1;
          end
        end

        STATE_ZONE: begin
          if (abort) begin
            state       <= STATE_WAIT;
            cycle_count <= '0;
            zone_open   <= 1'b0;
          end else if (last_zone_done) begin
            state       <= STATE_DRAIN;
            cycle_count <= '0;
            zone_open   <= 1'b0;
          end else if (beat_valid) begin
            cycle_count <= '0;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        STATE_DRAIN: begin
          if (cycle_count == DRAIN_LAST) begin
            state       <= STATE_IDLE;
            cycle_count <= '0;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        STATE_WAIT: begin
          if (cycle_count == WAIT_LAST) begin
            state       <= STATE_SWEEP;
            cycle_count <= '0;
            sweep       <= 1'b1;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        default: begin
          state       <= STATE_SWEEP;
          cycle_count <= '0;
          sweep       <= 1'b1;
        end
      endcase
    end
  end

  assign sweep_addr   = cycle_count[7:0];
  assign core_accepts = zone_open;

  // Beats found in the FIFO outside an open zone are popped and discarded
  // after a frame and after an abort, so the next frame starts empty.
  assign accept = zone_open || (state == STATE_DRAIN) || (state == STATE_WAIT) || sweep;

  // ------------------------------------------------------------
  // Expected position
  // ------------------------------------------------------------

  logic open_zone;

  assign open_zone = start_frame || next_zone;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      expect_start <= 1'b1;
      expect_guard <= 1'b1;
      expect_row   <= '0;
      expect_step  <= '0;
      expect_read  <= '0;
    end else if (open_zone) begin
      expect_start <= 1'b1;
      expect_guard <= 1'b1;
      expect_row   <= '0;
      expect_step  <= '0;
      expect_read  <= '0;
    end else if (beat_ok) begin
      expect_start <= row_end;
      if (row_end) begin
        if (expect_guard) begin
          if (expect_row == 3'd0) begin
            expect_row <= 3'd1;
          end else begin
            expect_guard <= 1'b0;
            expect_row   <= 3'd0;
          end
        end else if (expect_row != 3'd7) begin
          expect_row <= expect_row + 3'd1;
        end else begin
          expect_guard <= 1'b1;
          expect_row   <= 3'd0;
          expect_step  <= expect_step + 3'd1;
          if (expect_step == 3'd7) begin
            expect_read <= expect_read + 4'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Zone sync and output control
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      zs_valid       <= 1'b0;
      zs_frame_start <= 1'b0;
      zs_zone        <= '0;
      frame_start    <= 1'b0;
      cut            <= 1'b0;
    end else begin
      zs_valid       <= open_zone;
      zs_frame_start <= start_frame;
      frame_start    <= start_frame;
      cut            <= abort;
      if (start_frame) begin
        zs_zone <= '0;
      end else if (next_zone) begin
        zs_zone <= zs_zone + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Error bits
  // ------------------------------------------------------------

  logic       error_clear_seen;
  logic [4:0] error_event;
  logic [4:0] error_clear;

  assign error_event[ERROR_TAG]         = tag_fault;
  assign error_event[ERROR_ROW_LENGTH]  = row_fault;
  assign error_event[ERROR_PIX_RESET]   = pix_reset;
  assign error_event[ERROR_TIMEOUT]     = timed_out;
  assign error_event[ERROR_OUTPUT_LOST] = lost_frame;

  assign error_clear = (cfg_error_clear_toggle != error_clear_seen) ? cfg_error_clear_mask : 5'd0;

  // A clear never removes an event of the same cycle.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      error_clear_seen <= 1'b0;
      error_bits       <= '0;
    end else begin
      error_clear_seen <= cfg_error_clear_toggle;
      error_bits       <= error_event | (error_bits & ~error_clear);
    end
  end

  // ------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------

  logic [2:0]  clip_added;
  logic [1:0]  sat_added;
  logic [16:0] clip_sum;
  logic [16:0] sat_sum;

  assign clip_added = 3'(clip_events[0]) + 3'(clip_events[1]) + 3'(clip_events[2]) + 3'(clip_events[3]);
  assign sat_added  = 2'(sat_events[0]) + 2'(sat_events[1]);
  assign clip_sum   = 17'(clip_count) + 17'(clip_added);
  assign sat_sum    = 17'(sat_count) + 17'(sat_added);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clip_count <= '0;
      sat_count  <= '0;
    end else begin
      clip_count <= clip_sum[16] ? 16'hFFFF : clip_sum[15:0];
      sat_count  <= sat_sum[16] ? 16'hFFFF : sat_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lost_frames <= '0;
      abort_count <= '0;
      frame_count <= '0;
    end else begin
      if (lost_frame && lost_frames != 16'hFFFF) begin
        lost_frames <= lost_frames + 16'd1;
      end
      if (cut && abort_count != 16'hFFFF) begin
        abort_count <= abort_count + 16'd1;
      end
      if (frame_start && frame_count != 16'hFFFF) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Zone intensity of both lanes
  // ------------------------------------------------------------

  logic [32:0] intensity_sum;

  assign intensity_sum = 33'(lane0_intensity) + 33'(lane1_intensity);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      intensity <= '0;
    end else begin
      intensity <= intensity_sum[32] ? 32'hFFFF_FFFF : intensity_sum[31:0];
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  assign status_frame_active = (state == STATE_ZONE) || (state == STATE_DRAIN);
  assign status_zone_open    = zone_open;
  assign status_sweeping     = sweep;

endmodule
