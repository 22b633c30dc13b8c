// Stimulus, output checks, register mirror and core-state accounts of the testbench
package bt_checker_pkg;
  import bt_pkg::*;
  import bt_reference_pkg::*;

  localparam int RING = 128;
  localparam int LAG = 16;
  localparam int BUSY_SPAN = 63;
  localparam int TABLE = 4096;
  localparam int RESERVED = 4;
  localparam int EVENTS = 1024;
  localparam int SETS = 16;
  localparam int XFERS = 64;
  localparam int MAX_HYPOTHESES = 256;
  localparam int MAX_ERRORS = 12;
  localparam int CASE_LINES = 4096;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_COMMIT = 'h00C;
  localparam int ADDR_PERIOD = 'h010;
  localparam int ADDR_INIT = 'h014;
  localparam int ADDR_FLOOR = 'h018;
  localparam int ADDR_TARGET = 'h01C;
  localparam int ADDR_UPDATES = 'h040;
  localparam int ADDR_SKIPS = 'h044;
  localparam int ADDR_ENGINE = 'h048;
  localparam int ADDR_CORE_PERIOD = 'h04C;
  localparam int ADDR_WEIGHT = 'h050;
  localparam int ADDR_SHADOW_INV = 'h080;
  localparam int ADDR_FACTOR = 'h0B0;
  localparam int ADDR_STAGE_FFE = 'h100;
  localparam int ADDR_STAGE_INV = 'h140;
  localparam int ADDR_STAGE_THR = 'h180;

  // sample sources
  localparam int DATA_IDLE = 0;
  localparam int DATA_PAM4 = 1;
  localparam int DATA_RANDOM = 2;
  localparam int DATA_ZERO = 3;
  localparam int DATA_CASE = 4;
  localparam int DATA_CASE_ALIGNED = 5;
  localparam int DATA_CONSTANT = 6;
  localparam int DATA_MATCHED = 7;
  localparam int DATA_STEERED = 8;

  // model sets, by number
  localparam int SET_RESET = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;

  class Checker;
    string test_name = "";
    bit    debug = 0;
    // A commit lands on the first edge at which the two-flop synchronizer shows
    // the request, two edges after the first core edge after COMMIT, unless a
    // swap window defers it. Slack widens that for a study.
    int    commit_slack = 0;
    int    errors = 0;
    real   half_ns = 0.444;

    // ------------------------------------------------------------------ reporting

    function void fail(string message);
      errors++;
      $display("ERROR at %0t, core edge %0d: %s", $time, edge_no, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("note at core edge %0d: %s", edge_no, message);
    endfunction

    // xorshift generators for data and sequence
    longint unsigned data_state = 64'h9E3779B97F4A7C15;
    longint unsigned test_state = 64'hD1B54A32D192ED03;

    function void seed_with(int seed);
      data_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
      test_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
      for (int n = 0; n < 8; n++) begin
        void'(data_random());
        void'(test_random());
      end
    endfunction

    function int unsigned data_random();
      data_state ^= data_state << 13;
      data_state ^= data_state >> 7;
      data_state ^= data_state << 17;
      return data_state[40:9];
    endfunction

    function int unsigned test_random();
      test_state ^= test_state << 13;
      test_state ^= test_state >> 7;
      test_state ^= test_state << 17;
      return test_state[40:9];
    endfunction

    function int pick(int low, int high);
      return low + int'(test_random() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------ coefficient groups

    int ffe_table [TABLE][3][TAPS];
    int inv_table [TABLE][9];
    int thr_table [TABLE][9];
    int ffe_used = RESERVED;
    int inv_used = RESERVED;
    int thr_used = RESERVED;

    // sets by number
    int set_ffe [SETS][3][TAPS];
    int set_inv [SETS][9];
    int set_thr [SETS][9];

    function int next_index(int used);
      return (used + 1 >= TABLE) ? RESERVED : used + 1;
    endfunction

    function int add_ffe(int values[3][TAPS]);
      int index = ffe_used;
      for (int n = 0; n < RESERVED; n++) if (ffe_table[n] == values) return n;
      if (ffe_table[(ffe_used == RESERVED) ? TABLE - 1 : ffe_used - 1] == values)
        return (ffe_used == RESERVED) ? TABLE - 1 : ffe_used - 1;
      ffe_table[index] = values;
      ffe_used = next_index(ffe_used);
      return index;
    endfunction

    function int add_inv(int values[9]);
      int index = inv_used;
      for (int n = 0; n < RESERVED; n++) if (inv_table[n] == values) return n;
      if (inv_table[(inv_used == RESERVED) ? TABLE - 1 : inv_used - 1] == values)
        return (inv_used == RESERVED) ? TABLE - 1 : inv_used - 1;
      inv_table[index] = values;
      inv_used = next_index(inv_used);
      return index;
    endfunction

    function int add_thr(int values[9]);
      int index = thr_used;
      for (int n = 0; n < RESERVED; n++) if (thr_table[n] == values) return n;
      if (thr_table[(thr_used == RESERVED) ? TABLE - 1 : thr_used - 1] == values)
        return (thr_used == RESERVED) ? TABLE - 1 : thr_used - 1;
      thr_table[index] = values;
      thr_used = next_index(thr_used);
      return index;
    endfunction

    function void make_reset_set();
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) set_ffe[SET_RESET][c][i] = (i == CENTER_TAP) ? 64 : 0;
      for (int n = 0; n < 9; n++) set_inv[SET_RESET][n] = (n % 4 == 0) ? 1024 : 0;
      for (int t = 0; t < 3; t++) begin
        set_thr[SET_RESET][3 * t] = -64;
        set_thr[SET_RESET][3 * t + 1] = 0;
        set_thr[SET_RESET][3 * t + 2] = 64;
      end
      reserve(SET_RESET);
    endfunction

    // reserved table entries for the model's sets
    function void reserve(int number);
      ffe_table[number] = set_ffe[number];
      inv_table[number] = set_inv[number];
      thr_table[number] = set_thr[number];
    endfunction

    // set from full-word staging writes
    function void set_from_writes(int number, logic [43:0] writes[$]);
      foreach (writes[n]) begin
        int addr = writes[n][43:32];
        logic [31:0] data = writes[n][31:0];
        if (addr >= ADDR_STAGE_FFE && addr < ADDR_STAGE_FFE + 48) begin
          int c = (addr - ADDR_STAGE_FFE) / 16;
          int base = (addr - ADDR_STAGE_FFE) % 16;
          for (int lane = 0; lane < 4; lane++)
            if (base + lane < TAPS) set_ffe[number][c][base + lane] = sign_extend(data[8 * lane +: 8], 8);
        end else if (addr >= ADDR_STAGE_INV && addr <= ADDR_STAGE_INV + 32) begin
          set_inv[number][(addr - ADDR_STAGE_INV) / 4] = sign_extend(data[11:0], 12);
        end else if (addr >= ADDR_STAGE_THR && addr <= ADDR_STAGE_THR + 8) begin
          for (int l = 0; l < 3; l++) set_thr[number][3 * ((addr - ADDR_STAGE_THR) / 4) + l] = sign_extend(data[8 * l +: 8], 8);
        end
      end
    endfunction

    // Small ISI taps, an inverse near a rotation and thresholds near the
    // defaults. Shuffle moves the tributaries, so that sets differ widely.
    function void make_set(int number, int shuffle);
      real angle;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) begin
          int tap;
          if (i == CENTER_TAP) tap = 56 + pick(0, 14);
          else if (i == CENTER_TAP - 1 || i == CENTER_TAP + 1) tap = pick(-12, 12);
          else tap = pick(-4, 4);
          set_ffe[number][c][i] = tap;
        end
      angle = (pick(0, 60) - 30) * 0.01;
      for (int t = 0; t < 3; t++)
        for (int c = 0; c < 3; c++) begin
          int row = (t + shuffle) % 3;
          real value = (row == c) ? $cos(angle) : ((c == (row + 1) % 3) ? $sin(angle) : -0.5 * $sin(angle));
          set_inv[number][3 * t + c] = int'(value * 1024.0) + pick(-20, 20);
        end
      for (int t = 0; t < 3; t++) begin
        set_thr[number][3 * t] = -64 + pick(-8, 8);
        set_thr[number][3 * t + 1] = pick(-6, 6);
        set_thr[number][3 * t + 2] = 64 + pick(-8, 8);
      end
    endfunction

    // Negated taps negate every soft value, and a threshold h moved to 1 - h
    // then counts the levels from the other end. Every level l becomes 3 - l,
    // so the two sets differ in every decision outside saturation.
    function void make_mirror_set(int number, int from);
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) set_ffe[number][c][i] = (set_ffe[from][c][i] == -128) ? 127 : -set_ffe[from][c][i];
      set_inv[number] = set_inv[from];
      for (int t = 0; t < 3; t++)
        for (int l = 0; l < 3; l++) begin
          int value = 1 - set_thr[from][3 * t + 2 - l];
          set_thr[number][3 * t + l] = (value > 127) ? 127 : value;
        end
    endfunction

    // inverse estimate with an angle error
    function void make_estimate(int number, real error);
      real m [3][3];
      real h [3][3];
      real det;
      h = channel;
      h[0][1] += error;
      h[1][0] -= error;
      det = h[0][0] * (h[1][1] * h[2][2] - h[1][2] * h[2][1]) - h[0][1] * (h[1][0] * h[2][2] - h[1][2] * h[2][0]) +
            h[0][2] * (h[1][0] * h[2][1] - h[1][1] * h[2][0]);
      m[0][0] = (h[1][1] * h[2][2] - h[1][2] * h[2][1]) / det;
      m[0][1] = (h[0][2] * h[2][1] - h[0][1] * h[2][2]) / det;
      m[0][2] = (h[0][1] * h[1][2] - h[0][2] * h[1][1]) / det;
      m[1][0] = (h[1][2] * h[2][0] - h[1][0] * h[2][2]) / det;
      m[1][1] = (h[0][0] * h[2][2] - h[0][2] * h[2][0]) / det;
      m[1][2] = (h[0][2] * h[1][0] - h[0][0] * h[1][2]) / det;
      m[2][0] = (h[1][0] * h[2][1] - h[1][1] * h[2][0]) / det;
      m[2][1] = (h[0][1] * h[2][0] - h[0][0] * h[2][1]) / det;
      m[2][2] = (h[0][0] * h[1][1] - h[0][1] * h[1][0]) / det;
      for (int t = 0; t < 3; t++)
        for (int c = 0; c < 3; c++) begin
          int value = int'(m[t][c] * 1024.0);
          if (value > 2047) value = 2047;
          if (value < -2048) value = -2048;
          set_inv[number][3 * t + c] = value;
        end
      set_ffe[number] = set_ffe[SET_RESET];
      set_thr[number] = set_thr[SET_RESET];
    endfunction

    // ------------------------------------------------------------------ datapath and engine limits

    int constant_sample [3] = '{0, 0, 0};
    int steer_set = 0;
    int steer_words = 0;

    function int data_pick(int low, int high);
      return low + int'(data_random() % (high - low + 1));
    endfunction

    function int round_ratio(int numerator, int denominator);
      return int'($floor(real'(numerator) / real'(denominator) + 0.5));
    endfunction

    // A byte whose Booth windows (bits 2k+1 to 2k-1) all take pattern n, so that
    // eight taps in a row hold every pattern of every digit between them.
    function int booth_byte(int n);
      bit [2:0] b = 3'(n);
      logic [7:0] value = {b[2], b[0], b[1], b[0], b[2], b[1], b[0], b[1]};
      return sign_extend(value, 8);
    endfunction

    // Every component has the same taps and each tributary subtracts two
    // components, so a good tile gives a soft value of 0 and any difference
    // between its components moves it by at least one step.
    function void make_matched_set(int number, int variant);
      int gains [10] = '{2047, -2048, 1365, -1366, 1093, -1707, 1536, -1025, 1707, -1093};
      int gain = gains[variant % 10];
      int other = (gain == -2048) ? 2047 : -gain;
      int levels [3][3] = '{'{0, 1, 1}, '{-128, 0, 1}, '{0, 1, 127}};
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++)
          set_ffe[number][c][i] = (variant < 8) ? booth_byte((variant + i) % 8) : (((variant + i) % 2) ? 127 : -128);
      for (int n = 0; n < 9; n++) set_inv[number][n] = 0;
      for (int t = 0; t < 3; t++) begin
        set_inv[number][3 * t + t] = gain;
        set_inv[number][3 * t + (t + 1) % 3] = other;
        for (int l = 0; l < 3; l++) set_thr[number][3 * t + l] = levels[(t + variant) % 3][l];
      end
    endfunction

    // Centre tap 1.0 and its neighbour 0.125, so that y = 8 x[2k-4] + x[2k-3]
    // can be set per tile. Each tributary has one small odd coefficient that
    // the stimulus uses to put the sum next to a rounding point.
    function void make_steered_set(int number, int variant);
      int odd_gains [6] = '{1, -1, 3, -3, 5, -7};
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) set_ffe[number][c][i] = (i == CENTER_TAP) ? 64 : (i == CENTER_TAP - 1) ? 8 : 0;
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 3; c++) begin
          int value = pick(-2048, 2047);
          if (value > -64 && value < 64) value += 1024;
          if (variant % 3 == 2) value = (pick(0, 1) == 1) ? 2047 : -2048;
          set_inv[number][3 * t + c] = value;
        end
        set_inv[number][3 * t + (t + variant) % 3] = odd_gains[pick(0, 5)];
        for (int l = 0; l < 3; l++) set_thr[number][3 * t + l] = pick(-100, 100);
        if (variant % 4 == 1) set_thr[number][3 * t + pick(0, 2)] = 127;
        if (variant % 4 == 3) set_thr[number][3 * t + pick(0, 2)] = -128;
      end
    endfunction

    // centre tap near full scale, level 3 everywhere
    function void make_limit_set(int number);
      int inverse [9] = '{1455, -182, 346, 1160, -7, -2028, -676, -1551, -905};
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) set_ffe[number][c][i] = (i == CENTER_TAP) ? 127 : 0;
      set_inv[number] = inverse;
      for (int n = 0; n < 9; n++) set_thr[number][n] = -128;
    endfunction

    function logic [575:0] constant_word();
      logic [575:0] word;
      for (int c = 0; c < 3; c++)
        for (int j = 0; j < SAMPLES; j++) word[192 * c + 6 * j +: 6] = 6'(constant_sample[c]);
      return word;
    endfunction

    // small samples with full-scale ones mixed in, the same on every component
    function logic [575:0] matched_word();
      logic [575:0] word;
      int extremes [5] = '{-32, 31, -31, -16, 16};
      for (int j = 0; j < SAMPLES; j++) begin
        int sample = data_pick(-4, 3);
        if (data_pick(0, 7) == 0) sample = extremes[data_pick(0, 4)];
        for (int c = 0; c < 3; c++) word[192 * c + 6 * j +: 6] = 6'(sample);
      end
      return word;
    endfunction

    // y of one tile for a sum of tributary t on a rounding point of its
    // thresholds, a few steps either side; now and then full scale instead
    function void steer_tile(int t, output int y[3]);
      int row [3];
      int steer, first, second;
      int threshold, target, tries;
      for (int c = 0; c < 3; c++) row[c] = set_inv[steer_set][3 * t + c];
      steer = 0;
      for (int c = 1; c < 3; c++) if ((row[c] < 0 ? -row[c] : row[c]) < (row[steer] < 0 ? -row[steer] : row[steer])) steer = c;
      first = (steer + 1) % 3;
      second = (steer + 2) % 3;
      if ((row[first] < 0 ? -row[first] : row[first]) < (row[second] < 0 ? -row[second] : row[second])) begin
        first = (steer + 2) % 3;
        second = (steer + 1) % 3;
      end
      for (int c = 0; c < 3; c++) y[c] = data_pick(-288, 279);
      if (data_pick(0, 9) == 0) begin
        for (int c = 0; c < 3; c++) y[c] = data_pick(0, 1) ? 279 : -288;
        return;
      end
      threshold = set_thr[steer_set][3 * t + data_pick(0, 2)];
      if (threshold == -128) return;
      target = 2048 * threshold - 1024 + ((data_pick(0, 99) < 45) ? data_pick(-40, 8) : data_pick(-2, 2));
      for (tries = 0; tries < 24; tries++) begin
        int rest, residue, steered;
        y[first] = data_pick(-288, 279);
        rest = target - row[first] * y[first];
        y[second] = round_ratio(rest, row[second]);
        if (y[second] < -288 || y[second] > 279) continue;
        residue = rest - row[second] * y[second];
        steered = round_ratio(residue, row[steer]);
        if (steered < -288 || steered > 279) continue;
        y[steer] = steered;
        return;
      end
      for (int c = 0; c < 3; c++) y[c] = data_pick(-288, 279);
    endfunction

    // Tile k reads its y from samples 2k-4 and 2k-3, so pair p of this word
    // serves tile p + 2 of this word or tile p - 14 of the next one.
    function logic [575:0] steered_word();
      logic [575:0] word;
      for (int p = 0; p < 16; p++) begin
        int y [3];
        steer_tile((p + steer_words) % 3, y);
        for (int c = 0; c < 3; c++) begin
          int coarse = round_ratio(y[c], 8) + data_pick(-2, 2);
          int fine;
          if (coarse < -32) coarse = -32;
          if (coarse > 31) coarse = 31;
          fine = y[c] - 8 * coarse;
          if (fine < -32 || fine > 31) begin
            coarse = round_ratio(y[c], 8);
            if (coarse < -32) coarse = -32;
            if (coarse > 31) coarse = 31;
            fine = y[c] - 8 * coarse;
          end
          word[192 * c + 6 * (2 * p) +: 6] = 6'(coarse);
          word[192 * c + 6 * (2 * p + 1) +: 6] = 6'(fine);
        end
      end
      steer_words++;
      return word;
    endfunction

    // ------------------------------------------------------------------ model cases

    logic [576:0] case_stim [3][CASE_LINES];
    int           case_lines [3];
    int           case_word_of [3][CASE_LINES];
    logic [95:0]  case_expect [5][CASE_LINES];
    int           case_words [5];

    // expected decisions of datapath A, B and reset, RLS, saturation
    function void index_case(int stream);
      int words = 0;
      for (int n = 0; n < case_lines[stream]; n++) begin
        case_word_of[stream][n] = case_stim[stream][n][576] ? words : -1;
        if (case_stim[stream][n][576]) words++;
      end
    endfunction

    // ------------------------------------------------------------------ sample stream

    int  data_mode = DATA_IDLE;
    int  gap_percent = 0;
    bit  engine_guard = 0;
    int  invalid_at = -1;
    int  guarded_words = 0;
    real channel [3][3];
    int  noise = 2;
    int  previous_level [3][3];
    int  case_stream = 0;
    int  case_line = 0;
    bit  case_skip_gaps = 0;
    int  case_k0 = 0;

    function void set_channel_identity();
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 3; t++) channel[c][t] = (c == t) ? 1.0 : 0.0;
    endfunction

    // two rotations and a loss in S2 and S3
    function void set_channel_rotated(real a, real b, real loss);
      real rotation_a [3][3];
      real rotation_b [3][3];
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++) begin
          rotation_a[r][c] = (r == c) ? 1.0 : 0.0;
          rotation_b[r][c] = (r == c) ? 1.0 : 0.0;
        end
      rotation_a[1][1] = $cos(a);
      rotation_a[1][2] = -$sin(a);
      rotation_a[2][1] = $sin(a);
      rotation_a[2][2] = $cos(a);
      rotation_b[0][0] = $cos(b);
      rotation_b[0][1] = -$sin(b);
      rotation_b[1][0] = $sin(b);
      rotation_b[1][1] = $cos(b);
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 3; t++) begin
          real sum = 0.0;
          for (int m = 0; m < 3; m++) sum += rotation_b[c][m] * rotation_a[m][t];
          channel[c][t] = sum * ((c == 0) ? 1.0 : loss);
        end
    endfunction

    function logic [575:0] own_word();
      logic [575:0] word;
      int levels [3][16];
      if (data_mode == DATA_CONSTANT) return constant_word();
      if (data_mode == DATA_MATCHED) return matched_word();
      if (data_mode == DATA_STEERED) return steered_word();
      if (data_mode == DATA_ZERO) return '0;
      if (data_mode != DATA_PAM4) begin
        for (int n = 0; n < 18; n++) word[32 * n +: 32] = data_random();
        return word;
      end
      for (int t = 0; t < 3; t++)
        for (int k = 0; k < 16; k++) levels[t][k] = 2 * int'(data_random() % 4) - 3;
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 16; k++) begin
          real base = 0.0;
          real earlier = 0.0;
          for (int t = 0; t < 3; t++) begin
            base += channel[c][t] * 8.0 * levels[t][k];
            earlier += channel[c][t] * 8.0 * ((k == 0) ? previous_level[c][t] : levels[t][k - 1]);
          end
          for (int half = 0; half < 2; half++) begin
            real value = (half == 0) ? 0.8 * base + 0.2 * earlier : base;
            int sample = int'(value) + int'(data_random() % (2 * noise + 1)) - noise;
            if (sample > 31) sample = 31;
            if (sample < -32) sample = -32;
            word[192 * c + 6 * (2 * k + half) +: 6] = sample[5:0];
          end
        end
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 3; t++) previous_level[c][t] = levels[t][15];
      return word;
    endfunction

    // word for capture edge c
    logic [575:0] next_word = '0;
    logic         next_valid = 1'b0;

    function void drive_word(int c);
      int slot = c % RING;
      logic [575:0] word;
      bit valid = 1;
      int index = -1;
      case (data_mode)
        DATA_IDLE: begin
          word = own_word();
          valid = 0;
        end
        DATA_CASE: begin
          if (case_skip_gaps)
            while (!case_stim[case_stream][case_line][576]) case_line = (case_line + 1) % case_lines[case_stream];
          word = case_stim[case_stream][case_line][575:0];
          valid = case_stim[case_stream][case_line][576];
          index = case_word_of[case_stream][case_line];
          case_line = (case_line + 1) % case_lines[case_stream];
        end
        DATA_CASE_ALIGNED: begin
          int line = c - ((case_k0 < 0) ? k0_next : case_k0);
          if (line >= 0 && line < case_lines[case_stream]) begin
            word = case_stim[case_stream][line][575:0];
            valid = case_stim[case_stream][line][576];
            index = case_word_of[case_stream][line];
          end else begin
            word = own_word();
            valid = 0;
          end
        end
        default: begin
          word = own_word();
          if (gap_percent > 0 && int'(data_random() % 100) < gap_percent) valid = 0;
        end
      endcase
      if (c + 3 == invalid_at) valid = 0;
      if (valid && engine_guard && guard_needed(c + 3)) begin
        valid = 0;
        guarded_words++;
      end
      if (!valid && data_mode < DATA_CASE) word ^= {18{32'hA5C3_96F0}};
      drive_words[slot] = word;
      drive_valid[slot] = valid;
      drive_case[slot] = valid ? index : -1;
      next_word = word;
      next_valid = valid;
    endfunction

    // ------------------------------------------------------------------ core edges

    int  edge_no = 0;
    bit  in_reset = 1;
    int  release_left = 2;
    int  reset_start = 1;
    int  k0_now = -1;
    int  k0_next = -1;
    bit  reset_ring [RING];
    bit  drive_valid [RING];
    logic [575:0] drive_words [RING];
    int  drive_case [RING];
    int  expect_state [RING];
    int  capture_case [RING];
    int  window_ring [RING][3][EXTENDED];
    logic [95:0] observed [RING];
    int  history [3][HISTORY];
    int  last_case_word = -1;
    bit  history_clear = 1;
    logic [95:0] last_output = '0;
    bit  have_last = 0;
    int  case_checked = 0;

    // figures
    bit  measuring = 0;
    int  measured_words = 0;
    real first_output_time = 0.0;
    real last_output_time = 0.0;
    int  latency_seen = -1;
    int  first_capture = -1;
    int  max_hypotheses = 1;

    function new();
      for (int n = 0; n < RING; n++) begin
        reset_ring[n] = 1;
        drive_valid[n] = 0;
        expect_state[n] = 0;
        drive_case[n] = -1;
        capture_case[n] = -1;
      end
      for (int s = 0; s < CHECKS; s++) check_state[s] = 0;
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 3; t++) previous_level[c][t] = 1;
      clear_history();
      set_channel_identity();
      make_reset_set();
      for (int n = 1; n < RESERVED; n++) reserve(SET_RESET);
      hypotheses.push_back(reset_hypothesis());
    endfunction

    function void clear_history();
      for (int c = 0; c < 3; c++)
        for (int h = 0; h < HISTORY; h++) history[c][h] = 0;
      history_clear = 1;
      last_case_word = -1;
    endfunction

    // one core edge
    function void core_edge(logic seen_valid, logic [95:0] seen_data, logic reset_pin, real now);
      bit reset_low = (reset_pin !== 1'b1);
      edge_no++;
      if (reset_low) begin
        if (!in_reset) enter_reset(edge_no);
        in_reset = 1;
        release_left = 2;
      end else if (in_reset) begin
        if (release_left == 2) k0_next = edge_no + 2;
        if (release_left > 0) release_left--;
        else begin
          in_reset = 0;
          k0_now = edge_no;
          first_capture = -1;
        end
      end
      reset_ring[edge_no % RING] = in_reset;
      capture(edge_no);
      check_output(edge_no, seen_valid, seen_data, now);
      if (edge_no > LAG) advance_hypotheses(edge_no - LAG);
      drive_word(edge_no + 1);
    endfunction

    function void enter_reset(int first);
      reset_start = first;
      for (int c = first - 5; c <= first - 1; c++)
        if (c > 0) begin
          if (c <= first - 4) begin
            if (expect_state[c % RING] == 1) expect_state[c % RING] = 2;
          end else begin
            expect_state[c % RING] = 0;
          end
        end
      have_last = 0;
    endfunction

    function void capture(int c);
      int slot = c % RING;
      bit taken = drive_valid[slot] && !in_reset;
      if (in_reset) clear_history();
      expect_state[slot] = taken ? 1 : 0;
      capture_case[slot] = -1;
      if (!taken) return;
      if (first_capture < 0) first_capture = c;
      // the model's expectation holds where the history is the case's own
      if (drive_case[slot] >= 0 && ((drive_case[slot] == 0 && history_clear) || drive_case[slot] == last_case_word + 1))
        capture_case[slot] = drive_case[slot];
      last_case_word = drive_case[slot];
      history_clear = 0;
      for (int comp = 0; comp < 3; comp++) begin
        for (int h = 0; h < HISTORY; h++) window_ring[slot][comp][h] = history[comp][h];
        for (int j = 0; j < SAMPLES; j++)
          window_ring[slot][comp][HISTORY + j] = sign_extend(drive_words[slot][192 * comp + 6 * j +: 6], 6);
        for (int h = 0; h < HISTORY; h++) history[comp][h] = window_ring[slot][comp][SAMPLES + h];
      end
    endfunction

    function void check_output(int e, logic seen_valid, logic [95:0] seen_data, real now);
      int c = e - 5;
      int state = (c > 0) ? expect_state[c % RING] : 0;
      if (latency_seen < 0 && first_capture > 0 && seen_valid === 1'b1 && e > first_capture)
        latency_seen = e - first_capture;
      if (e == reset_start || e == reset_start + 1) state = 2;
      case (state)
        1: begin
          if (seen_valid !== 1'b1) begin
            fail($sformatf("fec_valid low for the word captured at edge %0d", c));
          end else begin
            observed[c % RING] = seen_data;
            last_output = seen_data;
            have_last = 1;
            check_aligned_case(c, seen_data);
            if (measuring) begin
              if (measured_words == 0) first_output_time = now;
              last_output_time = now;
              measured_words++;
            end
          end
        end
        0: begin
          if (seen_valid !== 1'b0) begin
            fail($sformatf("fec_valid is %b with no valid word captured at edge %0d", seen_valid, c));
          end else if (have_last && seen_data !== last_output) begin
            fail($sformatf("fec_data changed while fec_valid was low: %h after %h", seen_data, last_output));
          end
        end
        default: begin
          if (seen_valid === 1'b1) begin
            if (c > 0) observed[c % RING] = seen_data;
          end
        end
      endcase
    endfunction

    // RLS and saturation cases decide alike under every inverse
    function void check_aligned_case(int c, logic [95:0] seen);
      int index = capture_case[c % RING];
      int table_number = case_stream + 2;
      if (data_mode != DATA_CASE_ALIGNED || case_stream == 0 || index < 0) return;
      case_checked++;
      if (seen !== case_expect[table_number][index])
        fail($sformatf("decisions of case word %0d are %h, the model's case gives %h", index, seen, case_expect[table_number][index]));
    endfunction

    // ------------------------------------------------------------------ commits and snapshot checks

    int ev_mask [EVENTS];
    int ev_ffe [EVENTS];
    int ev_inv [EVENTS];
    int ev_thr [EVENTS];
    int ev_period [EVENTS];
    int ev_en [EVENTS];
    int ev_init [EVENTS];
    int ev_floor [EVENTS];
    int ev_target [EVENTS][4];
    int ev_first [EVENTS];
    int ev_done [EVENTS];
    bit ev_withdrawn [EVENTS];
    int events = 0;
    int last_event = -1;
    real commit_time = 0.0;

    int check_addr [CHECKS];
    int check_lo [CHECKS];
    int check_hi [CHECKS];
    int check_value [CHECKS];
    int check_state [CHECKS];

    Hypothesis hypotheses [$];
    Hypothesis stage [$];
    Hypothesis after [$];
    bit ambiguity_reported = 0;

    function Hypothesis reset_hypothesis();
      Hypothesis h = new;
      h.k0 = -1;
      h.commits = 0;
      for (int n = 0; n < CHECKS; n++) h.seen_count[n] = 0;
      core_reset_state(h);
      return h;
    endfunction

    function void core_reset_state(Hypothesis h);
      h.period = 0;
      h.anchor = 0;
      h.extra_swap = -1;
      h.engine_en = 0;
      h.init = 'h1000;
      h.floor = 1024;
      h.target[0] = -96;
      h.target[1] = -32;
      h.target[2] = 32;
      h.target[3] = 96;
      h.shadow_ffe = 0;
      h.shadow_inv = 0;
      h.shadow_thr = 0;
      h.tile_ffe = 0;
      h.tile_inv = 0;
      h.tile_thr = 0;
      for (int n = 0; n < 8; n++) h.ffe_at[n] = 0;
      for (int n = 0; n < 9; n++) h.w[n] = (n % 4 == 0) ? 16384 : 0;
      for (int n = 0; n < 6; n++) h.factor[n] = (n == 0 || n == 2 || n == 5) ? 4096 : 0;
      h.update_count = 0;
      h.skip_count = 0;
      h.clipped = 0;
      h.request = 0;
      h.hold = 0;
      h.hold_armed = 0;
      h.hold_end = -1;
      h.last_capture = -1000;
      h.pending = 0;
      h.pending_skip = 0;
      h.pending_clip = 0;
    endfunction

    function void drop_commit(Hypothesis h);
      for (int i = 1; i < h.commits; i++) begin
        h.commit_event[i - 1] = h.commit_event[i];
        h.commit_lo[i - 1] = h.commit_lo[i];
        h.commit_hi[i - 1] = h.commit_hi[i];
        h.commit_may_lose[i - 1] = h.commit_may_lose[i];
      end
      h.commits--;
    endfunction

    function void queue_commit(Hypothesis h, int ev, int lo, int hi, bit may_lose);
      for (int i = 0; i < h.commits; i++)
        if (h.commit_event[i] == ev) return;
      if (h.commits >= MAX_COMMITS) begin
        fail("testbench: too many commits in flight");
        return;
      end
      h.commit_event[h.commits] = ev;
      h.commit_lo[h.commits] = lo;
      h.commit_hi[h.commits] = hi;
      h.commit_may_lose[h.commits] = may_lose;
      h.commits++;
    endfunction

    function void land_engine(Hypothesis h);
      if (h.pending_skip) begin
        h.skip_count++;
      end else begin
        h.w = h.pending_w;
        h.factor = h.pending_factor;
        h.shadow_inv = h.pending_inv;
        h.update_count++;
        if (h.pending_clip) h.clipped = 1;
      end
      h.pending = 0;
      h.pending_skip = 0;
    endfunction

    function void apply_commit(Hypothesis h, int ev, int c);
      int slot = ev % EVENTS;
      int mask = ev_mask[slot];
      if (mask & GROUP_FFE) h.shadow_ffe = ev_ffe[slot];
      if (mask & GROUP_INV) h.shadow_inv = ev_inv[slot];
      if (mask & GROUP_THR) h.shadow_thr = ev_thr[slot];
      if (mask & GROUP_CFG) begin
        h.period = ev_period[slot];
        h.anchor = c + ev_period[slot];
        h.engine_en = ev_en[slot];
        h.init = ev_init[slot];
        h.floor = ev_floor[slot];
        for (int l = 0; l < 4; l++) h.target[l] = ev_target[slot][l];
        if (!h.engine_en) h.request = 0;
      end
      if (mask & GROUP_INV) begin
        int diagonal = sign_extend(h.init, 16);
        for (int n = 0; n < 9; n++) h.w[n] = inv_table[ev_inv[slot]][n] * 16;
        for (int n = 0; n < 6; n++) h.factor[n] = (n == 0 || n == 2 || n == 5) ? diagonal : 0;
        h.pending = 0;
        h.pending_skip = 0;
        h.clipped = 0;
        h.hold = 1;
        h.hold_armed = 1;
        h.hold_end = -1;
      end
      drop_commit(h);
    endfunction

    // A commit of the configuration restarts the swap counter, but a strobe
    // raised on the landing edge by the old count may still reach the tiles on
    // the next edge. Both readings are kept.
    function void push_landed(Hypothesis h, int ev, int c, bit old_strobe);
      after.push_back(h);
      if (old_strobe && (ev_mask[ev % EVENTS] & GROUP_CFG)) begin
        Hypothesis strobe = h.clone();
        strobe.extra_swap = c + 1;
        after.push_back(strobe);
      end
    endfunction

    // commit landing against an update in flight
    function void land_commit(Hypothesis h, int c);
      int ev = h.commit_event[0];
      bit inverse = (ev_mask[ev % EVENTS] & GROUP_INV) != 0;
      Hypothesis variant;
      bit old_strobe = h.swap_at(c + 1);
      if (h.pending && !h.pending_skip) begin
        if (c - 1 >= h.pending_lo) begin
          variant = h.clone();
          land_engine(variant);
          apply_commit(variant, ev, c);
          push_landed(variant, ev, c, old_strobe);
        end
        if (inverse || (c >= h.pending_lo && c <= h.pending_hi)) begin
          variant = h.clone();
          variant.pending = 0;
          apply_commit(variant, ev, c);
          push_landed(variant, ev, c, old_strobe);
        end
        if (!inverse && c < h.pending_hi) begin
          variant = h.clone();
          apply_commit(variant, ev, c);
          push_landed(variant, ev, c, old_strobe);
        end
      end else begin
        variant = h.clone();
        apply_commit(variant, ev, c);
        push_landed(variant, ev, c, old_strobe);
      end
    endfunction

    function void capture_update(Hypothesis h, int c);
      int word = c - 3;
      int y [3];
      int level [3];
      int w_next [9];
      int factor_next [6];
      int inverse [9];
      bit skip;
      bit clip;
      tile_ffe(window_ring[word % RING], ffe_table[h.ffe_at[word % 8]], RLS_TILE, y);
      for (int t = 0; t < 3; t++) level[t] = level_of(observed[word % RING][32 * t + 2 * RLS_TILE +: 2]);
      rls_update(h.w, h.factor, y, level, h.target, h.floor, skip, w_next, factor_next, inverse, clip);
      h.pending = 1;
      h.pending_skip = skip;
      h.pending_clip = clip;
      h.pending_lo = c + (skip ? 1 : 58);
      h.pending_hi = c + (skip ? 3 : 61);
      if (!skip) begin
        h.pending_w = w_next;
        h.pending_factor = factor_next;
        h.pending_inv = add_inv(inverse);
      end
      h.request = 0;
      h.last_capture = c;
      h.hold = 0;
      count_capture(c);
    endfunction

    // capture edges seen under any account
    int engine_captures = 0;
    int engine_last_counted = -1;
    int engine_gap_least = 0;
    int engine_gap_most = 0;

    function void count_capture(int c);
      if (c <= engine_last_counted) return;
      if (engine_captures > 0) begin
        int gap = c - engine_last_counted;
        if (engine_captures == 1 || gap < engine_gap_least) engine_gap_least = gap;
        if (gap > engine_gap_most) engine_gap_most = gap;
      end
      engine_captures++;
      engine_last_counted = c;
    endfunction

    function void clear_capture_tally();
      engine_captures = 0;
      engine_last_counted = -1;
      engine_gap_least = 0;
      engine_gap_most = 0;
    endfunction

    // slot timer and capture on edge c
    function void engine_edge(Hypothesis h, int c);
      bit wrap = ((c - h.k0) % RLS_SLOT) == RLS_SLOT - 1;
      if (h.hold && h.hold_end >= 0 && c >= h.hold_end) h.hold = 0;
      if (h.request && h.engine_en && !h.hold && c - 3 > 0 && expect_state[(c - 3) % RING] != 0) begin
        if (c - h.last_capture < BUSY_SPAN) begin
          if (!ambiguity_reported)
            fail($sformatf("testbench: a capture on edge %0d would meet the update captured on edge %0d", c, h.last_capture));
          ambiguity_reported = 1;
        end else begin
          capture_update(h, c);
        end
      end
      if (wrap) h.request = h.engine_en;
      else if (!h.engine_en) h.request = 0;
    endfunction

    function void do_swap(Hypothesis h, int c);
      h.tile_ffe = h.shadow_ffe;
      h.tile_inv = h.shadow_inv;
      h.tile_thr = h.shadow_thr;
      if (h.hold_armed) begin
        h.hold_armed = 0;
        h.hold_end = c + 3;
      end
    endfunction

    // a commit that the fabric had not seen finish may be taken again after a core reset
    function void reset_entry(Hypothesis h, int c);
      for (int ev = (events > 3 ? events - 3 : 0); ev < events; ev++) begin
        int slot = ev % EVENTS;
        bit queued = 0;
        for (int i = 0; i < h.commits; i++) queued |= (h.commit_event[i] == ev);
        if (queued || ev_withdrawn[slot] || ev_first[slot] >= c) continue;
        if (ev_done[slot] < 0 || ev_done[slot] >= c - 2) queue_commit(h, ev, -1, -1, 1);
      end
    endfunction

    // swap landing in every tile
    localparam int LANDING_OPEN = 0;
    localparam int LANDING_ALIGNED = 1;
    localparam int LANDING_SPLIT = 2;

    int aligned_swaps = 0;
    int swaps_judged = 0;
    string landing_spread = "";

    // Each tile's first new word is bounded by the words it decided with the
    // old set and those it decided with the new one, where the two differ in
    // that tile. The landing is pinned when every tile bounds it to one word.
    function int swap_landing(int c, int sets[6]);
      logic [95:0] old_words [4];
      logic [95:0] new_words [4];
      int lo [TILES];
      int hi [TILES];
      int first = c - 2;
      int common_lo = first;
      int common_hi = first + 4;
      bit pinned = 1;
      for (int n = 0; n < 4; n++) begin
        old_words[n] = decisions(first + n, sets[0], sets[1], sets[2]);
        new_words[n] = decisions(first + n, sets[3], sets[4], sets[5]);
      end
      landing_spread = "";
      for (int k = 0; k < TILES; k++) begin
        lo[k] = first;
        hi[k] = first + 4;
        for (int n = 0; n < 4; n++) begin
          logic [5:0] was, will, seen;
          for (int t = 0; t < 3; t++) begin
            was[2 * t +: 2] = old_words[n][32 * t + 2 * k +: 2];
            will[2 * t +: 2] = new_words[n][32 * t + 2 * k +: 2];
            seen[2 * t +: 2] = observed[(first + n) % RING][32 * t + 2 * k +: 2];
          end
          if (was == will) continue;
          if (seen == will && first + n < hi[k]) hi[k] = first + n;
          else if (seen == was && first + n + 1 > lo[k]) lo[k] = first + n + 1;
        end
        if (lo[k] > common_lo) common_lo = lo[k];
        if (hi[k] < common_hi) common_hi = hi[k];
        if (lo[k] != hi[k]) pinned = 0;
        landing_spread = {landing_spread, $sformatf(" t%0d:%0d-%0d", k, lo[k], hi[k])};
      end
      if (common_lo > common_hi || (pinned && common_lo != c)) return LANDING_SPLIT;
      return pinned ? LANDING_ALIGNED : LANDING_OPEN;
    endfunction

    function bit landing_words_valid(int c);
      for (int w = c - 2; w < c + 2; w++)
        if (w < 1 || expect_state[w % RING] != 1) return 0;
      return 1;
    endfunction

    // Every old and new set that some account holds across the swap is tried.
    // A swap counts when all the readings that fit the words pin it to its edge.
    function void check_swap_landing(int c, int pairs[$][6]);
      int fitting = 0;
      int aligned = 0;
      string spread = "";
      foreach (pairs[n]) begin
        int status;
        if (pairs[n][0] == pairs[n][3] && pairs[n][1] == pairs[n][4] && pairs[n][2] == pairs[n][5]) continue;
        status = swap_landing(c, pairs[n]);
        if (status == LANDING_SPLIT) begin
          if (spread == "") spread = landing_spread;
          continue;
        end
        fitting++;
        if (status == LANDING_ALIGNED) aligned++;
      end
      if (spread == "" && fitting == 0) return;
      swaps_judged++;
      if (fitting == 0)
        fail($sformatf("the swap on edge %0d does not land on that word in every tile, first new word by tile:%s", c, spread));
      else if (aligned == fitting) aligned_swaps++;
    endfunction

    // edge c under every account
    function void advance_hypotheses(int c);
      int swap_pairs [$][6];
      bit all_swap = 1;

      // reset, engine and swap
      stage.delete();
      foreach (hypotheses[n]) begin
        Hypothesis h = hypotheses[n];
        if (reset_ring[c % RING]) begin
          if (h.k0 >= 0) reset_entry(h, c);
          core_reset_state(h);
          h.k0 = -1;
          for (int i = 0; i < h.commits; i++) begin
            h.commit_lo[i] = -1;
            h.commit_hi[i] = -1;
          end
          stage.push_back(h);
          continue;
        end
        if (h.k0 < 0) begin
          h.k0 = c;
          for (int i = 0; i < h.commits; i++)
            if (h.commit_lo[i] < c) begin
              h.commit_lo[i] = c;
              if (h.commit_hi[i] < c + 4) h.commit_hi[i] = c + 4;
            end
        end
        engine_edge(h, c);
        if (h.swap_at(c)) begin
          int sets [6];
          sets[0] = h.tile_ffe;
          sets[1] = h.tile_inv;
          sets[2] = h.tile_thr;
          if (h.pending && !h.pending_skip && c - 1 >= h.pending_lo) begin
            Hypothesis landed = h.clone();
            land_engine(landed);
            do_swap(landed, c);
            stage.push_back(landed);
            sets[3] = landed.tile_ffe;
            sets[4] = landed.tile_inv;
            sets[5] = landed.tile_thr;
            swap_pairs.push_back(sets);
          end
          do_swap(h, c);
          sets[3] = h.tile_ffe;
          sets[4] = h.tile_inv;
          sets[5] = h.tile_thr;
          swap_pairs.push_back(sets);
        end else begin
          all_swap = 0;
        end
        stage.push_back(h);
      end

      // commit landing
      after.delete();
      foreach (stage[n]) begin
        Hypothesis h = stage[n];
        if (h.k0 < 0 || h.commits == 0 || h.commit_lo[0] < 0 || c < h.commit_lo[0]) begin
          after.push_back(h);
          continue;
        end
        if (!h.in_window(c)) begin
          land_commit(h, c);
          if (c < h.commit_hi[0]) after.push_back(h);
          else if (h.commit_may_lose[0]) begin
            drop_commit(h);
            after.push_back(h);
          end
        end else begin
          if (c >= h.commit_hi[0]) h.commit_hi[0] = c + 1;
          after.push_back(h);
        end
      end

      // engine writes due, bank history
      foreach (after[n]) begin
        Hypothesis h = after[n];
        if (h.pending && c >= h.pending_hi) land_engine(h);
        if (h.extra_swap >= 0 && c >= h.extra_swap + 2) h.extra_swap = -1;
        h.ffe_at[c % 8] = h.tile_ffe;
      end

      filter_by_output(c);
      if (swap_pairs.size() > 0 && all_swap && landing_words_valid(c)) check_swap_landing(c, swap_pairs);
      collect_snapshots(c);
      merge_hypotheses();
    endfunction

    function logic [95:0] decisions(int c, int ffe, int inv, int thr);
      logic [95:0] result;
      for (int k = 0; k < TILES; k++) begin
        int y [3];
        logic [5:0] tile;
        tile_ffe(window_ring[c % RING], ffe_table[ffe], k, y);
        tile = tile_slice(y, inv_table[inv], thr_table[thr]);
        for (int t = 0; t < 3; t++) result[32 * t + 2 * k +: 2] = tile[2 * t +: 2];
      end
      return result;
    endfunction

    function void filter_by_output(int c);
      longint keys [$];
      logic [95:0] values [$];
      Hypothesis kept [$];
      logic [95:0] seen;
      if (c < 1 || expect_state[c % RING] != 1) begin
        hypotheses = after;
        return;
      end
      seen = observed[c % RING];
      foreach (after[n]) begin
        Hypothesis h = after[n];
        longint key = (longint'(h.tile_ffe) * TABLE + h.tile_inv) * TABLE + h.tile_thr;
        int found = -1;
        foreach (keys[m]) if (keys[m] == key) found = m;
        if (found < 0) begin
          keys.push_back(key);
          values.push_back(decisions(c, h.tile_ffe, h.tile_inv, h.tile_thr));
          found = keys.size() - 1;
        end
        if (values[found] == seen) kept.push_back(h);
      end
      if (kept.size() == 0) begin
        Hypothesis h = after[0];
        logic [95:0] expected = values[0];
        int symbol = 0;
        for (int n = 47; n >= 0; n--)
          if (expected[2 * n +: 2] != seen[2 * n +: 2]) symbol = n;
        fail($sformatf("decisions of the word captured at edge %0d match no set in use: got %h, expected %h (tributary %0d symbol %0d first) under groups %0d %0d %0d, %0d accounts",
                       c, seen, expected, symbol / 16, symbol % 16, h.tile_ffe, h.tile_inv, h.tile_thr, after.size()));
        explain_mismatch(c, seen);
        hypotheses = after;
        return;
      end
      hypotheses = kept;
      check_datapath_case(c, kept[0]);
    endfunction

    // group mixtures that explain a word
    function void explain_mismatch(int c, logic [95:0] seen);
      int groups [3][16];
      int group_count [3];
      string found = "";
      for (int g = 0; g < 3; g++) begin
        groups[g][0] = 0;
        group_count[g] = 1;
      end
      foreach (after[n]) begin
        int candidates [6];
        candidates = '{after[n].tile_ffe, after[n].shadow_ffe, after[n].tile_inv, after[n].shadow_inv,
                       after[n].tile_thr, after[n].shadow_thr};
        for (int g = 0; g < 3; g++)
          for (int k = 0; k < 2; k++) begin
            bit known = 0;
            for (int m = 0; m < group_count[g]; m++) if (groups[g][m] == candidates[2 * g + k]) known = 1;
            if (!known && group_count[g] < 16) begin
              groups[g][group_count[g]] = candidates[2 * g + k];
              group_count[g]++;
            end
          end
      end
      for (int a = 0; a < group_count[0]; a++)
        for (int b = 0; b < group_count[1]; b++)
          for (int d = 0; d < group_count[2]; d++)
            if (decisions(c, groups[0][a], groups[1][b], groups[2][d]) == seen)
              found = {found, $sformatf(" (ffe %0d, inverse %0d, thresholds %0d)", groups[0][a], groups[1][b], groups[2][d])};
      if (found == "") found = " none";
      note($sformatf("word of edge %0d matches the group mixtures:%s; accounts' tile and shadow groups follow", c, found));
      // tile by tile
      found = "";
      for (int k = 0; k < TILES; k++) begin
        string fits = "";
        for (int a = 0; a < group_count[0]; a++)
          for (int b = 0; b < group_count[1]; b++)
            for (int d = 0; d < group_count[2]; d++) begin
              logic [95:0] value = decisions(c, groups[0][a], groups[1][b], groups[2][d]);
              bit same = 1;
              for (int t = 0; t < 3; t++) same &= (value[32 * t + 2 * k +: 2] == seen[32 * t + 2 * k +: 2]);
              if (same) fits = {fits, $sformatf("%0d%0d%0d,", groups[0][a], groups[1][b], groups[2][d])};
            end
        found = {found, $sformatf(" t%0d:%s", k, (fits == "") ? "-" : fits)};
      end
      note($sformatf("tiles:%s", found));
      // neighbouring words
      found = "";
      for (int d = -3; d <= 3; d++) begin
        if (c + d < 1 || expect_state[(c + d) % RING] == 0) continue;
        for (int a = 0; a < group_count[0]; a++) begin
          logic [95:0] value = decisions(c + d, groups[0][a], groups[0][a], groups[0][a]);
          int agree = 0;
          for (int n = 0; n < 48; n++) agree += (value[2 * n +: 2] == seen[2 * n +: 2]);
          found = {found, $sformatf(" word %0d set %0d: %0d,", d, groups[0][a], agree)};
        end
      end
      note($sformatf("symbols agreeing out of 48:%s", found));
      foreach (after[n])
        note($sformatf("  account %0d: tile %0d %0d %0d, shadow %0d %0d %0d, period %0d from %0d, commits in flight %0d",
                       n, after[n].tile_ffe, after[n].tile_inv, after[n].tile_thr, after[n].shadow_ffe, after[n].shadow_inv,
                       after[n].shadow_thr, after[n].period, after[n].anchor, after[n].commits));
    endfunction

    // datapath case cross-check
    function void check_datapath_case(int c, Hypothesis h);
      int index = capture_case[c % RING];
      int number = h.tile_ffe;
      logic [95:0] expected;
      if (case_stream != 0 || index < 0 || number >= 3 || h.tile_inv != number || h.tile_thr != number) return;
      if (number == SET_RESET) expected = case_expect[2][index];
      else expected = case_expect[number - 1][index];
      case_checked++;
      if (observed[c % RING] !== expected)
        fail($sformatf("case word %0d under set %0d: decisions %h, the model's case gives %h",
                       index, number, observed[c % RING], expected));
    endfunction

    function void merge_hypotheses();
      Hypothesis kept [$];
      foreach (hypotheses[n]) begin
        bit duplicate = 0;
        foreach (kept[m])
          if (!duplicate && kept[m].same(hypotheses[n])) begin
            duplicate = 1;
            for (int s = 0; s < CHECKS; s++) merge_seen(kept[m], hypotheses[n], s);
          end
        if (!duplicate) kept.push_back(hypotheses[n]);
      end
      hypotheses = kept;
      if (hypotheses.size() > max_hypotheses) max_hypotheses = hypotheses.size();
      if (hypotheses.size() > MAX_HYPOTHESES) begin
        fail($sformatf("testbench: %0d accounts of the core state are open", hypotheses.size()));
        while (hypotheses.size() > MAX_HYPOTHESES) void'(hypotheses.pop_back());
      end
    endfunction

    function void merge_seen(Hypothesis into, Hypothesis from, int s);
      for (int i = 0; i < from.seen_count[s]; i++) add_seen(into, s, from.seen[s][i]);
    endfunction

    function void add_seen(Hypothesis h, int s, int value);
      for (int i = 0; i < h.seen_count[s]; i++)
        if (h.seen[s][i] == value) return;
      if (h.seen_count[s] < SEEN) begin
        h.seen[s][h.seen_count[s]] = value;
        h.seen_count[s]++;
      end
    endfunction

    // core register values under one account after edge c
    function void register_values(Hypothesis account, int addr, int c, output int values[8], output int count);
      Hypothesis h = account;
      bit landing;
      int n;
      if (h.k0 < 0) h = reset_hypothesis();
      landing = h.pending && c >= h.pending_lo;
      count = 1;
      values[0] = 0;
      if (addr == ADDR_UPDATES) begin
        values[0] = h.update_count & 'hFFFF;
        if (landing && !h.pending_skip) begin
          values[1] = (h.update_count + 1) & 'hFFFF;
          count = 2;
        end
      end else if (addr == ADDR_SKIPS) begin
        values[0] = h.skip_count & 'hFFFF;
        if (landing && h.pending_skip) begin
          values[1] = (h.skip_count + 1) & 'hFFFF;
          count = 2;
        end
      end else if (addr == ADDR_ENGINE) begin
        int fixed = (h.engine_en << 3) | (h.request << 2);
        bit busy_may = h.pending || (c - h.last_capture < BUSY_SPAN + 1);
        bit hold_now = h.held(c + 1);
        bit hold_before = h.held(c);
        bit clip_may = landing && !h.pending_skip && h.pending_clip;
        count = 0;
        for (int clip = 0; clip < 2; clip++)
          for (int b = 0; b < 2; b++)
            for (int hold = 0; hold < 2; hold++) begin
              if (clip != h.clipped && !(clip == 1 && clip_may)) continue;
              if (b == 1 && !busy_may) continue;
              if (hold != hold_now && hold != hold_before && !(h.hold_armed && hold == 1)) continue;
              values[count] = (clip << 4) | fixed | (hold << 1) | b;
              count++;
            end
      end else if (addr == ADDR_CORE_PERIOD) begin
        values[0] = h.period & 'hFFFF;
      end else if (addr >= ADDR_WEIGHT && addr <= ADDR_WEIGHT + 32) begin
        n = (addr - ADDR_WEIGHT) / 4;
        values[0] = h.w[n];
        if (landing && !h.pending_skip) begin
          values[1] = h.pending_w[n];
          count = 2;
        end
      end else if (addr >= ADDR_SHADOW_INV && addr <= ADDR_SHADOW_INV + 32) begin
        n = (addr - ADDR_SHADOW_INV) / 4;
        values[0] = inv_table[h.shadow_inv][n];
        if (landing && !h.pending_skip) begin
          values[1] = inv_table[h.pending_inv][n];
          count = 2;
        end
      end else if (addr >= ADDR_FACTOR && addr <= ADDR_FACTOR + 20) begin
        n = (addr - ADDR_FACTOR) / 4;
        values[0] = h.factor[n];
        if (landing && !h.pending_skip) begin
          values[1] = h.pending_factor[n];
          count = 2;
        end
      end
    endfunction

    function void collect_snapshots(int c);
      for (int s = 0; s < CHECKS; s++) begin
        if (check_state[s] == 0 || c < check_lo[s] - 1) continue;
        if (check_state[s] == 1 || c <= check_hi[s] - 1)
          foreach (hypotheses[n]) begin
            int values [8];
            int count;
            register_values(hypotheses[n], check_addr[s], c, values, count);
            for (int i = 0; i < count; i++) add_seen(hypotheses[n], s, values[i]);
          end
        if (check_state[s] == 2 && c >= check_hi[s] - 1) finish_check(s);
      end
    endfunction

    function void finish_check(int s);
      Hypothesis kept [$];
      foreach (hypotheses[n]) begin
        bit found = 0;
        for (int i = 0; i < hypotheses[n].seen_count[s]; i++) found |= (hypotheses[n].seen[s][i] == check_value[s]);
        if (found) kept.push_back(hypotheses[n]);
      end
      if (kept.size() == 0) begin
        string list = "";
        foreach (hypotheses[n])
          for (int i = 0; i < hypotheses[n].seen_count[s]; i++) list = {list, $sformatf(" %0d", hypotheses[n].seen[s][i])};
        fail($sformatf("snapshot read of 0x%03h returned %0d (0x%h) between edges %0d and %0d, expected one of:%s",
                       check_addr[s], check_value[s], check_value[s], check_lo[s], check_hi[s], list));
      end else begin
        hypotheses = kept;
      end
      foreach (hypotheses[n]) hypotheses[n].seen_count[s] = 0;
      check_state[s] = 0;
    endfunction

    function int open_check(int addr);
      for (int s = 0; s < CHECKS; s++)
        if (check_state[s] == 0) begin
          check_state[s] = 1;
          check_addr[s] = addr;
          check_lo[s] = edge_no + 1;
          check_hi[s] = edge_no + 100000;
          foreach (hypotheses[n]) hypotheses[n].seen_count[s] = 0;
          return s;
        end
      fail("testbench: no free snapshot check");
      return -1;
    endfunction

    function void cancel_check(int s);
      if (s < 0) return;
      foreach (hypotheses[n]) hypotheses[n].seen_count[s] = 0;
      check_state[s] = 0;
    endfunction

    function void close_check(int s, int lo, int hi, int value);
      if (s < 0) return;
      check_lo[s] = lo;
      check_hi[s] = hi;
      check_value[s] = value;
      check_state[s] = 2;
    endfunction

    function bit checks_open();
      for (int s = 0; s < CHECKS; s++) if (check_state[s] != 0) return 1;
      return 0;
    endfunction

    function bit agreed();
      if (hypotheses.size() == 0) return 0;
      foreach (hypotheses[n]) if (!hypotheses[n].same(hypotheses[0])) return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------ engine guard
    // The engine's idle edge is only bounded, so a slot request must never meet
    // a valid word within BUSY_SPAN edges of the last capture. The word now driven
    // reaches ffe_b on edge target, and is held back if any account could capture
    // on that edge while the last update may still run.

    function bit guard_needed(int target);
      foreach (hypotheses[n]) begin
        Hypothesis h = hypotheses[n];
        bit request = h.request;
        int last = h.last_capture;
        int k0 = (h.k0 >= 0) ? h.k0 : k0_next;
        bit enabled = h.engine_en != 0;
        int hold_until = -1;
        for (int i = 0; i < h.commits; i++)
          if ((ev_mask[h.commit_event[i] % EVENTS] & GROUP_CFG) && ev_en[h.commit_event[i] % EVENTS]) enabled = 1;
        if (!enabled || k0 < 0) continue;
        if (h.hold) begin
          if (h.hold_end >= 0) hold_until = h.hold_end;
          else if (h.hold_armed && h.period > 0) begin
            for (int e = edge_no - LAG + 1; e < target + 2 * h.period + 8; e++)
              if (h.swap_at(e)) begin
                hold_until = e + 3;
                break;
              end
            if (hold_until < 0) hold_until = target + 1;
          end else hold_until = target + 1;
        end
        for (int e = edge_no - LAG + 1; e <= target; e++) begin
          bit valid = (e == target) ? 1'b1 : (e - 3 > 0 && word_valid(e - 3));
          if (request && e >= hold_until && valid && e >= k0) begin
            if (e - last < BUSY_SPAN) begin
              if (e == target) return 1;
            end else begin
              last = e;
              request = 0;
            end
          end
          if (e >= k0 && ((e - k0) % RLS_SLOT) == RLS_SLOT - 1) request = 1;
        end
      end
      return 0;
    endfunction

    function bit word_valid(int c);
      if (c <= edge_no) return expect_state[c % RING] != 0;
      return drive_valid[c % RING];
    endfunction

    // ------------------------------------------------------------------ bus transfers

    int          xfer_count = 0;
    logic [1:0]  xfer_trans [XFERS];
    logic [11:0] xfer_addr [XFERS];
    logic        xfer_write [XFERS];
    logic [2:0]  xfer_size [XFERS];
    logic [31:0] xfer_wdata [XFERS];
    logic [31:0] xfer_rdata [XFERS];
    logic        xfer_error [XFERS];
    int          xfer_waits [XFERS];
    int          xfer_start [XFERS];
    int          xfer_end [XFERS];
    bit          xfer_aligned = 0;
    bit          xfer_aborted = 0;

    function void xfer_clear();
      xfer_count = 0;
      xfer_aligned = 0;
    endfunction

    function void xfer_add(logic [1:0] trans, int addr, bit write, int size, logic [31:0] data);
      xfer_trans[xfer_count] = trans;
      xfer_addr[xfer_count] = addr[11:0];
      xfer_write[xfer_count] = write;
      xfer_size[xfer_count] = size[2:0];
      xfer_wdata[xfer_count] = data;
      xfer_error[xfer_count] = 0;
      xfer_waits[xfer_count] = 0;
      xfer_count++;
    endfunction

    // ------------------------------------------------------------------ register mirror

    logic [7:0]  stage_ffe [3][16];
    logic [11:0] stage_inv [9];
    logic [23:0] stage_thr [3];
    bit          stage_known = 0;
    logic        reg_en = 1'b0;
    logic [15:0] reg_period = '0;
    logic [15:0] reg_init = 16'h1000;
    logic [20:0] reg_floor = 21'd1024;
    logic [31:0] reg_target = 32'h6020_E0A0;

    function void mirror_fabric_reset();
      reg_en = 1'b0;
      reg_period = '0;
      reg_init = 16'h1000;
      reg_floor = 21'd1024;
      reg_target = 32'h6020_E0A0;
    endfunction

    function bit fabric_register(int addr);
      return addr < 'h040 || (addr >= 'h100 && addr < 'h190);
    endfunction

    function bit core_register(int addr);
      int word = addr & ~3;
      return (word >= ADDR_UPDATES && word <= ADDR_CORE_PERIOD) || (word >= ADDR_WEIGHT && word <= ADDR_WEIGHT + 32) ||
             (word >= ADDR_SHADOW_INV && word <= ADDR_SHADOW_INV + 32) || (word >= ADDR_FACTOR && word <= ADDR_FACTOR + 20);
    endfunction

    function bit staging_register(int addr);
      int word = addr & ~3;
      return (word >= ADDR_STAGE_FFE && word < ADDR_STAGE_FFE + 48) ||
             (word >= ADDR_STAGE_INV && word <= ADDR_STAGE_INV + 32) || (word >= ADDR_STAGE_THR && word <= ADDR_STAGE_THR + 8);
    endfunction

    // fabric register from the mirror
    function logic [31:0] mirror_read(int addr, output bit known);
      int word = addr & ~3;
      logic [31:0] value = '0;
      known = 1;
      if (word == ADDR_ID) value = 32'h4254_0002;
      else if (word == ADDR_CTRL) value = {31'b0, reg_en};
      else if (word == ADDR_STATUS) known = 0;
      else if (word == ADDR_PERIOD) value = {16'b0, reg_period};
      else if (word == ADDR_INIT) value = {16'b0, reg_init};
      else if (word == ADDR_FLOOR) value = {11'b0, reg_floor};
      else if (word == ADDR_TARGET) value = reg_target;
      else if (word >= ADDR_STAGE_FFE && word < ADDR_STAGE_FFE + 48) begin
        int c = (word - ADDR_STAGE_FFE) / 16;
        int base = (word - ADDR_STAGE_FFE) % 16;
        for (int lane = 0; lane < 4; lane++)
          if (base + lane < TAPS) value[8 * lane +: 8] = stage_ffe[c][base + lane];
        known = stage_known;
      end else if (word >= ADDR_STAGE_INV && word <= ADDR_STAGE_INV + 32) begin
        value = {20'b0, stage_inv[(word - ADDR_STAGE_INV) / 4]};
        known = stage_known;
      end else if (word >= ADDR_STAGE_THR && word <= ADDR_STAGE_THR + 8) begin
        value = {8'b0, stage_thr[(word - ADDR_STAGE_THR) / 4]};
        known = stage_known;
      end
      return value;
    endfunction

    function logic [3:0] lanes_of(int addr, int size);
      if (size == 0) return 4'b0001 << (addr % 4);
      if (size == 1) return 4'b0011 << (addr % 4 & 2);
      return 4'b1111;
    endfunction

    function logic [31:0] lane_mask(int addr, int size);
      logic [3:0] lanes = lanes_of(addr, size);
      return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    endfunction

    function logic [31:0] merged(logic [31:0] old, int addr, int size, logic [31:0] data);
      logic [31:0] mask = lane_mask(addr, size);
      return (old & ~mask) | (data & mask);
    endfunction

    // refused writes
    function bit write_refused(int addr, int size, logic [31:0] data);
      bit known;
      logic [31:0] value;
      if (size > 2) return 1;
      if ((addr & ~3) != ADDR_PERIOD) return 0;
      value = merged(mirror_read(ADDR_PERIOD, known), addr, size, data);
      return value[15:0] >= 1 && value[15:0] <= 4;
    endfunction

    function void mirror_write(int addr, int size, logic [31:0] data);
      int word = addr & ~3;
      bit known;
      logic [31:0] value = merged(mirror_read(word, known), addr, size, data);
      if (word == ADDR_CTRL) reg_en = value[0];
      else if (word == ADDR_PERIOD) reg_period = value[15:0];
      else if (word == ADDR_INIT) reg_init = value[15:0];
      else if (word == ADDR_FLOOR) reg_floor = value[20:0];
      else if (word == ADDR_TARGET) reg_target = value;
      else if (word >= ADDR_STAGE_FFE && word < ADDR_STAGE_FFE + 48) begin
        int c = (word - ADDR_STAGE_FFE) / 16;
        int base = (word - ADDR_STAGE_FFE) % 16;
        for (int lane = 0; lane < 4; lane++)
          if (base + lane < TAPS) stage_ffe[c][base + lane] = value[8 * lane +: 8];
      end else if (word >= ADDR_STAGE_INV && word <= ADDR_STAGE_INV + 32) begin
        stage_inv[(word - ADDR_STAGE_INV) / 4] = value[11:0];
      end else if (word >= ADDR_STAGE_THR && word <= ADDR_STAGE_THR + 8) begin
        stage_thr[(word - ADDR_STAGE_THR) / 4] = value[23:0];
      end
    endfunction

    // commit event from the mirror
    function int new_event(int mask);
      int ev = events;
      int slot = ev % EVENTS;
      int ffe [3][TAPS];
      int inv [9];
      int thr [9];
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) ffe[c][i] = sign_extend(stage_ffe[c][i], 8);
      for (int n = 0; n < 9; n++) inv[n] = sign_extend(stage_inv[n], 12);
      for (int t = 0; t < 3; t++)
        for (int l = 0; l < 3; l++) thr[3 * t + l] = sign_extend(stage_thr[t][8 * l +: 8], 8);
      if (mask & (GROUP_FFE | GROUP_INV | GROUP_THR)) begin
        if (!stage_known) fail("testbench: commit of a staging set never written");
        ev_ffe[slot] = add_ffe(ffe);
        ev_inv[slot] = add_inv(inv);
        ev_thr[slot] = add_thr(thr);
      end
      ev_mask[slot] = mask;
      ev_period[slot] = reg_period;
      ev_en[slot] = reg_en;
      ev_init[slot] = reg_init;
      ev_floor[slot] = reg_floor;
      for (int l = 0; l < 4; l++) ev_target[slot][l] = sign_extend(reg_target[8 * l +: 8], 8);
      ev_first[slot] = -1;
      ev_done[slot] = -1;
      ev_withdrawn[slot] = 0;
      events++;
      return ev;
    endfunction

    // hclk edge completing transfer n
    function void transfer_done(int n, real now);
      if (xfer_error[n] || !xfer_write[n] || !xfer_trans[n][1] || xfer_size[n] > 2) return;
      if ((xfer_addr[n] & ~3) == ADDR_COMMIT) begin
        logic [31:0] value = merged('0, xfer_addr[n], xfer_size[n], xfer_wdata[n]);
        int mask = value[3:0];
        if (mask != 0) begin
          int ev = new_event(mask);
          int first = edge_no + 1;
          commit_time = now;
          ev_first[ev % EVENTS] = first;
          foreach (hypotheses[h]) queue_commit(hypotheses[h], ev, first + 2, first + 2 + commit_slack, 0);
          last_event = ev;
          if (debug) note($sformatf("commit %0d of groups 0x%h, first core edge after it %0d", ev, mask, first));
        end
      end else if (fabric_register(xfer_addr[n])) begin
        mirror_write(xfer_addr[n], xfer_size[n], xfer_wdata[n]);
      end
    endfunction

    // commits withdrawn by fabric reset
    function void after_fabric_reset();
      mirror_fabric_reset();
      for (int ev = (events > 3 ? events - 3 : 0); ev < events; ev++)
        if (ev_done[ev % EVENTS] < 0) begin
          ev_withdrawn[ev % EVENTS] = 1;
          ev_done[ev % EVENTS] = edge_no;
          foreach (hypotheses[n]) begin
            Hypothesis h = hypotheses[n];
            h.mark_may_lose(ev);
          end
        end
    endfunction

    function void commit_seen_done();
      if (last_event >= 0 && ev_done[last_event % EVENTS] < 0) ev_done[last_event % EVENTS] = edge_no;
    endfunction

    // single transfers
    function void judge_write(int addr, int size, logic [31:0] data, bit refused, bit error, int waits);
      if (error != refused)
        fail($sformatf("write of 0x%h to 0x%03h (size %0d) got %s, expected %s", data, addr, size,
                       error ? "ERROR" : "OKAY", refused ? "ERROR" : "OKAY"));
    endfunction

    function void judge_read(int addr, int size, logic [31:0] data, bit error, int waits);
      bit known;
      logic [31:0] expected = mirror_read(addr, known);
      if (error) fail($sformatf("read of 0x%03h got ERROR", addr));
      else if (known && ((data ^ expected) & lane_mask(addr, size)) != 0)
        fail($sformatf("read of 0x%03h returned 0x%h, expected 0x%h", addr, data, expected));
      if (fabric_register(addr) && waits != 0)
        fail($sformatf("read of fabric register 0x%03h took %0d wait states", addr, waits));
    endfunction

    // ------------------------------------------------------------------ engine state against the model's rows

    logic [415:0] case_rows [2][64];
    int           case_row_count [2];

    function int row_field(int table_number, int row, int field);
      return sign_extend(case_rows[table_number][row][16 * field +: 16], 16);
    endfunction

    // row with these counts
    function int row_of(int table_number, int updates, int skips);
      for (int r = 0; r < case_row_count[table_number]; r++)
        if ((case_rows[table_number][r][15:0] == updates[15:0]) && (case_rows[table_number][r][31:16] == skips[15:0])) return r;
      return -1;
    endfunction

    // own engine against a row of the model's case
    function void account_against_row(int table_number, int row);
      Hypothesis h;
      string what = "";
      if (hypotheses.size() == 0) return;
      h = hypotheses[0];
      if (h.update_count != row_field(table_number, row, 0) || h.skip_count != row_field(table_number, row, 1)) what = {what, " counts"};
      for (int n = 0; n < 9; n++) if (h.w[n] != row_field(table_number, row, 2 + n)) what = {what, $sformatf(" w%0d", n)};
      for (int n = 0; n < 6; n++) if (h.factor[n] != row_field(table_number, row, 11 + n)) what = {what, $sformatf(" S%0d", n)};
      for (int n = 0; n < 9; n++)
        if (inv_table[h.shadow_inv][n] != row_field(table_number, row, 17 + n)) what = {what, $sformatf(" m%0d", n)};
      if (what != "") fail($sformatf("the testbench's engine and the model's row %0d differ in:%s", row, what));
    endfunction
  endclass

endpackage
