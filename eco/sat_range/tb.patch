--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=settings",
       "+test=fusion",
       "+test=resets",
-      "+test=axil"
+      "+test=axil",
+      "+test=sat_range"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/dpe_scene_pkg.sv
+++ b/tb/dpe_scene_pkg.sv
@@ -65,6 +65,9 @@
     int clip_lit         = 0;
     int clip_guard       = 0;
 
+    // Lit rows 0 and 7 alone, per mille, where not negative
+    int clip_lit_edge    = -1;
+
     // Taps forced to the clip threshold or one below it, per mille
     int edge_level       = 4095;
     int edge_per_mille   = 0;
@@ -95,6 +98,7 @@
       other.axis_percent     = axis_percent;
       other.shared_percent   = shared_percent;
       other.clip_lit         = clip_lit;
+      other.clip_lit_edge    = clip_lit_edge;
       other.clip_guard       = clip_guard;
       other.edge_level       = edge_level;
       other.edge_per_mille   = edge_per_mille;
@@ -238,6 +242,7 @@
       int               sensor_row;
       int               ambient;
       int               amplitude;
+      int               clip_rate;
       real              phase;
       real              wave;
 
@@ -271,8 +276,9 @@
       ambient = ambient + lit_offset;
       tap_a = ambient + $rtoi(amplitude * (1.0 + wave) / 2.0 + 0.5) + sample_noise(key, column, 0);
       tap_b = ambient + $rtoi(amplitude * (1.0 - wave) / 2.0 + 0.5) + sample_noise(key, column, 1);
-      tap_a = clamp_tap(forced(key, column, 0, clip_lit, tap_a));
-      tap_b = clamp_tap(forced(key, column, 1, clip_lit, tap_b));
+      clip_rate = (clip_lit_edge >= 0 && (row == 0 || row == 7)) ? clip_lit_edge : clip_lit;
+      tap_a = clamp_tap(forced(key, column, 0, clip_rate, tap_a));
+      tap_b = clamp_tap(forced(key, column, 1, clip_rate, tap_b));
     endfunction
 
     // ------------------------------------------------------------
--- a/tb/swiftlet_dpe_tb.sv
+++ b/tb/swiftlet_dpe_tb.sv
@@ -488,6 +488,46 @@
   bit            old_zone_stop         = 0;
   int            old_zone_beats        = 0;
 
+  // Saturated pixels, found from the raw taps
+  typedef enum int {
+    SATURATED_HELD_BOTH_ZERO,
+    SATURATED_HELD_MIXED,
+    SATURATED_HELD_NEW_WINS,
+    SATURATED_NEW_BOTH_ZERO,
+    SATURATED_NEW_MIXED,
+    SATURATED_NEW_HELD_WINS,
+    SATURATED_BOTH,
+    SATURATED_FIRST_ROW,
+    SATURATED_LAST_ROW,
+    SATURATED_CASES
+  } saturated_case_e;
+
+  typedef struct {
+    bit final_pair;
+    int zone;
+    int row;
+    int pair;
+    bit held [2][2];
+    bit fresh [2][2];
+    logic [63:0] held_words [2];
+  } saturation_probe_t;
+
+  typedef struct {
+    bit shared;
+    bit held [2];
+    bit fresh [2];
+    int image_row;
+  } saturation_record_t;
+
+  bit                 track_saturation = 0;
+  bit                 guard_clipped [2][2][2][PAIRS];
+  bit                 pixel_clipped [2][2][LIT_ROWS][PAIRS];
+  bit                 held_clipped [2][2][PAIRS];
+  saturation_record_t saturation_records [int][$];
+  int                 saturated_cases [SATURATED_CASES];
+  int                 saturated_at_ports   = 0;
+  int                 held_zero_at_ports   = 0;
+
   // ============================================================
   // Checks on the ports
   // ============================================================
@@ -649,10 +689,15 @@
   endfunction
 
   function automatic bit push_beat(logic [15:0] tag, logic [95:0] data);
-    int status;
+    int                status;
+    saturation_probe_t probe;
+    if (track_saturation)
+      probe = saturation_before(tag, data);
     status = model.push_beat(tag, data);
     if (alternate != null)
       void'(alternate.push_beat(tag, data));
