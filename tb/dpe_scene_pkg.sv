// ============================================================
// dpe_scene_pkg.sv    Sensor scenes for the testbench
// ============================================================

package dpe_scene_pkg;

  localparam real PI = 3.14159265358979;

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a ^ (b * 32'h9E37_79B1);
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  typedef enum int {
    COLUMN_NORMAL,
    COLUMN_BRIGHT,
    COLUMN_DARK,
    COLUMN_STICKY,
    COLUMN_WRAP,
    COLUMN_AXIS_I,
    COLUMN_AXIS_Q,
    COLUMN_ORIGIN
  } dpe_column_kind_e;

  // ============================================================
  // Scene: tap values of every row the sensor reads
  // ============================================================

  class dpe_scene;

    int unsigned seed = 0;

    // Levels in tap counts
    int ambient_low      = 200;
    int ambient_high     = 800;
    int amplitude_low    = 300;
    int amplitude_high   = 1500;
    int noise            = 6;

    // Light on the lit rows alone, which the guard rows do not subtract
    int lit_offset       = 0;

    // Column mix in percent of lit pixels
    int bright_percent   = 0;
    int bright_amplitude = 2000;
    int dark_percent     = 0;
    int dark_ambient     = 3000;
    int sticky_percent   = 0;
    int flip_read        = 0;
    int wrap_percent     = 0;

    // Noise-free columns with zero I, zero Q or both, in percent of columns
    int axis_percent     = 0;

    // Shared rows that differ between the two zones, in percent of their pixels
    int shared_percent   = 0;

    // Taps forced to full scale, per mille
    int clip_lit         = 0;
    int clip_guard       = 0;

    // Taps forced to the clip threshold or one below it, per mille
    int edge_level       = 4095;
    int edge_per_mille   = 0;

    real ratio1          = 4.0;
    real ratio2          = 5.0;

    function new(int unsigned seed = 1);
      this.seed = seed;
    endfunction

    function dpe_scene copy();
      dpe_scene other;
      other = new(seed);
      other.ambient_low      = ambient_low;
      other.ambient_high     = ambient_high;
      other.amplitude_low    = amplitude_low;
      other.amplitude_high   = amplitude_high;
      other.noise            = noise;
      other.lit_offset       = lit_offset;
      other.bright_percent   = bright_percent;
      other.bright_amplitude = bright_amplitude;
      other.dark_percent     = dark_percent;
      other.dark_ambient     = dark_ambient;
      other.sticky_percent   = sticky_percent;
      other.flip_read        = flip_read;
      other.wrap_percent     = wrap_percent;
      other.axis_percent     = axis_percent;
      other.shared_percent   = shared_percent;
      other.clip_lit         = clip_lit;
      other.clip_guard       = clip_guard;
      other.edge_level       = edge_level;
      other.edge_per_mille   = edge_per_mille;
      other.ratio1           = ratio1;
      other.ratio2           = ratio2;
      return other;
    endfunction

    // ------------------------------------------------------------
    // Column properties
    // ------------------------------------------------------------

    function bit quiet_column(int column);
      return (mix(seed ^ 32'h0A11_5E75, column) % 100) < axis_percent;
    endfunction

    function dpe_column_kind_e kind_of(int sensor_row, int column);
      int pick;
      pick = int'(mix(seed ^ 32'h6B1D_0C4E, sensor_row * 1024 + column) % 100);
      if (quiet_column(column)) begin
        case (pick % 4)
          0:       return COLUMN_AXIS_I;
          1:       return COLUMN_AXIS_Q;
          2:       return COLUMN_ORIGIN;
          default: return COLUMN_NORMAL;
        endcase
      end
      if (pick < bright_percent)
        return COLUMN_BRIGHT;
      pick -= bright_percent;
      if (pick < dark_percent)
        return COLUMN_DARK;
      pick -= dark_percent;
      if (pick < sticky_percent)
        return COLUMN_STICKY;
      pick -= sticky_percent;
      if (pick < wrap_percent)
        return COLUMN_WRAP;
      return COLUMN_NORMAL;
    endfunction

    function int ambient_of(int zone, int column);
      int spread;
      spread = ambient_high - ambient_low + 1;
      if (spread < 1)
        spread = 1;
      return ambient_low + int'(mix(seed ^ 32'h3C0F_FEE1, zone * 1024 + column) % spread);
    endfunction

    // Normalized distance, 0 to 1
    function real distance_of(int zone, int sensor_row, int column, dpe_column_kind_e kind);
      real  value;
      int   jitter;
      value  = 0.5 + 0.3 * $sin(column / 61.0 + (seed % 13)) * $cos(sensor_row / 17.0)
             + 0.1 * $sin(column / 7.0 + sensor_row / 5.0);
      jitter = int'(mix(seed ^ 32'h0D15_7A9C, sensor_row * 1024 + column) % 2001) - 1000;
      value  = value + jitter / 40000.0;
      if (kind == COLUMN_WRAP) begin
        jitter = int'(mix(seed, column) % 100);
        value  = 0.0005 + jitter / 400000.0;
        if ((mix(seed ^ zone, sensor_row * 1024 + column) & 1) != 0)
          value = 1.0 - value;
      end
      if (shared_row(sensor_row) && shared_differs(zone, sensor_row, column)) begin
        jitter = int'(mix(seed ^ 32'h51A2_ED00 ^ zone, column) % 2001) - 1000;
        value  = value + jitter / 8000.0;
      end
      return value - $floor(value);
    endfunction

    function bit shared_row(int sensor_row);
      return (sensor_row % 7) == 1 && sensor_row > 1;
    endfunction

    function bit shared_differs(int zone, int sensor_row, int column);
      return (mix(seed ^ 32'h5EED_0001, sensor_row * 1024 + column) % 100) < shared_percent;
    endfunction

    function int amplitude_of(int zone, int sensor_row, int column, dpe_column_kind_e kind);
      int spread;
      int amplitude;
      spread    = amplitude_high - amplitude_low + 1;
      amplitude = amplitude_low + int'(mix(seed ^ 32'hA3B1_7713, sensor_row * 1024 + column) % spread);
      if (kind == COLUMN_BRIGHT || kind == COLUMN_STICKY)
        amplitude = bright_amplitude + int'(mix(seed, sensor_row * 1024 + column) % 200) - 100;
      if (kind == COLUMN_DARK)
        amplitude = 0;
      if (shared_row(sensor_row) && shared_differs(zone, sensor_row, column))
        amplitude = amplitude * int'(mix(seed ^ 32'h7777_0000 ^ zone, column) % 4) / 2;
      return amplitude;
    endfunction

    // ------------------------------------------------------------
    // Tap values
    // ------------------------------------------------------------

    function int sample_noise(int unsigned key, int column, int tap);
      if (noise == 0)
        return 0;
      return int'(mix(key, column * 2 + tap) % (2 * noise + 1)) - noise;
    endfunction

    function int forced(int unsigned key, int column, int tap, int per_mille_clip, int value);
      int unsigned pick;
      pick = mix(key ^ 32'hC11F_F00D, column * 2 + tap) % 1000;
      if (pick < per_mille_clip)
        return 4095;
      pick = mix(key ^ 32'hED6E_0000, column * 2 + tap) % 1000;
      if (pick < edge_per_mille)
        return ((pick & 1) != 0) ? edge_level : edge_level - 1;
      return value;
    endfunction

    function int clamp_tap(int value);
      if (value < 0)
        return 0;
      if (value > 4095)
        return 4095;
      return value;
    endfunction

    function void guard_taps(int zone, int read_index, int step, int guard_row, int column,
                             output int tap_a, output int tap_b);
      int unsigned key;
      int          ambient;
      ambient = ambient_of(zone, column);
      if (quiet_column(column)) begin
        tap_a = ambient;
        tap_b = ambient;
        return;
      end
      key   = mix(seed, (zone << 20) | (read_index << 16) | (step << 12) | (guard_row << 8));
      tap_a = clamp_tap(forced(key, column, 0, clip_guard, ambient + sample_noise(key, column, 0)));
      tap_b = clamp_tap(forced(key, column, 1, clip_guard, ambient + sample_noise(key, column, 1)));
    endfunction

    function void lit_taps(int zone, int read_index, int step, int row, int column,
                           output int tap_a, output int tap_b);
      dpe_column_kind_e kind;
      int unsigned      key;
      int               sensor_row;
      int               ambient;
      int               amplitude;
      real              phase;
      real              wave;

      sensor_row = 7 * zone + 1 + row;
      kind       = kind_of(sensor_row, column);
      ambient    = ambient_of(zone, column);
      amplitude  = amplitude_of(zone, sensor_row, column, kind);
      phase      = 2.0 * PI * ((step < 4) ? ratio1 : ratio2) * distance_of(zone, sensor_row, column, kind);
      if (kind == COLUMN_STICKY && read_index >= flip_read)
        phase = phase + PI;
      wave = $cos(phase - (step % 4) * PI / 2.0);

      if ((kind == COLUMN_AXIS_I || kind == COLUMN_ORIGIN) && (step % 2) == 0)
        wave = 0.0;
      if ((kind == COLUMN_AXIS_Q || kind == COLUMN_ORIGIN) && (step % 2) == 1)
        wave = 0.0;

      if (quiet_column(column)) begin
        tap_a = clamp_tap(ambient + $rtoi(amplitude * (1.0 + wave) / 2.0 + 0.5));
        tap_b = clamp_tap(ambient + $rtoi(amplitude * (1.0 - wave) / 2.0 + 0.5));
        if (tap_a >= 4095 || tap_b >= 4095) begin
          tap_a = 4094;
          tap_b = 4094;
        end
        return;
      end

      if (kind == COLUMN_DARK)
        ambient = dark_ambient;
      key   = mix(seed ^ 32'h00F0_0D00, (zone << 20) | (read_index << 16) | (step << 12) | (row << 8));
      ambient = ambient + lit_offset;
      tap_a = ambient + $rtoi(amplitude * (1.0 + wave) / 2.0 + 0.5) + sample_noise(key, column, 0);
      tap_b = ambient + $rtoi(amplitude * (1.0 - wave) / 2.0 + 0.5) + sample_noise(key, column, 1);
      tap_a = clamp_tap(forced(key, column, 0, clip_lit, tap_a));
      tap_b = clamp_tap(forced(key, column, 1, clip_lit, tap_b));
    endfunction

    // ------------------------------------------------------------
    // Digest
    // ------------------------------------------------------------

    // CRC-32 (reflected, polynomial 0xEDB88320) of the first zone's samples:
    // every beat of read 0, steps 0 and 1, all ten row slots and every pair,
    // twelve bytes a beat. Two scenes that differ in any generator that the
    // seed drives give different digests.
    function int unsigned digest(int pairs);
      int unsigned crc;
      logic [95:0] data;
      crc = 32'hFFFF_FFFF;
      for (int step = 0; step < 2; step++)
        for (int slot = 0; slot < 10; slot++)
          for (int pair = 0; pair < pairs; pair++) begin
            data = beat(0, 0, step, slot, pair);
            for (int octet = 0; octet < 12; octet++) begin
              crc = crc ^ {24'd0, data[8 * octet +: 8]};
              for (int bit_index = 0; bit_index < 8; bit_index++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
          end
      return ~crc;
    endfunction

    // Beat of four pixels; slot 0 and 1 are the guard rows, 2 to 9 the lit rows
    function logic [95:0] beat(int zone, int read_index, int step, int slot, int pair);
      logic [95:0] data;
      int          tap_a;
      int          tap_b;
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (slot < 2)
          guard_taps(zone, read_index, step, slot, 4 * pair + pixel, tap_a, tap_b);
        else
          lit_taps(zone, read_index, step, slot - 2, 4 * pair + pixel, tap_a, tap_b);
        data[24 * pixel +: 12]      = 12'(tap_a);
        data[24 * pixel + 12 +: 12] = 12'(tap_b);
      end
      return data;
    endfunction

  endclass

endpackage
