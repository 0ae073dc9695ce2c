// ============================================================
// dpe_model_pkg.sv    Bit-exact reference model of Swiftlet-DPE
// ============================================================

package dpe_model_pkg;

  // ============================================================
  // Sizes and codes
  // ============================================================

  localparam int PAIRS          = 160;
  localparam int LIT_ROWS       = 8;
  localparam int STEPS          = 8;
  localparam int ROW_SLOTS      = 10;
  localparam int PIXELS_PER_BANK = LIT_ROWS * PAIRS;
  localparam int MAX_ZONES      = 68;
  localparam int MAX_READS      = 16;
  localparam int BEATS_PER_IMAGE_ROW = 2 * PAIRS;

  localparam int FIELD_MAX      = 32767;
  localparam int FIELD_INVALID  = -32768;

  localparam int ERROR_TAG         = 0;
  localparam int ERROR_ROW_LENGTH  = 1;
  localparam int ERROR_PIX_RESET   = 2;
  localparam int ERROR_TIMEOUT     = 3;
  localparam int ERROR_OUTPUT_LOST = 4;

  localparam int BEAT_IGNORED = -1;
  localparam int BEAT_OK      = 0;
  localparam int BEAT_FAULT   = 1;

  // round(1048576 * atan(2^-i) / (2 * pi)), half up
  localparam int ATAN_TABLE [18] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
                                     326, 163, 81, 41, 20, 10, 5, 3, 1};

  // ============================================================
  // Register settings
  // ============================================================

  typedef struct packed {
    logic [6:0]   zones;
    logic [4:0]   reads;
    logic [11:0]  sat_level;
    logic [3:0]   m1;
    logic [3:0]   m2;
    logic [15:0]  range_scale;
    logic [127:0] unwrap_table;
    logic [15:0]  blend_window;
    logic [3:0]   amp_shift;
    logic [3:0]   conf_shift;
    logic [7:0]   bg_weight;
  } dpe_settings_t;

  function automatic dpe_settings_t settings_at_reset();
    dpe_settings_t settings;
    settings.zones        = 7'd68;
    settings.reads        = 5'd16;
    settings.sat_level    = 12'd4095;
    settings.m1           = 4'd4;
    settings.m2           = 4'd5;
    settings.range_scale  = 16'h3333;
    settings.unwrap_table = '0;
    settings.blend_window = 16'h0400;
    settings.amp_shift    = 4'd4;
    settings.conf_shift   = 4'd4;
    settings.bg_weight    = 8'h10;
    return settings;
  endfunction

  function automatic int zones_in_use(dpe_settings_t settings);
    if (settings.zones == 0)
      return 1;
    if (settings.zones > MAX_ZONES)
      return MAX_ZONES;
    return int'(settings.zones);
  endfunction

  function automatic int reads_in_use(dpe_settings_t settings);
    if (settings.reads == 0)
      return 1;
    if (settings.reads > MAX_READS)
      return MAX_READS;
    return int'(settings.reads);
  endfunction

  // ============================================================
  // Pixel tag
  // ============================================================

  function automatic logic [15:0] make_tag(bit start_of_row, bit guard, int row, int step,
                                           int read_index, int zone);
    return {start_of_row, guard, 3'(row), 3'(step), 4'(read_index), 4'(zone)};
  endfunction

  // ============================================================
  // Background
  // ============================================================

  function automatic logic [13:0] guard_first(logic [11:0] raw, logic [11:0] sat_level);
    return {raw >= sat_level, 1'b0, raw};
  endfunction

  function automatic logic [13:0] guard_second(logic [13:0] field, logic [11:0] raw,
                                               logic [11:0] sat_level);
    logic [12:0] sum;
    sum = field[12:0] + 13'(raw);
    return {field[13] | (raw >= sat_level), sum};
  endfunction

  typedef struct {
    int difference;
    int total;
    bit invalid;
    bit clipped_lit;
    bit clipped_guard;
    int background;
  } dpe_sample_t;

  function automatic dpe_sample_t lit_sample(logic [11:0] tap_a, logic [11:0] tap_b,
                                             logic [13:0] field_a, logic [13:0] field_b,
                                             logic [11:0] sat_level);
    dpe_sample_t sample;
    int a;
    int b;
    a = int'(tap_a) - int'(field_a[12:0] >> 1);
    b = int'(tap_b) - int'(field_b[12:0] >> 1);
    sample.difference    = a - b;
    sample.total         = a + b;
    sample.clipped_lit   = (tap_a >= sat_level) || (tap_b >= sat_level);
    sample.clipped_guard = field_a[13] || field_b[13];
    sample.invalid       = sample.clipped_lit || sample.clipped_guard;
    sample.background    = int'(field_a[12:0]) + int'(field_b[12:0]);
    return sample;
  endfunction

  // ============================================================
  // Accumulator field update
  // ============================================================

  function automatic logic [15:0] accumulate(logic [15:0] field, int contribution, bit invalid);
    int value;
    value = int'(signed'(field));
    if (value == FIELD_INVALID)
      return field;
    if (invalid)
      return 16'h8000;
    if (value == FIELD_MAX || value == -FIELD_MAX)
      return field;
    value = value + contribution;
    if (value > FIELD_MAX)
      value = FIELD_MAX;
    if (value < -FIELD_MAX)
      value = -FIELD_MAX;
    return 16'(value);
  endfunction

  function automatic bit field_flagged(logic [15:0] field);
    int value;
    value = int'(signed'(field));
    return value == FIELD_MAX || value == -FIELD_MAX || value == FIELD_INVALID;
  endfunction

  // ============================================================
  // Vectoring CORDIC with quadrant stage
  // ============================================================

  function automatic void cordic(input logic [15:0] i_in, input logic [15:0] q_in,
                                 input int iterations,
                                 output logic [15:0] phase, output logic [18:0] magnitude);
    logic signed [22:0] x;
    logic signed [22:0] y;
    logic signed [22:0] x_shifted;
    logic signed [22:0] y_shifted;
    logic [19:0]        z;

    // Four fraction bits below the input, and a start angle of 8 that
    // rounds the 16-bit phase taken from z[19:4]
    x = {{3{i_in[15]}}, i_in, 4'd0};
    y = {{3{q_in[15]}}, q_in, 4'd0};
    z = 20'h00008;
    if (i_in[15]) begin
      x = -x;
      y = -y;
      z = 20'h80008;
    end

    for (int n = 0; n < iterations; n++) begin
      x_shifted = x >>> n;
      y_shifted = y >>> n;
      if (!y[22]) begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + 20'(ATAN_TABLE[n]);
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - 20'(ATAN_TABLE[n]);
      end
    end

    phase     = z[19:4];
    magnitude = x[22:4];
  endfunction

  // ============================================================
  // Two-frequency unwrap
  // ============================================================

  function automatic logic [15:0] unwrap(logic [15:0] phase1, logic [15:0] phase2,
                                         dpe_settings_t settings);
    int        error;
    int        index;
    logic [3:0] interval;
    longint    extended;
    error    = int'(settings.m2) * int'(phase1) - int'(settings.m1) * int'(phase2);
    index    = ((error + 32768) >>> 16) & 31;
    interval = settings.unwrap_table[4 * index +: 4];
    extended = longint'(interval) * 65536 + longint'(phase1);
    return 16'((extended * longint'(settings.range_scale)) >> 20);
  endfunction

  // ============================================================
  // Confidence
  // ============================================================

  function automatic void confidence(input logic [18:0] magnitude1, input logic [18:0] magnitude2,
                                     input int background, input bit saturated,
                                     input dpe_settings_t settings,
                                     output logic [7:0] amplitude, output logic [7:0] conf);
    int mean;
    int scaled;
    int value;
    mean   = (int'(magnitude1) + int'(magnitude2)) >> 1;
    scaled = mean >> settings.amp_shift;
    amplitude = (scaled > 255) ? 8'd255 : 8'(scaled);
    value  = (mean >> settings.conf_shift) - ((background * int'(settings.bg_weight)) >> 6);
    if (value < 0)
      value = 0;
    if (value > 255)
      value = 255;
    conf = saturated ? 8'd0 : 8'(value);
  endfunction

  // ============================================================
  // Shared-row blend
  // ============================================================

  typedef enum int {
    BLEND_BOTH_ZERO,
    BLEND_MIXED,
    BLEND_HELD_WINS,
    BLEND_NEW_WINS,
    BLEND_TIE
  } dpe_blend_kind_e;

  function automatic logic [31:0] blend(logic [31:0] held, logic [31:0] fresh,
                                        logic [15:0] window, output dpe_blend_kind_e kind);
    int range_held;
    int range_new;
    int amp_held;
    int amp_new;
    int conf_held;
    int conf_new;
    int distance;
    int weight;
    int range_out;
    int amp_out;
    int conf_out;

    range_held = int'(held[15:0]);
    range_new  = int'(fresh[15:0]);
    amp_held   = int'(held[23:16]);
    amp_new    = int'(fresh[23:16]);
    conf_held  = int'(held[31:24]);
    conf_new   = int'(fresh[31:24]);

    if (conf_held == 0 && conf_new == 0) begin
      kind = BLEND_BOTH_ZERO;
      return held;
    end

    distance = range_new - range_held;
    if (distance < 0)
      distance = -distance;
    if (distance < int'(window)) begin
      kind      = BLEND_MIXED;
      weight    = (conf_new * 256) / (conf_held + conf_new);
      range_out = range_held + (((range_new - range_held) * weight) >>> 8);
      amp_out   = amp_held + (((amp_new - amp_held) * weight) >>> 8);
      conf_out  = (conf_new > conf_held) ? conf_new : conf_held;
      return {8'(conf_out), 8'(amp_out), 16'(range_out)};
    end

    if (conf_new > conf_held) begin
      kind = BLEND_NEW_WINS;
      return fresh;
    end
    kind = (conf_new == conf_held) ? BLEND_TIE : BLEND_HELD_WINS;
    return held;
  endfunction

  // ============================================================
  // Output beat
  // ============================================================

  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } dpe_beat_t;

  // ============================================================
  // Coverage of numeric cases
  // ============================================================

  typedef enum int {
    COVER_QUADRANT_1,
    COVER_QUADRANT_2,
    COVER_QUADRANT_3,
    COVER_QUADRANT_4,
    COVER_AXIS_I_ZERO,
    COVER_AXIS_Q_ZERO,
    COVER_ORIGIN,
    COVER_FIELD_SATURATED,
    COVER_FIELD_INVALID,
    COVER_STICKY_HOLD,
    COVER_CLIP_LIT,
    COVER_CLIP_GUARD,
    COVER_SAT_PIXEL,
    COVER_CONF_FULL,
    COVER_AMP_FULL,
    COVER_BLEND_BOTH_ZERO,
    COVER_BLEND_MIXED,
    COVER_BLEND_HELD_WINS,
    COVER_BLEND_NEW_WINS,
    COVER_BLEND_TIE,
    COVER_BLEND_WRAPPED,
    COVER_KINDS
  } dpe_cover_e;

  // ============================================================
  // Block model
  // ============================================================

  class dpe_model;

    dpe_settings_t settings;
    int            iterations = 0;

    // Memories
    logic [63:0] background  [2][PAIRS];
    logic [63:0] accumulator [2][2][PIXELS_PER_BANK];
    logic [63:0] held_row    [2][PAIRS];

    // Position in the open zone
    bit          zone_open  = 0;
    int          zone       = 0;
    int          zone_count = 0;
    int          read_count = 0;
    int          read_index = 0;
    int          step       = 0;
    int          slot       = 0;
    int          beat_index = 0;

    // Status counters
    int unsigned clip_count = 0;
    int unsigned sat_count  = 0;
    longint      lane_intensity [2];
    logic [31:0] intensity  = '0;

    // Results
    int          fault_error = 0;
    dpe_beat_t   outputs[$];
    int unsigned coverage [COVER_KINDS];
    string       fault_text;

    function new(int iterations = 16);
      this.iterations = iterations;
      settings = settings_at_reset();
      reset();
      foreach (coverage[kind])
        coverage[kind] = 0;
    endfunction

    function dpe_model copy();
      dpe_model other;
      other = new(iterations);
      other.settings        = settings;
      other.background      = background;
      other.accumulator     = accumulator;
      other.held_row        = held_row;
      other.zone_open       = zone_open;
      other.zone            = zone;
      other.zone_count      = zone_count;
      other.read_count      = read_count;
      other.read_index      = read_index;
      other.step            = step;
      other.slot            = slot;
      other.beat_index      = beat_index;
      other.clip_count      = clip_count;
      other.sat_count       = sat_count;
      other.lane_intensity  = lane_intensity;
      other.intensity       = intensity;
      other.coverage        = coverage;
      return other;
    endfunction

    // Core reset: counters clear and the accumulators are swept
    function void reset();
      sweep();
      foreach (background[lane, pair])
        background[lane][pair] = '0;
      foreach (held_row[lane, pair])
        held_row[lane][pair] = '0;
      zone_open       = 0;
      clip_count      = 0;
      sat_count       = 0;
      intensity       = '0;
      outputs.delete();
    endfunction

    function void sweep();
      foreach (accumulator[lane, parity, index])
        accumulator[lane][parity][index] = '0;
    endfunction

    function void start_frame(dpe_settings_t frame_settings);
      settings   = frame_settings;
      zone_count = zones_in_use(settings);
      read_count = reads_in_use(settings);
    endfunction

    function void start_zone(int zone_number);
      zone              = zone_number;
      zone_open         = 1;
      read_index        = 0;
      step              = 0;
      slot              = 0;
      beat_index        = 0;
      lane_intensity[0] = 0;
      lane_intensity[1] = 0;
    endfunction

    // Frame abort: zone closed, accumulators swept
    function void abort();
      zone_open = 0;
      sweep();
    endfunction

    function logic [15:0] expected_tag();
      bit guard;
      guard = slot < 2;
      return make_tag(beat_index == 0, guard, guard ? slot : slot - 2, step, read_index, zone);
    endfunction

    // One beat accepted by the block. Returns BEAT_IGNORED outside an open zone,
    // BEAT_OK, or BEAT_FAULT with the ERROR bit of the abort in fault_error.
    function int push_beat(logic [15:0] tag, logic [95:0] data);
      logic [15:0] expected;
      if (!zone_open)
        return BEAT_IGNORED;

      // The start-of-row bit alone decides a row-length fault
      expected = expected_tag();
      if (tag[15] != expected[15]) begin
        fault_text = $sformatf("row length: tag %h after %0d beats of the row", tag, beat_index);
        abort();
        fault_error = ERROR_ROW_LENGTH;
        return BEAT_FAULT;
      end
      if (tag != expected) begin
        fault_text = $sformatf("tag %h where %h was due", tag, expected);
        abort();
        fault_error = ERROR_TAG;
        return BEAT_FAULT;
      end

      process_beat(data);
      advance();
      return BEAT_OK;
    endfunction

    function void advance();
      beat_index++;
      if (beat_index < PAIRS)
        return;
      beat_index = 0;
      slot++;
      if (slot < ROW_SLOTS)
        return;
      slot = 0;
      step++;
      if (step < STEPS)
        return;
      step = 0;
      read_index++;
      if (read_index < read_count)
        return;
      complete_zone();
    endfunction

    function void complete_zone();
      longint total;
      total = lane_intensity[0] + lane_intensity[1];
      intensity = (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(total);
      zone_open = 0;
    endfunction

    // ------------------------------------------------------------
    // Beat processing
    // ------------------------------------------------------------

    function void process_beat(logic [95:0] data);
      logic [11:0] taps [2][2][2];
      logic [63:0] pixels [2];
      bit          final_read;

      for (int lane = 0; lane < 2; lane++)
        for (int parity = 0; parity < 2; parity++) begin
          taps[lane][parity][0] = data[24 * (2 * lane + parity) +: 12];
          taps[lane][parity][1] = data[24 * (2 * lane + parity) + 12 +: 12];
        end

      final_read = (read_index == read_count - 1) && (step == STEPS - 1);

      for (int lane = 0; lane < 2; lane++) begin
        if (slot == 0)
          guard_row_first(lane, taps[lane]);
        else if (slot == 1)
          guard_row_second(lane, taps[lane]);
        else
          pixels[lane] = lit_pair(lane, taps[lane], final_read);
      end

      if (slot >= 2 && final_read)
        emit_pair(pixels);
    endfunction

    function void guard_row_first(int lane, logic [11:0] taps [2][2]);
      logic [63:0] word;
      word = '0;
      for (int parity = 0; parity < 2; parity++)
        for (int tap = 0; tap < 2; tap++)
          word[14 * (2 * parity + tap) +: 14] = guard_first(taps[parity][tap], settings.sat_level);
      background[lane][beat_index] = word;
    endfunction

    function void guard_row_second(int lane, logic [11:0] taps [2][2]);
      logic [63:0] word;
      word = background[lane][beat_index];
      for (int parity = 0; parity < 2; parity++)
        for (int tap = 0; tap < 2; tap++)
          word[14 * (2 * parity + tap) +: 14] =
            guard_second(word[14 * (2 * parity + tap) +: 14], taps[parity][tap], settings.sat_level);
      word[63:56] = '0;
      background[lane][beat_index] = word;
    endfunction

    function logic [63:0] lit_pair(int lane, logic [11:0] taps [2][2], bit final_read);
      logic [63:0] word;
      logic [63:0] result;
      logic [15:0] field;
      dpe_sample_t sample;
      int          row;
      int          index;
      int          field_index;
      int          contribution;

      row         = slot - 2;
      index       = PAIRS * row + beat_index;
      field_index = 2 * (step >> 2) + (step & 1);
      result      = '0;

      for (int parity = 0; parity < 2; parity++) begin
        sample = lit_sample(taps[parity][0], taps[parity][1],
                            background[lane][beat_index][28 * parity +: 14],
                            background[lane][beat_index][28 * parity + 14 +: 14],
                            settings.sat_level);

        if (sample.invalid) begin
          if (clip_count < 16'hFFFF)
            clip_count++;
          if (sample.clipped_lit)
            coverage[COVER_CLIP_LIT]++;
          if (sample.clipped_guard)
            coverage[COVER_CLIP_GUARD]++;
        end else if (sample.total > 0) begin
          lane_intensity[lane] += sample.total;
          if (lane_intensity[lane] > 64'hFFFF_FFFF)
            lane_intensity[lane] = 64'hFFFF_FFFF;
        end

        contribution = (step & 2) ? -sample.difference : sample.difference;
        word  = accumulator[lane][parity][index];
        field = word[16 * field_index +: 16];
        if (!sample.invalid && contribution != 0 && field != 16'h8000 &&
            (int'(signed'(field)) == FIELD_MAX || int'(signed'(field)) == -FIELD_MAX) &&
            ((contribution < 0) == (int'(signed'(field)) > 0)))
          coverage[COVER_STICKY_HOLD]++;
        word[16 * field_index +: 16] = accumulate(field, contribution, sample.invalid);

        if (final_read) begin
          result[32 * parity +: 32] = finalize(word, sample.background);
          accumulator[lane][parity][index] = '0;
        end else begin
          accumulator[lane][parity][index] = word;
        end
      end
      return result;
    endfunction

    // ------------------------------------------------------------
    // Finalize: CORDIC, unwrap, confidence
    // ------------------------------------------------------------

    function logic [31:0] finalize(logic [63:0] word, int background_sum);
      logic [15:0] phase1;
      logic [15:0] phase2;
      logic [18:0] magnitude1;
      logic [18:0] magnitude2;
      logic [15:0] range_value;
      logic [7:0]  amplitude;
      logic [7:0]  conf;
      bit          saturated;

      saturated = 0;
      for (int field_index = 0; field_index < 4; field_index++) begin
        if (field_flagged(word[16 * field_index +: 16]))
          saturated = 1;
        if (word[16 * field_index +: 16] == 16'h8000)
          coverage[COVER_FIELD_INVALID]++;
        else if (field_flagged(word[16 * field_index +: 16]))
          coverage[COVER_FIELD_SATURATED]++;
      end
      cover_vector(word[15:0], word[31:16]);
      cover_vector(word[47:32], word[63:48]);

      cordic(word[15:0], word[31:16], iterations, phase1, magnitude1);
      cordic(word[47:32], word[63:48], iterations, phase2, magnitude2);
      range_value = unwrap(phase1, phase2, settings);
      confidence(magnitude1, magnitude2, background_sum, saturated, settings, amplitude, conf);

      if (saturated) begin
        coverage[COVER_SAT_PIXEL]++;
        if (sat_count < 16'hFFFF)
          sat_count++;
      end
      if (conf == 8'd255)
        coverage[COVER_CONF_FULL]++;
      if (amplitude == 8'd255)
        coverage[COVER_AMP_FULL]++;
      return {conf, amplitude, range_value};
    endfunction

    function void cover_vector(logic [15:0] i_value, logic [15:0] q_value);
      int i_signed;
      int q_signed;
      i_signed = int'(signed'(i_value));
      q_signed = int'(signed'(q_value));
      if (i_signed == 0 && q_signed == 0)
        coverage[COVER_ORIGIN]++;
      else if (i_signed == 0)
        coverage[COVER_AXIS_I_ZERO]++;
      else if (q_signed == 0)
        coverage[COVER_AXIS_Q_ZERO]++;
      else if (i_signed > 0 && q_signed > 0)
        coverage[COVER_QUADRANT_1]++;
      else if (i_signed < 0 && q_signed > 0)
        coverage[COVER_QUADRANT_2]++;
      else if (i_signed < 0)
        coverage[COVER_QUADRANT_3]++;
      else
        coverage[COVER_QUADRANT_4]++;
    endfunction

    // ------------------------------------------------------------
    // Fusion and raster output
    // ------------------------------------------------------------

    function void emit_pair(logic [63:0] pixels [2]);
      logic [63:0]      data;
      dpe_blend_kind_e  kind;
      int               row;
      bit               last_zone;
      dpe_beat_t        beat;

      row       = slot - 2;
      last_zone = (zone == zone_count - 1);

      for (int lane = 0; lane < 2; lane++) begin
        data = pixels[lane];

        if (row == 0 && zone > 0) begin
          for (int parity = 0; parity < 2; parity++) begin
            data[32 * parity +: 32] = blend(held_row[lane][beat_index][32 * parity +: 32],
                                            pixels[lane][32 * parity +: 32],
                                            settings.blend_window, kind);
            cover_blend(kind, held_row[lane][beat_index][32 * parity +: 16],
                        pixels[lane][32 * parity +: 16]);
          end
        end

        if (row == LIT_ROWS - 1 && !last_zone) begin
          held_row[lane][beat_index] = data;
        end else begin
          beat.user = (zone == 0) && (row == 0) && (beat_index == 0) && (lane == 0);
          beat.last = (lane == 1) && (beat_index == PAIRS - 1);
          beat.data = data;
          outputs.push_back(beat);
        end
      end
    endfunction

    function void cover_blend(dpe_blend_kind_e kind, logic [15:0] range_held, logic [15:0] range_new);
      int distance;
      case (kind)
        BLEND_BOTH_ZERO: coverage[COVER_BLEND_BOTH_ZERO]++;
        BLEND_MIXED:     coverage[COVER_BLEND_MIXED]++;
        BLEND_HELD_WINS: coverage[COVER_BLEND_HELD_WINS]++;
        BLEND_NEW_WINS:  coverage[COVER_BLEND_NEW_WINS]++;
        default:         coverage[COVER_BLEND_TIE]++;
      endcase
      distance = int'(range_new) - int'(range_held);
      if (kind != BLEND_BOTH_ZERO && kind != BLEND_MIXED && (distance > 32768 || distance < -32768))
        coverage[COVER_BLEND_WRAPPED]++;
    endfunction

  endclass

endpackage
