--- a/tb/dpe_scene_pkg.sv
+++ b/tb/dpe_scene_pkg.sv
@@ -68,6 +68,12 @@
     // Lit rows 0 and 7 alone, per mille, where not negative
     int clip_lit_edge    = -1;
 
+    // Lit rows in which every even or every odd column clips and the other
+    // columns do not, where not negative. Tap A clips in one step, which
+    // changes from pair to pair.
+    int clip_even_row    = -1;
+    int clip_odd_row     = -1;
+
     // Taps forced to the clip threshold or one below it, per mille
     int edge_level       = 4095;
     int edge_per_mille   = 0;
@@ -99,6 +105,8 @@
       other.shared_percent   = shared_percent;
       other.clip_lit         = clip_lit;
       other.clip_lit_edge    = clip_lit_edge;
+      other.clip_even_row    = clip_even_row;
+      other.clip_odd_row     = clip_odd_row;
       other.clip_guard       = clip_guard;
       other.edge_level       = edge_level;
       other.edge_per_mille   = edge_per_mille;
@@ -277,8 +285,13 @@
       tap_a = ambient + $rtoi(amplitude * (1.0 + wave) / 2.0 + 0.5) + sample_noise(key, column, 0);
       tap_b = ambient + $rtoi(amplitude * (1.0 - wave) / 2.0 + 0.5) + sample_noise(key, column, 1);
       clip_rate = (clip_lit_edge >= 0 && (row == 0 || row == 7)) ? clip_lit_edge : clip_lit;
+      if (row == clip_even_row || row == clip_odd_row)
+        clip_rate = 0;
       tap_a = clamp_tap(forced(key, column, 0, clip_rate, tap_a));
       tap_b = clamp_tap(forced(key, column, 1, clip_rate, tap_b));
+      if (((row == clip_even_row && column % 2 == 0) || (row == clip_odd_row && column % 2 == 1)) &&
+          step == (column / 2) % 8)
+        tap_a = 4095;
     endfunction
 
     // ------------------------------------------------------------
--- a/tb/swiftlet_dpe_tb.sv
+++ b/tb/swiftlet_dpe_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] REG_INTENSITY    = 12'h05C;
   localparam logic [11:0] REG_FRAME_COUNT  = 12'h060;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4450_4531;
+  localparam logic [31:0] ID_VALUE     = 32'h4450_4532;
   localparam logic [31:0] TIMEOUT_RESET = 32'h0000_1000;
 
   // CORDIC depth of the top's default build
@@ -513,12 +513,26 @@
   } saturation_probe_t;
 
   typedef struct {
-    bit shared;
-    bit held [2];
-    bit fresh [2];
-    int image_row;
+    bit          shared;
+    bit          held [2];
+    bit          fresh [2];
+    int          image_row;
+    int          amp_shift;
+    logic [63:0] held_word;
   } saturation_record_t;
 
+  // Amplitude of saturated pixels and of their neighbours, per lane
+  typedef enum int {
+    AMPLITUDE_MARKED,
+    AMPLITUDE_CLEAN_BEFORE,
+    AMPLITUDE_CLEAN_AFTER,
+    AMPLITUDE_SHARED_HELD,
+    AMPLITUDE_SHARED_NEW,
+    AMPLITUDE_SHARED_BOTH,
+    AMPLITUDE_CLEAN_CLAMPED,
+    AMPLITUDE_CASES
+  } amplitude_case_e;
+
   bit                 track_saturation = 0;
   bit                 guard_clipped [2][2][2][PAIRS];
   bit                 pixel_clipped [2][2][LIT_ROWS][PAIRS];
@@ -527,6 +541,11 @@
   int                 saturated_cases [SATURATED_CASES];
   int                 saturated_at_ports   = 0;
   int                 held_zero_at_ports   = 0;
+  int                 amplitude_cases [2][AMPLITUDE_CASES];
+  int                 largest_magnitude    = 0;
+  bit                 lane_previous_valid [2];
+  bit                 lane_previous_saturated [2];
+  logic [7:0]         lane_previous_amplitude [2];
 
   // ============================================================
   // Checks on the ports
@@ -791,6 +810,8 @@
     for (int lane = 0; lane < 2; lane++) begin
       record.shared    = probe.row == 0 && probe.zone > 0;
       record.image_row = 7 * probe.zone + probe.row;
+      record.amp_shift = int'(model.settings.amp_shift);
+      record.held_word = probe.held_words[lane];
       for (int parity = 0; parity < 2; parity++) begin
         record.held[parity]  = record.shared && probe.held[lane][parity];
         record.fresh[parity] = probe.fresh[lane][parity];
