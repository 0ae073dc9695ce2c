// ============================================================
// swiftlet_dpe.sv    iToF demodulation and zone fusion top
// ============================================================

module swiftlet_dpe #(
  parameter int CORDIC_ITERATIONS = 14
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_pix_n,

  input  logic [95:0]  pix_data,
  input  logic [15:0]  pix_tag,
  input  logic         pix_valid,

  output logic         zs_valid,
  output logic         zs_frame_start,
  output logic [6:0]   zs_zone,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // The scan chains are stitched into the netlist, so the RTL leaves the
  // chain inputs open and ties the chain outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic core_srst_n;
  logic cfg_srst_n;
  logic fifo_rd_srst_n;
  logic pix_srst_n;
  logic crossing_rst_n;

  // Either reset clears both sides of the pixel crossing.
  assign crossing_rst_n = rst_core_n & rst_pix_n;

  dpe_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .srst_n    (core_srst_n)
  );

  dpe_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .srst_n    (cfg_srst_n)
  );

  dpe_reset_sync u_rst_fifo_rd (
    .clk       (clk_core),
    .rst_n     (crossing_rst_n),
    .test_mode (test_mode),
    .srst_n    (fifo_rd_srst_n)
  );

  dpe_reset_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_n     (crossing_rst_n),
    .test_mode (test_mode),
    .srst_n    (pix_srst_n)
  );

  // ------------------------------------------------------------
  // Pixel receiver and crossing
  // ------------------------------------------------------------

  logic         core_accepts;
  logic         pix_accept;
  logic         pix_active;
  logic         core_pix_active;
  logic         fifo_full;
  logic         fifo_write;
  logic [111:0] fifo_wdata;
  logic         fifo_empty;
  logic         fifo_read;
  logic [111:0] fifo_rdata;
  logic [15:0]  drop_count_gray;
  logic [15:0]  cfg_drop_count_gray;

  dpe_sync #(
    .WIDTH (1)
  ) u_sync_accept (
    .clk    (clk_pix),
    .srst_n (pix_srst_n),
    .d      (core_accepts),
    .q      (pix_accept)
  );

  dpe_pix_rx u_pix_rx (
    .clk             (clk_pix),
    .srst_n          (pix_srst_n),
    .pix_data        (pix_data),
    .pix_tag         (pix_tag),
    .pix_valid       (pix_valid),
    .accept          (pix_accept),
    .fifo_full       (fifo_full),
    .fifo_write      (fifo_write),
    .fifo_wdata      (fifo_wdata),
    .active          (pix_active),
    .drop_count_gray (drop_count_gray)
  );

  dpe_cdc_fifo #(
    .WIDTH (112),
    .DEPTH (8)
  ) u_cdc_fifo (
    .wclk    (clk_pix),
    .wsrst_n (pix_srst_n),
    .write   (fifo_write),
    .wdata   (fifo_wdata),
    .full    (fifo_full),
    .rclk    (clk_core),
    .rsrst_n (fifo_rd_srst_n),
    .read    (fifo_read),
    .rdata   (fifo_rdata),
    .empty   (fifo_empty)
  );

  dpe_sync #(
    .WIDTH (1)
  ) u_sync_active (
    .clk    (clk_core),
    .srst_n (core_srst_n),
    .d      (pix_active),
    .q      (core_pix_active)
  );

  dpe_sync #(
    .WIDTH (16)
  ) u_sync_drop (
    .clk    (clk_cfg),
    .srst_n (cfg_srst_n),
    .d      (drop_count_gray),
    .q      (cfg_drop_count_gray)
  );

  // ------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------

  logic         cfg_enable;
  logic         cfg_commit_pending;
  logic [6:0]   cfg_zones;
  logic [4:0]   cfg_reads;
  logic [11:0]  cfg_sat_level;
  logic [3:0]   cfg_m1;
  logic [3:0]   cfg_m2;
  logic [15:0]  cfg_range_scale;
  logic [127:0] cfg_unwrap_table;
  logic [15:0]  cfg_blend_window;
  logic [3:0]   cfg_amp_shift;
  logic [3:0]   cfg_conf_shift;
  logic [7:0]   cfg_bg_weight;
  logic [15:0]  cfg_timeout;
  logic         cfg_error_clear_toggle;
  logic [4:0]   cfg_error_clear_mask;
  logic         commit_toggle;
  logic         status_frame_active;
  logic         status_zone_open;
  logic         status_sweeping;
  logic [4:0]   error_bits;
  logic [15:0]  clip_count;
  logic [15:0]  sat_count;
  logic [15:0]  lost_frames;
  logic [15:0]  abort_count;
  logic [31:0]  intensity;
  logic [15:0]  frame_count;

  dpe_csr u_csr (
    .clk                    (clk_cfg),
    .srst_n                 (cfg_srst_n),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .cfg_enable             (cfg_enable),
    .cfg_commit_pending     (cfg_commit_pending),
    .cfg_zones              (cfg_zones),
    .cfg_reads              (cfg_reads),
    .cfg_sat_level          (cfg_sat_level),
    .cfg_m1                 (cfg_m1),
    .cfg_m2                 (cfg_m2),
    .cfg_range_scale        (cfg_range_scale),
    .cfg_unwrap_table       (cfg_unwrap_table),
    .cfg_blend_window       (cfg_blend_window),
    .cfg_amp_shift          (cfg_amp_shift),
    .cfg_conf_shift         (cfg_conf_shift),
    .cfg_bg_weight          (cfg_bg_weight),
    .cfg_timeout            (cfg_timeout),
    .cfg_error_clear_toggle (cfg_error_clear_toggle),
    .cfg_error_clear_mask   (cfg_error_clear_mask),
    .core_srst_n            (core_srst_n),
    .commit_toggle          (commit_toggle),
    .status_frame_active    (status_frame_active),
    .status_zone_open       (status_zone_open),
    .status_sweeping        (status_sweeping),
    .status_zone            (zs_zone),
    .error_bits             (error_bits),
    .drop_count_gray        (cfg_drop_count_gray),
    .clip_count             (clip_count),
    .sat_count              (sat_count),
    .lost_frames            (lost_frames),
    .abort_count            (abort_count),
    .intensity              (intensity),
    .frame_count            (frame_count)
  );

  // ------------------------------------------------------------
  // Zone sequencer
  // ------------------------------------------------------------

  logic         phase;
  logic [11:0]  sh_sat_level;
  logic [3:0]   sh_m1;
  logic [3:0]   sh_m2;
  logic [15:0]  sh_range_scale;
  logic [127:0] sh_unwrap_table;
  logic [15:0]  sh_blend_window;
  logic [3:0]   sh_amp_shift;
  logic [3:0]   sh_conf_shift;
  logic [7:0]   sh_bg_weight;
  logic         unpack_accept;
  logic [3:0]   reads_last;
  logic         zone_first;
  logic         zone_last;
  logic         beat_valid;
  logic [15:0]  beat_tag;
  logic [7:0]   beat_pair;
  logic         beat_long;
  logic         beat_ok;
  logic         sweep;
  logic [7:0]   sweep_addr;
  logic [1:0]   clip_events0;
  logic [1:0]   clip_events1;
  logic         sat_event0;
  logic         sat_event1;
  logic [31:0]  zone_intensity0;
  logic [31:0]  zone_intensity1;
  logic         out_empty;
  logic         frame_start;
  logic         cut;
  logic         lost_frame;

  dpe_zone_seq u_zone_seq (
    .clk                    (clk_core),
    .srst_n                 (core_srst_n),
    .fifo_srst_n            (fifo_rd_srst_n),
    .phase                  (phase),
    .cfg_enable             (cfg_enable),
    .cfg_commit_pending     (cfg_commit_pending),
    .cfg_zones              (cfg_zones),
    .cfg_reads              (cfg_reads),
    .cfg_sat_level          (cfg_sat_level),
    .cfg_m1                 (cfg_m1),
    .cfg_m2                 (cfg_m2),
    .cfg_range_scale        (cfg_range_scale),
    .cfg_unwrap_table       (cfg_unwrap_table),
    .cfg_blend_window       (cfg_blend_window),
    .cfg_amp_shift          (cfg_amp_shift),
    .cfg_conf_shift         (cfg_conf_shift),
    .cfg_bg_weight          (cfg_bg_weight),
    .cfg_timeout            (cfg_timeout),
    .cfg_error_clear_toggle (cfg_error_clear_toggle),
    .cfg_error_clear_mask   (cfg_error_clear_mask),
    .commit_toggle          (commit_toggle),
    .sh_sat_level           (sh_sat_level),
    .sh_m1                  (sh_m1),
    .sh_m2                  (sh_m2),
    .sh_range_scale         (sh_range_scale),
    .sh_unwrap_table        (sh_unwrap_table),
    .sh_blend_window        (sh_blend_window),
    .sh_amp_shift           (sh_amp_shift),
    .sh_conf_shift          (sh_conf_shift),
    .sh_bg_weight           (sh_bg_weight),
    .accept                 (unpack_accept),
    .reads_last             (reads_last),
    .zone_first             (zone_first),
    .zone_last              (zone_last),
    .beat_valid             (beat_valid),
    .beat_tag               (beat_tag),
    .beat_pair              (beat_pair),
    .beat_long              (beat_long),
    .beat_ok                (beat_ok),
    .pix_active             (core_pix_active),
    .core_accepts           (core_accepts),
    .sweep                  (sweep),
    .sweep_addr             (sweep_addr),
    .clip_events            ({clip_events1, clip_events0}),
    .sat_events             ({sat_event1, sat_event0}),
    .lane0_intensity        (zone_intensity0),
    .lane1_intensity        (zone_intensity1),
    .out_empty              (out_empty),
    .frame_start            (frame_start),
    .cut                    (cut),
    .lost_frame             (lost_frame),
    .zs_valid               (zs_valid),
    .zs_zone                (zs_zone),
    .zs_frame_start         (zs_frame_start),
    .status_frame_active    (status_frame_active),
    .status_zone_open       (status_zone_open),
    .status_sweeping        (status_sweeping),
    .error_bits             (error_bits),
    .clip_count             (clip_count),
    .sat_count              (sat_count),
    .lost_frames            (lost_frames),
    .abort_count            (abort_count),
    .intensity              (intensity),
    .frame_count            (frame_count)
  );

  // ------------------------------------------------------------
  // Unpacker
  // ------------------------------------------------------------

  logic         lane_valid;
  logic [7:0]   lane_pair;
  logic         lane_guard;
  logic [2:0]   lane_row;
  logic [2:0]   lane_step;
  logic         lane_final;
  logic         lane_zone_first;
  logic         lane_zone_last;
  logic [47:0]  lane0_taps;
  logic [47:0]  lane1_taps;

  dpe_unpack u_unpack (
    .clk             (clk_core),
    .srst_n          (core_srst_n),
    .phase           (phase),
    .fifo_empty      (fifo_empty),
    .fifo_rdata      (fifo_rdata),
    .fifo_read       (fifo_read),
    .accept          (unpack_accept),
    .reads_last      (reads_last),
    .zone_first      (zone_first),
    .zone_last       (zone_last),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_pair       (beat_pair),
    .beat_long       (beat_long),
    .beat_ok         (beat_ok),
    .lane_valid      (lane_valid),
    .lane_pair       (lane_pair),
    .lane_guard      (lane_guard),
    .lane_row        (lane_row),
    .lane_step       (lane_step),
    .lane_final      (lane_final),
    .lane_zone_first (lane_zone_first),
    .lane_zone_last  (lane_zone_last),
    .lane0_taps      (lane0_taps),
    .lane1_taps      (lane1_taps)
  );

  // ------------------------------------------------------------
  // Lane outputs
  // ------------------------------------------------------------

  // Row, pair, parity and zone flags of a pixel travel with it as metadata.
  localparam int PLACE_BITS = 3 + 8 + 1 + 1 + 1;

  logic        fusion0_valid;
  logic [63:0] fusion0_data;
  logic        fusion0_first;
  logic        fusion0_last;
  logic        fusion1_valid;
  logic [63:0] fusion1_data;
  logic        fusion1_first;
  logic        fusion1_last;

  // ------------------------------------------------------------
  // Lane 0
  // ------------------------------------------------------------

  logic        bg0_valid;
  logic [7:0]  bg0_pair;
  logic [2:0]  bg0_row;
  logic [2:0]  bg0_step;
  logic        bg0_final;
  logic        bg0_zone_first;
  logic        bg0_zone_last;
  logic [14:0] bg0_diff_even;
  logic [14:0] bg0_diff_odd;
  logic        bg0_invalid_even;
  logic        bg0_invalid_odd;
  logic [13:0] bg0_sum_even;
  logic [13:0] bg0_sum_odd;

  dpe_background u_background0 (
    .clk              (clk_core),
    .srst_n           (core_srst_n),
    .test_en          (scan_en),
    .phase            (phase),
    .in_valid         (lane_valid),
    .in_pair          (lane_pair),
    .in_guard         (lane_guard),
    .in_row           (lane_row),
    .in_step          (lane_step),
    .in_final         (lane_final),
    .in_zone_first    (lane_zone_first),
    .in_zone_last     (lane_zone_last),
    .in_taps          (lane0_taps),
    .sat_level        (sh_sat_level),
    .out_valid        (bg0_valid),
    .out_pair         (bg0_pair),
    .out_row          (bg0_row),
    .out_step         (bg0_step),
    .out_final        (bg0_final),
    .out_zone_first   (bg0_zone_first),
    .out_zone_last    (bg0_zone_last),
    .out_diff_even    (bg0_diff_even),
    .out_diff_odd     (bg0_diff_odd),
    .out_invalid_even (bg0_invalid_even),
    .out_invalid_odd  (bg0_invalid_odd),
    .out_bg_even      (bg0_sum_even),
    .out_bg_odd       (bg0_sum_odd),
    .clip_events      (clip_events0),
    .zone_clear       (sweep),
    .zone_intensity   (zone_intensity0)
  );

  logic        fin0_valid;
  logic [63:0] fin0_sums;
  logic        fin0_sat1;
  logic        fin0_sat2;
  logic [13:0] fin0_bg;
  logic [2:0]  fin0_row;
  logic [7:0]  fin0_pair;
  logic        fin0_odd;
  logic        fin0_zone_first;
  logic        fin0_zone_last;

  dpe_accum_lane u_accum_lane0 (
    .clk             (clk_core),
    .srst_n          (core_srst_n),
    .test_en         (scan_en),
    .phase           (phase),
    .in_valid        (bg0_valid),
    .in_pair         (bg0_pair),
    .in_row          (bg0_row),
    .in_step         (bg0_step),
    .in_final        (bg0_final),
    .in_zone_first   (bg0_zone_first),
    .in_zone_last    (bg0_zone_last),
    .in_diff_even    (bg0_diff_even),
    .in_diff_odd     (bg0_diff_odd),
    .in_invalid_even (bg0_invalid_even),
    .in_invalid_odd  (bg0_invalid_odd),
    .in_bg_even      (bg0_sum_even),
    .in_bg_odd       (bg0_sum_odd),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .fin_valid       (fin0_valid),
    .fin_sums        (fin0_sums),
    .fin_sat1        (fin0_sat1),
    .fin_sat2        (fin0_sat2),
    .fin_bg          (fin0_bg),
    .fin_row         (fin0_row),
    .fin_pair        (fin0_pair),
    .fin_odd         (fin0_odd),
    .fin_zone_first  (fin0_zone_first),
    .fin_zone_last   (fin0_zone_last)
  );

  logic [PLACE_BITS-1:0] fin0_place;
  logic [PLACE_BITS-1:0] f10_place;
  logic                  f10_valid;
  logic [15:0]           f10_phase;
  logic [18:0]           f10_magnitude;
  logic                  f10_sat;
  logic [13:0]           f10_bg;
  logic [15:0]           f20_phase;
  logic [18:0]           f20_magnitude;
  logic                  f20_sat;

  assign fin0_place = {fin0_row, fin0_pair, fin0_odd, fin0_zone_first, fin0_zone_last};

  dpe_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .META_WIDTH (1 + 14 + PLACE_BITS)
  ) u_cordic0_f1 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (fin0_valid),
    .in_i          (fin0_sums[15:0]),
    .in_q          (fin0_sums[31:16]),
    .in_meta       ({fin0_sat1, fin0_bg, fin0_place}),
    .out_valid     (f10_valid),
    .out_phase     (f10_phase),
    .out_magnitude (f10_magnitude),
    .out_meta      ({f10_sat, f10_bg, f10_place})
  );

  // Runs in lock step with the first frequency, whose valid is used.
  /* verilator lint_off PINCONNECTEMPTY */
  dpe_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .META_WIDTH (1)
  ) u_cordic0_f2 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (fin0_valid),
    .in_i          (fin0_sums[47:32]),
    .in_q          (fin0_sums[63:48]),
    .in_meta       (fin0_sat2),
    .out_valid     (),
    .out_phase     (f20_phase),
    .out_magnitude (f20_magnitude),
    .out_meta      (f20_sat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic                  unwrap0_valid;
  logic [15:0]           unwrap0_range;
  logic [18:0]           unwrap0_magnitude1;
  logic [18:0]           unwrap0_magnitude2;
  logic [13:0]           unwrap0_bg;
  logic                  unwrap0_sat;
  logic [PLACE_BITS-1:0] unwrap0_place;

  dpe_unwrap #(
    .META_WIDTH (19 + 19 + 14 + 1 + PLACE_BITS)
  ) u_unwrap0 (
    .clk          (clk_core),
    .srst_n       (core_srst_n),
    .test_en      (scan_en),
    .in_valid     (f10_valid),
    .in_phase1    (f10_phase),
    .in_phase2    (f20_phase),
    .in_meta      ({f10_magnitude, f20_magnitude, f10_bg, f10_sat | f20_sat, f10_place}),
    .m1           (sh_m1),
    .m2           (sh_m2),
    .unwrap_table (sh_unwrap_table),
    .range_scale  (sh_range_scale),
    .out_valid    (unwrap0_valid),
    .out_range    (unwrap0_range),
    .out_meta     ({unwrap0_magnitude1, unwrap0_magnitude2, unwrap0_bg, unwrap0_sat, unwrap0_place})
  );

  logic                  conf0_valid;
  logic [7:0]            conf0_amp;
  logic [7:0]            conf0_value;
  logic [15:0]           conf0_range;
  logic [PLACE_BITS-1:0] conf0_place;
  logic [2:0]            conf0_row;
  logic [7:0]            conf0_pair;
  logic                  conf0_odd;
  logic                  conf0_zone_first;
  logic                  conf0_zone_last;

  dpe_confidence #(
    .META_WIDTH (16 + PLACE_BITS)
  ) u_confidence0 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (unwrap0_valid),
    .in_magnitude1 (unwrap0_magnitude1),
    .in_magnitude2 (unwrap0_magnitude2),
    .in_bg         (unwrap0_bg),
    .in_sat        (unwrap0_sat),
    .in_meta       ({unwrap0_range, unwrap0_place}),
    .amp_shift     (sh_amp_shift),
    .conf_shift    (sh_conf_shift),
    .bg_weight     (sh_bg_weight),
    .out_valid     (conf0_valid),
    .out_amp       (conf0_amp),
    .out_conf      (conf0_value),
    .out_sat_event (sat_event0),
    .out_meta      ({conf0_range, conf0_place})
  );

  assign {conf0_row, conf0_pair, conf0_odd, conf0_zone_first, conf0_zone_last} = conf0_place;

  dpe_fusion u_fusion0 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .phase         (phase),
    .in_valid      (conf0_valid),
    .in_pixel      ({conf0_value, conf0_amp, conf0_range}),
    .in_row        (conf0_row),
    .in_pair       (conf0_pair),
    .in_odd        (conf0_odd),
    .in_zone_first (conf0_zone_first),
    .in_zone_last  (conf0_zone_last),
    .blend_window  (sh_blend_window),
    .out_valid     (fusion0_valid),
    .out_data      (fusion0_data),
    .out_first     (fusion0_first),
    .out_last      (fusion0_last)
  );

  // ------------------------------------------------------------
  // Lane 1
  // ------------------------------------------------------------

  logic        bg1_valid;
  logic [7:0]  bg1_pair;
  logic [2:0]  bg1_row;
  logic [2:0]  bg1_step;
  logic        bg1_final;
  logic        bg1_zone_first;
  logic        bg1_zone_last;
  logic [14:0] bg1_diff_even;
  logic [14:0] bg1_diff_odd;
  logic        bg1_invalid_even;
  logic        bg1_invalid_odd;
  logic [13:0] bg1_sum_even;
  logic [13:0] bg1_sum_odd;

  dpe_background u_background1 (
    .clk              (clk_core),
    .srst_n           (core_srst_n),
    .test_en          (scan_en),
    .phase            (phase),
    .in_valid         (lane_valid),
    .in_pair          (lane_pair),
    .in_guard         (lane_guard),
    .in_row           (lane_row),
    .in_step          (lane_step),
    .in_final         (lane_final),
    .in_zone_first    (lane_zone_first),
    .in_zone_last     (lane_zone_last),
    .in_taps          (lane1_taps),
    .sat_level        (sh_sat_level),
    .out_valid        (bg1_valid),
    .out_pair         (bg1_pair),
    .out_row          (bg1_row),
    .out_step         (bg1_step),
    .out_final        (bg1_final),
    .out_zone_first   (bg1_zone_first),
    .out_zone_last    (bg1_zone_last),
    .out_diff_even    (bg1_diff_even),
    .out_diff_odd     (bg1_diff_odd),
    .out_invalid_even (bg1_invalid_even),
    .out_invalid_odd  (bg1_invalid_odd),
    .out_bg_even      (bg1_sum_even),
    .out_bg_odd       (bg1_sum_odd),
    .clip_events      (clip_events1),
    .zone_clear       (sweep),
    .zone_intensity   (zone_intensity1)
  );

  logic        fin1_valid;
  logic [63:0] fin1_sums;
  logic        fin1_sat1;
  logic        fin1_sat2;
  logic [13:0] fin1_bg;
  logic [2:0]  fin1_row;
  logic [7:0]  fin1_pair;
  logic        fin1_odd;
  logic        fin1_zone_first;
  logic        fin1_zone_last;

  dpe_accum_lane u_accum_lane1 (
    .clk             (clk_core),
    .srst_n          (core_srst_n),
    .test_en         (scan_en),
    .phase           (phase),
    .in_valid        (bg1_valid),
    .in_pair         (bg1_pair),
    .in_row          (bg1_row),
    .in_step         (bg1_step),
    .in_final        (bg1_final),
    .in_zone_first   (bg1_zone_first),
    .in_zone_last    (bg1_zone_last),
    .in_diff_even    (bg1_diff_even),
    .in_diff_odd     (bg1_diff_odd),
    .in_invalid_even (bg1_invalid_even),
    .in_invalid_odd  (bg1_invalid_odd),
    .in_bg_even      (bg1_sum_even),
    .in_bg_odd       (bg1_sum_odd),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .fin_valid       (fin1_valid),
    .fin_sums        (fin1_sums),
    .fin_sat1        (fin1_sat1),
    .fin_sat2        (fin1_sat2),
    .fin_bg          (fin1_bg),
    .fin_row         (fin1_row),
    .fin_pair        (fin1_pair),
    .fin_odd         (fin1_odd),
    .fin_zone_first  (fin1_zone_first),
    .fin_zone_last   (fin1_zone_last)
  );

  logic [PLACE_BITS-1:0] fin1_place;
  logic [PLACE_BITS-1:0] f11_place;
  logic                  f11_valid;
  logic [15:0]           f11_phase;
  logic [18:0]           f11_magnitude;
  logic                  f11_sat;
  logic [13:0]           f11_bg;
  logic [15:0]           f21_phase;
  logic [18:0]           f21_magnitude;
  logic                  f21_sat;

  assign fin1_place = {fin1_row, fin1_pair, fin1_odd, fin1_zone_first, fin1_zone_last};

  dpe_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .META_WIDTH (1 + 14 + PLACE_BITS)
  ) u_cordic1_f1 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (fin1_valid),
    .in_i          (fin1_sums[15:0]),
    .in_q          (fin1_sums[31:16]),
    .in_meta       ({fin1_sat1, fin1_bg, fin1_place}),
    .out_valid     (f11_valid),
    .out_phase     (f11_phase),
    .out_magnitude (f11_magnitude),
    .out_meta      ({f11_sat, f11_bg, f11_place})
  );

  // Runs in lock step with the first frequency, whose valid is used.
  /* verilator lint_off PINCONNECTEMPTY */
  dpe_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .META_WIDTH (1)
  ) u_cordic1_f2 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (fin1_valid),
    .in_i          (fin1_sums[47:32]),
    .in_q          (fin1_sums[63:48]),
    .in_meta       (fin1_sat2),
    .out_valid     (),
    .out_phase     (f21_phase),
    .out_magnitude (f21_magnitude),
    .out_meta      (f21_sat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic                  unwrap1_valid;
  logic [15:0]           unwrap1_range;
  logic [18:0]           unwrap1_magnitude1;
  logic [18:0]           unwrap1_magnitude2;
  logic [13:0]           unwrap1_bg;
  logic                  unwrap1_sat;
  logic [PLACE_BITS-1:0] unwrap1_place;

  dpe_unwrap #(
    .META_WIDTH (19 + 19 + 14 + 1 + PLACE_BITS)
  ) u_unwrap1 (
    .clk          (clk_core),
    .srst_n       (core_srst_n),
    .test_en      (scan_en),
    .in_valid     (f11_valid),
    .in_phase1    (f11_phase),
    .in_phase2    (f21_phase),
    .in_meta      ({f11_magnitude, f21_magnitude, f11_bg, f11_sat | f21_sat, f11_place}),
    .m1           (sh_m1),
    .m2           (sh_m2),
    .unwrap_table (sh_unwrap_table),
    .range_scale  (sh_range_scale),
    .out_valid    (unwrap1_valid),
    .out_range    (unwrap1_range),
    .out_meta     ({unwrap1_magnitude1, unwrap1_magnitude2, unwrap1_bg, unwrap1_sat, unwrap1_place})
  );

  logic                  conf1_valid;
  logic [7:0]            conf1_amp;
  logic [7:0]            conf1_value;
  logic [15:0]           conf1_range;
  logic [PLACE_BITS-1:0] conf1_place;
  logic [2:0]            conf1_row;
  logic [7:0]            conf1_pair;
  logic                  conf1_odd;
  logic                  conf1_zone_first;
  logic                  conf1_zone_last;

  dpe_confidence #(
    .META_WIDTH (16 + PLACE_BITS)
  ) u_confidence1 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .in_valid      (unwrap1_valid),
    .in_magnitude1 (unwrap1_magnitude1),
    .in_magnitude2 (unwrap1_magnitude2),
    .in_bg         (unwrap1_bg),
    .in_sat        (unwrap1_sat),
    .in_meta       ({unwrap1_range, unwrap1_place}),
    .amp_shift     (sh_amp_shift),
    .conf_shift    (sh_conf_shift),
    .bg_weight     (sh_bg_weight),
    .out_valid     (conf1_valid),
    .out_amp       (conf1_amp),
    .out_conf      (conf1_value),
    .out_sat_event (sat_event1),
    .out_meta      ({conf1_range, conf1_place})
  );

  assign {conf1_row, conf1_pair, conf1_odd, conf1_zone_first, conf1_zone_last} = conf1_place;

  dpe_fusion u_fusion1 (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .test_en       (scan_en),
    .phase         (phase),
    .in_valid      (conf1_valid),
    .in_pixel      ({conf1_value, conf1_amp, conf1_range}),
    .in_row        (conf1_row),
    .in_pair       (conf1_pair),
    .in_odd        (conf1_odd),
    .in_zone_first (conf1_zone_first),
    .in_zone_last  (conf1_zone_last),
    .blend_window  (sh_blend_window),
    .out_valid     (fusion1_valid),
    .out_data      (fusion1_data),
    .out_first     (fusion1_first),
    .out_last      (fusion1_last)
  );

  // ------------------------------------------------------------
  // Output
  // ------------------------------------------------------------

  dpe_out u_out (
    .clk           (clk_core),
    .srst_n        (core_srst_n),
    .lane0_valid   (fusion0_valid),
    .lane0_data    (fusion0_data),
    .lane0_first   (fusion0_first),
    .lane0_last    (fusion0_last),
    .lane1_valid   (fusion1_valid),
    .lane1_data    (fusion1_data),
    .lane1_first   (fusion1_first),
    .lane1_last    (fusion1_last),
    .frame_start   (frame_start),
    .cut           (cut),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .empty         (out_empty),
    .lost_frame    (lost_frame)
  );

  assign scan_out = '0;

endmodule
