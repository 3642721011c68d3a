package avu_model_pkg;

  import avu_pkg::*;

  typedef struct packed {
    logic [7:0]  thresh;
    logic        causal;
    logic [11:0] qbase;
    logic [7:0]  last_group;
  } avu_config_t;

  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  function automatic int popcount64(logic [63:0] bits);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  function automatic longint query_position(avu_config_t settings, int group, int row);
    return longint'(settings.qbase) + 16 * longint'(group) + longint'(row);
  endfunction

  function automatic bit key_visible(avu_config_t settings, int group, int row, int key);
    return !(settings.causal && longint'(key) > query_position(settings, group, row));
  endfunction

  // acc x scale rounded once to bf16, round to nearest even
  function automatic logic [15:0] bf16_scale(int acc, logic [31:0] scale);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    longint      magnitude;
    longint      kept;
    longint      remainder;
    longint      half;
    int          top;
    int          shift;
    int          biased;

    exponent = scale[30:23];
    fraction = scale[22:0];
    sign = scale[31] ^ (acc < 0);

    if (exponent == 8'hFF) begin
      if (fraction != 0 || acc == 0) begin
        return BF16_NAN;
      end
      return {sign, 8'hFF, 7'h00};
    end

    // denormal scales count as zero of their sign
    if (exponent == 8'h00 || acc == 0) begin
      return {sign, 15'h0000};
    end

    magnitude = (acc < 0) ? -longint'(acc) : longint'(acc);
    magnitude = magnitude * longint'({1'b1, fraction});

    top = 0;
    for (int i = 0; i < 63; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end

    // the product has at least 24 significant bits, so shift is never below 16
    shift = top - 7;
    kept = magnitude >>> shift;
    remainder = magnitude & ((longint'(1) <<< shift) - 1);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && kept[0])) begin
      kept = kept + 1;
      if (kept == 256) begin
        kept = 128;
        top = top + 1;
      end
    end

    // the value is kept x 2^(top - 7 + exponent - 150), and |acc| >= 1 with a normal scale keeps biased above 0
    biased = top + int'(exponent) - 150 + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 7'h00};
    end
    return {sign, biased[7:0], kept[6:0]};
  endfunction

  class avu_job;

    avu_config_t settings;
    int groups;

    // flat arrays, value[key * COLUMNS + column] and probability[(group * ROWS + row) * KEYS + key]
    byte          value [];
    byte unsigned probability [];
    logic [31:0]  scale [];

    logic [63:0]  mask [];
    int           pair_row_a [];
    int           pair_row_b [];
    int           pair_tiles [];
    int           group_tiles [];
    int           accumulator [];
    logic [31:0]  result [];

    function new(avu_config_t job_config);
      settings = job_config;
      groups = int'(job_config.last_group) + 1;
      value = new[KEYS * COLUMNS];
      probability = new[groups * ROWS * KEYS];
      scale = new[groups * ROWS];
      mask = new[groups * ROWS];
      pair_row_a = new[groups * PAIRS];
      pair_row_b = new[groups * PAIRS];
      pair_tiles = new[groups * PAIRS];
      group_tiles = new[groups];
      accumulator = new[groups * ROWS * COLUMNS];
      result = new[groups * ROWS * COLUMNS / 2];
      foreach (value[i]) value[i] = 0;
      foreach (probability[i]) probability[i] = 0;
      foreach (scale[i]) scale[i] = 32'h3F80_0000;
    endfunction

    function int result_beats();
      return groups * ROWS * COLUMNS / 2;
    endfunction

    function int probability_beats();
      return groups * ROWS * TILES;
    endfunction

    function void set_probability(int group, int row, int key, byte unsigned p);
      probability[(group * ROWS + row) * KEYS + key] = p;
    endfunction

    function byte unsigned get_probability(int group, int row, int key);
      return probability[(group * ROWS + row) * KEYS + key];
    endfunction

    function void set_value(int key, int column, byte v);
      value[key * COLUMNS + column] = v;
    endfunction

    function byte get_value(int key, int column);
      return value[key * COLUMNS + column];
    endfunction

    function void set_scale(int group, int row, logic [31:0] s);
      scale[group * ROWS + row] = s;
    endfunction

    function logic [31:0] get_scale(int group, int row);
      return scale[group * ROWS + row];
    endfunction

    // link beats
    function logic [511:0] value_beat(int key);
      logic [511:0] beat;
      for (int c = 0; c < COLUMNS; c++) begin
        beat[8 * c +: 8] = value[key * COLUMNS + c];
      end
      return beat;
    endfunction

    function logic [127:0] probability_beat(int beat);
      logic [127:0] data;
      int group = beat / (ROWS * TILES);
      int row = (beat / TILES) % ROWS;
      int tile = beat % TILES;
      for (int i = 0; i < TILE_KEYS; i++) begin
        data[8 * i +: 8] = get_probability(group, row, TILE_KEYS * tile + i);
      end
      return data;
    endfunction

    function logic [31:0] beat_scale(int beat);
      return scale[beat / TILES];
    endfunction

    // survival
    function bit survives(int group, int row, int tile);
      for (int i = 0; i < TILE_KEYS; i++) begin
        int key = TILE_KEYS * tile + i;
        if (key_visible(settings, group, row, key) && get_probability(group, row, key) >= settings.thresh) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // greedy pairing by overlap, lower row on ties
    function void pair_rows(int group);
      bit taken [ROWS];
      int pair = 0;
      foreach (taken[r]) taken[r] = 1'b0;
      group_tiles[group] = 0;
      for (int a = 0; a < ROWS; a++) begin
        int best = -1;
        int best_overlap = -1;
        if (taken[a]) continue;
        taken[a] = 1'b1;
        for (int b = a + 1; b < ROWS; b++) begin
          int overlap;
          if (taken[b]) continue;
          overlap = popcount64(mask[group * ROWS + a] & mask[group * ROWS + b]);
          if (overlap > best_overlap) begin
            best = b;
            best_overlap = overlap;
          end
        end
        taken[best] = 1'b1;
        pair_row_a[group * PAIRS + pair] = a;
        pair_row_b[group * PAIRS + pair] = best;
        pair_tiles[group * PAIRS + pair] = popcount64(mask[group * ROWS + a] | mask[group * ROWS + best]);
        group_tiles[group] += pair_tiles[group * PAIRS + pair];
        pair++;
      end
    endfunction

    function void evaluate();
      for (int g = 0; g < groups; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          logic [63:0] row_mask = '0;
          for (int t = 0; t < TILES; t++) begin
            row_mask[t] = survives(g, r, t);
          end
          mask[g * ROWS + r] = row_mask;
        end
        pair_rows(g);

        // sums over the row's own surviving segments
        for (int r = 0; r < ROWS; r++) begin
          int sum [COLUMNS];
          foreach (sum[c]) sum[c] = 0;
          for (int t = 0; t < TILES; t++) begin
            if (!mask[g * ROWS + r][t]) continue;
            for (int i = 0; i < TILE_KEYS; i++) begin
              int key = TILE_KEYS * t + i;
              int p;
              if (!key_visible(settings, g, r, key)) continue;
              p = int'(get_probability(g, r, key));
              if (p == 0) continue;
              for (int c = 0; c < COLUMNS; c++) begin
                sum[c] += p * int'(value[key * COLUMNS + c]);
              end
            end
          end
          for (int c = 0; c < COLUMNS; c++) begin
            accumulator[(g * ROWS + r) * COLUMNS + c] = sum[c];
          end
        end

        // result beats, row-major, two columns a beat
        for (int r = 0; r < ROWS; r++) begin
          for (int j = 0; j < COLUMNS / 2; j++) begin
            int base = (g * ROWS + r) * COLUMNS;
            result[(g * ROWS + r) * (COLUMNS / 2) + j] = {
              bf16_scale(accumulator[base + 2 * j + 1], get_scale(g, r)),
              bf16_scale(accumulator[base + 2 * j], get_scale(g, r))
            };
          end
        end
      end
    endfunction

    function int tiles_total();
      int total = 0;
      foreach (group_tiles[g]) total += group_tiles[g];
      return total;
    endfunction

  endclass

endpackage