@@ -823,14 +844,17 @@
     end
   endfunction
 
-  // A saturated pixel leaves with range 0 and confidence 0, and so does a
-  // shared pixel whose held side is saturated unless the new side wins
+  // A saturated pixel leaves with range 0, amplitude 255 and confidence 0,
+  // and so does a shared pixel whose held side is saturated unless the new
+  // side wins. Where the new side alone is saturated, the held pixel passes
+  // with its own amplitude.
   function automatic void check_saturated(dpe_beat_t beat);
     saturation_record_t record;
     logic [31:0]        pixel;
     int                 frame;
     int                 index;
     int                 column;
+    int                 lane;
 
     frame = scoreboard.current;
     if (frame < 0 || !saturation_records.exists(frame))
@@ -845,16 +869,73 @@
       column = 4 * ((index % BEATS_PER_IMAGE_ROW) / 2) + 2 * (index % 2) + parity;
       if (record.fresh[parity] && (!record.shared || record.held[parity])) begin
         saturated_at_ports++;
-        if (pixel[15:0] != 16'd0 || pixel[31:24] != 8'd0)
-          fail($sformatf("frame %0d image row %0d column %0d: saturated pixel leaves with range %0d, confidence %0d",
-                         frame, record.image_row, column, pixel[15:0], pixel[31:24]));
+        if (pixel[15:0] != 16'd0 || pixel[23:16] != 8'd255 || pixel[31:24] != 8'd0)
+          fail($sformatf("frame %0d image row %0d column %0d: saturated pixel leaves with range %0d, amplitude %0d, confidence %0d",
+                         frame, record.image_row, column, pixel[15:0], pixel[23:16], pixel[31:24]));
       end else if (record.held[parity] && pixel[31:24] == 8'd0) begin
         held_zero_at_ports++;
-        if (pixel[15:0] != 16'd0)
-          fail($sformatf("frame %0d image row %0d column %0d: saturated held pixel passes with range %0d",
-                         frame, record.image_row, column, pixel[15:0]));
+        if (pixel[15:0] != 16'd0 || pixel[23:16] != 8'd255)
+          fail($sformatf("frame %0d image row %0d column %0d: saturated held pixel passes with range %0d, amplitude %0d",
+                         frame, record.image_row, column, pixel[15:0], pixel[23:16]));
+      end else if (record.fresh[parity] && pixel[23:16] != record.held_word[32 * parity + 16 +: 8]) begin
+        fail($sformatf("frame %0d image row %0d column %0d: saturated new pixel gives amplitude %0d, the held pixel has %0d",
+                       frame, record.image_row, column, pixel[23:16], record.held_word[32 * parity + 16 +: 8]));
       end
     end
+
+    lane = index % 2;
+    if (index % BEATS_PER_IMAGE_ROW < 2)
+      lane_previous_valid[lane] = 0;
+    for (int parity = 0; parity < 2; parity++)
+      count_amplitude_case(record, lane, parity, beat.data[32 * parity +: 32]);
+  endfunction
+
+  // The amplitude that a saturated pixel would have without its mark is at
+  // most the largest CORDIC magnitude shifted right by AMP_SHIFT. Where that
+  // is below 255, a mark on the wrong pixel, or none, shows at the port.
+  function automatic bit mark_shows(int amp_shift);
+    return (largest_magnitude >> amp_shift) < 255;
+  endfunction
+
+  // Pixels of a lane leave along a row in the order even, odd, next pair,
+  // as they pass finalize back to back. A clean pixel just before or after a
+  // saturated one, below 255, is where a mark one cycle early or late lands.
+  function automatic void count_amplitude_case(saturation_record_t record, int lane, int parity,
+                                               logic [31:0] pixel);
+    bit         saturated;
+    bit         shows;
+    logic [7:0] amplitude;
+
+    saturated = record.fresh[parity];
+    shows     = mark_shows(record.amp_shift);
+    amplitude = pixel[23:16];
+
+    if (record.shared) begin
+      lane_previous_valid[lane] = 0;
+      if (shows && record.held[parity] && saturated)
+        amplitude_cases[lane][AMPLITUDE_SHARED_BOTH]++;
+      else if (shows && record.held[parity])
+        amplitude_cases[lane][AMPLITUDE_SHARED_HELD]++;
+      else if (shows && saturated)
+        amplitude_cases[lane][AMPLITUDE_SHARED_NEW]++;
+      if (!record.held[parity] && !saturated && amplitude == 8'd255)
+        amplitude_cases[lane][AMPLITUDE_CLEAN_CLAMPED]++;
+      return;
+    end
+
+    if (saturated && shows)
+      amplitude_cases[lane][AMPLITUDE_MARKED]++;
+    if (!saturated && amplitude == 8'd255)
+      amplitude_cases[lane][AMPLITUDE_CLEAN_CLAMPED]++;
+    if (lane_previous_valid[lane] && lane_previous_saturated[lane] && !saturated && amplitude != 8'd255)
+      amplitude_cases[lane][AMPLITUDE_CLEAN_AFTER]++;
+    if (lane_previous_valid[lane] && !lane_previous_saturated[lane] && saturated &&
+        lane_previous_amplitude[lane] != 8'd255)
+      amplitude_cases[lane][AMPLITUDE_CLEAN_BEFORE]++;
+
+    lane_previous_valid[lane]     = 1;
+    lane_previous_saturated[lane] = saturated;
+    lane_previous_amplitude[lane] = amplitude;
   endfunction
 
   // ============================================================
@@ -2329,6 +2410,16 @@
         fail($sformatf("model: finalize of %h gives range %0d, amplitude %0d, confidence %0d",
                        words[index], pixel[15:0], pixel[23:16], pixel[31:24]));
     end
+
+    // At AMP_SHIFT 12 the clean word's amplitude is 1647 >> 12 = 0, and the
+    // saturated ones are marked 255
+    scratch.settings.amp_shift = 4'd12;
+    foreach (words[index]) begin
+      pixel = scratch.finalize(words[index], 0);
+      if (pixel[23:16] != ((index == 0) ? 8'd0 : 8'd255))
+        fail($sformatf("model: finalize of %h at AMP_SHIFT 12 gives amplitude %0d", words[index],
+                       pixel[23:16]));
+    end
   endfunction
 
   // Saturated pixels on both sides of the shared row, in image rows 0 and
@@ -2339,9 +2430,14 @@
     dpe_scene        scenes [4];
     fault_plan_t     plan;
     logic [31:0]     value;
+    logic [15:0]     phase;
+    logic [18:0]     magnitude;
     saturated_case_e case_name;
+    amplitude_case_e amplitude_name;
 
     check_saturated_finalize();
+    cordic(16'h8000, 16'h8000, CORDIC_ITERATIONS, phase, magnitude);
+    largest_magnitude = int'(magnitude);
 
     // Lit rows 1 to 6 clip in every sample, rows 0 and 7 in about half
     // the pixels
@@ -2353,14 +2449,21 @@
       scene_queue.push_back(scenes[index]);
     end
 
+    // In frame 0 saturated and clean pixels alternate along lit rows 2 and
+    // 4, and its AMP_SHIFT leaves every unmarked amplitude below 255
+    scenes[0].clip_even_row = 2;
+    scenes[0].clip_odd_row  = 4;
+
     // Wide window, every sample clipped, narrow window, one zone
     settings[0] = base_settings(2, 1);
     settings[0].blend_window = 16'hFFFF;
+    settings[0].amp_shift    = 4'd9;
     settings[1] = base_settings(12, 1);
     settings[1].sat_level    = 12'd0;
     settings[2] = base_settings(2, 1);
     settings[2].blend_window = 16'h000B;
     settings[3] = base_settings(1, 1);
+    settings[3].amp_shift    = 4'd3;
 
     plan = '{kind: FAULT_TAG, frame: 0, zone: 1, read_index: 0, step: 7, slot: 5, pair: 50, count: 0};
     fault_plans.push_back(plan);
@@ -2419,6 +2522,15 @@
     end
     if (saturated_at_ports == 0 || held_zero_at_ports == 0)
       fail("no saturated pixel was checked at the ports");
+
+    $display("amplitude cases at the ports, lane 0 and lane 1:");
+    for (int kind = 0; kind < AMPLITUDE_CASES; kind++) begin
+      amplitude_name = amplitude_case_e'(kind);
+      $display("  %-26s %0d %0d", amplitude_name.name(), amplitude_cases[0][kind], amplitude_cases[1][kind]);
+      for (int lane = 0; lane < 2; lane++)
+        if (amplitude_cases[lane][kind] == 0)
+          fail($sformatf("case %s never occurred in lane %0d", amplitude_name.name(), lane));
+    end
   endtask
 
   // ============================================================
@@ -2462,6 +2574,7 @@
     repeat (20)
       @(posedge clk_cfg);
     expect_register(REG_DROP_COUNT, 32'd0, 32'h0000_FFFF, "DROP_COUNT after a reset");
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a core or pixel reset");
 
     if (core) begin
       expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0007, "STATUS in the sweep after a core reset");