+    if (track_saturation)
+      saturation_after(probe);
     scoreboard.collect(model, 0);
     if (alternate != null)
       scoreboard.collect(alternate, 1);
@@ -664,6 +709,155 @@
   endfunction
 
   // ============================================================
+  // Saturated pixels
+  // ============================================================
+
+  // A lit sample is invalid when a raw tap, or a guard tap of its column in
+  // the same step, reaches SAT_LEVEL. At one read no sum reaches 32767, so
+  // a pixel is saturated for finalize exactly when one of its samples is
+  // invalid. The flags come from the taps sent, apart from the model.
+  function automatic saturation_probe_t saturation_before(logic [15:0] tag, logic [95:0] data);
+    saturation_probe_t probe;
+    logic [11:0]       level;
+    logic [11:0]       tap_a;
+    logic [11:0]       tap_b;
+    bit                clipped;
+    int                slot;
+    int                pair;
+    int                row;
+
+    probe.final_pair = 0;
+    if (!model.zone_open || tag != model.expected_tag())
+      return probe;
+
+    slot  = model.slot;
+    pair  = model.beat_index;
+    level = model.settings.sat_level;
+    if (model.read_index == 0 && model.step == 0 && slot == 0 && pair == 0)
+      foreach (pixel_clipped[lane, parity, row_index, pair_index])
+        pixel_clipped[lane][parity][row_index][pair_index] = 0;
+
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        tap_a = data[24 * (2 * lane + parity) +: 12];
+        tap_b = data[24 * (2 * lane + parity) + 12 +: 12];
+        if (slot == 0) begin
+          guard_clipped[lane][parity][0][pair] = tap_a >= level;
+          guard_clipped[lane][parity][1][pair] = tap_b >= level;
+        end else if (slot == 1) begin
+          guard_clipped[lane][parity][0][pair] |= tap_a >= level;
+          guard_clipped[lane][parity][1][pair] |= tap_b >= level;
+        end else begin
+          row     = slot - 2;
+          clipped = tap_a >= level || tap_b >= level || guard_clipped[lane][parity][0][pair] ||
+                    guard_clipped[lane][parity][1][pair];
+          pixel_clipped[lane][parity][row][pair] |= clipped;
+        end
+      end
+    end
+
+    if (slot < 2 || model.read_index != model.read_count - 1 || model.step != STEPS - 1)
+      return probe;
+
+    probe.final_pair = 1;
+    probe.zone       = model.zone;
+    probe.row        = slot - 2;
+    probe.pair       = pair;
+    for (int lane = 0; lane < 2; lane++) begin
+      probe.held_words[lane] = model.held_row[lane][pair];
+      for (int parity = 0; parity < 2; parity++) begin
+        probe.held[lane][parity]  = held_clipped[lane][parity][pair];
+        probe.fresh[lane][parity] = pixel_clipped[lane][parity][probe.row][pair];
+        if (probe.row == LIT_ROWS - 1)
+          held_clipped[lane][parity][pair] = probe.fresh[lane][parity];
+      end
+    end
+    return probe;
+  endfunction
+
+  // Records each output beat that the model has just given, and counts
+  // the blend case of every shared pixel with a saturated side
+  function automatic void saturation_after(saturation_probe_t probe);
+    saturation_record_t record;
+    saturated_case_e    kind;
+    logic [31:0]        held;
+    logic [31:0]        result;
+    int                 window;
+
+    if (!probe.final_pair || model.outputs.size() != 2)
+      return;
+
+    window = int'(model.settings.blend_window);
+    for (int lane = 0; lane < 2; lane++) begin
+      record.shared    = probe.row == 0 && probe.zone > 0;
+      record.image_row = 7 * probe.zone + probe.row;
+      for (int parity = 0; parity < 2; parity++) begin
+        record.held[parity]  = record.shared && probe.held[lane][parity];
+        record.fresh[parity] = probe.fresh[lane][parity];
+        held   = probe.held_words[lane][32 * parity +: 32];
+        result = model.outputs[lane].data[32 * parity +: 32];
+
+        kind = SATURATED_CASES;
+        if (record.shared && record.held[parity] && record.fresh[parity])
+          kind = SATURATED_BOTH;
+        else if (record.shared && record.held[parity] && result[31:24] == 8'd0)
+          kind = SATURATED_HELD_BOTH_ZERO;
+        else if (record.shared && record.held[parity] && int'(result[15:0]) < window)
+          kind = SATURATED_HELD_MIXED;
+        else if (record.shared && record.held[parity])
+          kind = SATURATED_HELD_NEW_WINS;
+        else if (record.shared && record.fresh[parity] && held[31:24] == 8'd0)
+          kind = SATURATED_NEW_BOTH_ZERO;
+        else if (record.shared && record.fresh[parity] && int'(held[15:0]) < window)
+          kind = SATURATED_NEW_MIXED;
+        else if (record.shared && record.fresh[parity])
+          kind = SATURATED_NEW_HELD_WINS;
+        else if (record.fresh[parity] && record.image_row == 0)
+          kind = SATURATED_FIRST_ROW;
+        else if (record.fresh[parity] && probe.row == LIT_ROWS - 1)
+          kind = SATURATED_LAST_ROW;
+        if (kind != SATURATED_CASES)
+          saturated_cases[kind] = saturated_cases[kind] + 1;
+      end
+      saturation_records[frame_number].push_back(record);
+    end
+  endfunction
+
+  // A saturated pixel leaves with range 0 and confidence 0, and so does a
+  // shared pixel whose held side is saturated unless the new side wins
+  function automatic void check_saturated(dpe_beat_t beat);
+    saturation_record_t record;
+    logic [31:0]        pixel;
+    int                 frame;
+    int                 index;
+    int                 column;
+
+    frame = scoreboard.current;
+    if (frame < 0 || !saturation_records.exists(frame))
+      return;
+    index = scoreboard.frames[frame].received - 1;
+    if (index < 0 || index >= saturation_records[frame].size())
+      return;
+    record = saturation_records[frame][index];
+
+    for (int parity = 0; parity < 2; parity++) begin
+      pixel  = beat.data[32 * parity +: 32];
+      column = 4 * ((index % BEATS_PER_IMAGE_ROW) / 2) + 2 * (index % 2) + parity;
+      if (record.fresh[parity] && (!record.shared || record.held[parity])) begin
+        saturated_at_ports++;
+        if (pixel[15:0] != 16'd0 || pixel[31:24] != 8'd0)
+          fail($sformatf("frame %0d image row %0d column %0d: saturated pixel leaves with range %0d, confidence %0d",
+                         frame, record.image_row, column, pixel[15:0], pixel[31:24]));
+      end else if (record.held[parity] && pixel[31:24] == 8'd0) begin
+        held_zero_at_ports++;
+        if (pixel[15:0] != 16'd0)
+          fail($sformatf("frame %0d image row %0d column %0d: saturated held pixel passes with range %0d",
+                         frame, record.image_row, column, pixel[15:0]));
+      end
+    end
+  endfunction
+
+  // ============================================================
   // Sensor
   // ============================================================
 
@@ -1127,6 +1321,8 @@
     if (m_axis_tvalid === 1'b1 && m_axis_tready && !core_in_reset && core_reset_plain[1]) begin
       beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
       scoreboard.check(beat);
+      if (track_saturation)
+        check_saturated(beat);
       if (beat.user)
         raster_count = 0;
       check_zone_order();
@@ -2114,6 +2310,118 @@
   endfunction
 
   // ============================================================
+  // Saturated range
+  // ============================================================
+
+  // Finalize of a word with a saturated field and of the same word without
+  function automatic void check_saturated_finalize();
+    dpe_model    scratch;
+    logic [31:0] pixel;
+    logic [63:0] words [3] = '{{16'd1000, 16'd0, 16'd1000, 16'd0},
+                               {16'd1000, 16'd0, 16'd32767, 16'd0},
+                               {16'd1000, 16'h8000, 16'd1000, 16'd0}};
+    scratch = new(CORDIC_ITERATIONS);
+    scratch.settings = base_settings(1, 1);
+    foreach (words[index]) begin
+      pixel = scratch.finalize(words[index], 0);
+      if ((index == 0) != (pixel[15:0] != 16'd0) || (index > 0 && pixel[31:24] != 8'd0) ||
+          pixel[23:16] == 8'd0)
+        fail($sformatf("model: finalize of %h gives range %0d, amplitude %0d, confidence %0d",
+                       words[index], pixel[15:0], pixel[23:16], pixel[31:24]));
+    end
+  endfunction
+
+  // Saturated pixels on both sides of the shared row, in image rows 0 and
+  // 7 ZONES, twelve zones in which every sample clips, an abort after the
+  // shared row has blended and a core reset at the same place
+  task automatic run_sat_range();
+    dpe_settings_t   settings [4];
+    dpe_scene        scenes [4];
+    fault_plan_t     plan;
+    logic [31:0]     value;
+    saturated_case_e case_name;
+
+    check_saturated_finalize();
+
+    // Lit rows 1 to 6 clip in every sample, rows 0 and 7 in about half
+    // the pixels
+    foreach (scenes[index]) begin
+      scenes[index] = new_scene();
+      scenes[index].clip_lit      = 1000;
+      scenes[index].clip_lit_edge = 40;
+      scenes[index].dark_percent  = 10;
+      scene_queue.push_back(scenes[index]);
+    end
+
+    // Wide window, every sample clipped, narrow window, one zone
+    settings[0] = base_settings(2, 1);
+    settings[0].blend_window = 16'hFFFF;
+    settings[1] = base_settings(12, 1);
+    settings[1].sat_level    = 12'd0;
+    settings[2] = base_settings(2, 1);
+    settings[2].blend_window = 16'h000B;
+    settings[3] = base_settings(1, 1);
+
+    plan = '{kind: FAULT_TAG, frame: 0, zone: 1, read_index: 0, step: 7, slot: 5, pair: 50, count: 0};
+    fault_plans.push_back(plan);
+    plan = '{kind: FAULT_MARK, frame: 2, zone: 1, read_index: 0, step: 7, slot: 6, pair: 0, count: 0};
+    fault_plans.push_back(plan);
+    mark_sent        = 0;
+    track_saturation = 1;
+
+    set_timeout(400);
+    write_settings(settings[0]);
+    commit();
+    enable(1);
+
+    // Frame 0 aborts in lit row 3 of its last zone
+    wait_frame_start(0);
+    write_settings(settings[1]);
+    commit();
+
+    // Frame 1 takes SAT_COUNT to its ceiling and past it
+    wait_frame_start(1);
+    axil_read(REG_SAT_COUNT, value);
+    if (value[15:0] !== 16'(model.sat_count) || value[15:0] == 16'hFFFF)
+      fail($sformatf("SAT_COUNT reads %0d before the clipped frame, the model has %0d", value[15:0],
+                     model.sat_count));
+    write_settings(settings[2]);
+    commit();
+
+    wait_frame_start(2);
+    expect_register(REG_SAT_COUNT, 32'h0000_FFFF, 32'h0000_FFFF, "SAT_COUNT after twelve clipped zones");
+    if (model.sat_count != 16'hFFFF)
+      fail($sformatf("SAT_COUNT did not reach its ceiling in the model (%0d)", model.sat_count));
+    write_settings(settings[3]);
+    commit();
+    enable(0);
+
+    // Frame 2 meets a core reset in lit row 4 of its last zone
+    while (!mark_sent)
+      @(posedge clk_pix);
+    @(posedge clk_pix);
+    #0.05;
+    $display("[%0t] core reset in the last zone of frame 2", $realtime);
+    pulse_resets(1, 0, 0);
+    enable(1);
+
+    wait_frame_start(3);
+    enable(0);
+    finish_run();
+
+    $display("saturated pixels checked at the ports: %0d, held ones passed with confidence 0: %0d",
+             saturated_at_ports, held_zero_at_ports);
+    foreach (saturated_cases[kind]) begin
+      case_name = saturated_case_e'(kind);
+      $display("  %-26s %0d", case_name.name(), saturated_cases[kind]);
+      if (saturated_cases[kind] == 0)
+        fail($sformatf("case %s never occurred in this run", case_name.name()));
+    end
+    if (saturated_at_ports == 0 || held_zero_at_ports == 0)
+      fail("no saturated pixel was checked at the ports");
+  endtask
+
+  // ============================================================
   // Resets: each alone, in each cycle of a crossing, all together
   // ============================================================
 
@@ -3017,6 +3325,7 @@
       "fusion":     run_fusion();
       "resets":     run_resets();
       "axil":       run_axil();
+      "sat_range":  run_sat_range();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
 
