// Cycle model of the equalizer tile at its ports, and coefficient sets for its testbench
package eq_tile_model_pkg;
  import bt_pkg::*;
  import bt_reference_pkg::*;

  typedef logic [WINDOW_BITS-1:0]     window_t;
  typedef logic [COEF_FFE_BITS-1:0]   ffe_coef_t;
  typedef logic [COEF_MIX_BITS-1:0]   mix_coef_t;
  typedef logic [COEF_SLICE_BITS-1:0] slice_coef_t;
  typedef logic [COMPONENTS*FFE_OUT_BITS-1:0] ffe_out_t;
  typedef logic [2*TRIBUTARIES-1:0]   decision_t;

  // origin of a set on the coefficient pins: one of the model's cases, or the bench's own
  localparam int ORIGIN_OWN = -1;
  localparam int ORIGIN_A = 0;
  localparam int ORIGIN_B = 1;
  localparam int ORIGIN_RESET = 2;

  // set styles
  localparam int STYLE_MODERATE = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_DIGITS = 2;
  localparam int STYLE_TIES = 3;
  localparam int STYLES = 4;

  // packing
  function automatic ffe_coef_t pack_taps(input int taps[3][TAPS]);
    ffe_coef_t pins;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) pins[FFE_COEF_BITS * (TAPS * c + i) +: FFE_COEF_BITS] = FFE_COEF_BITS'(taps[c][i]);
    return pins;
  endfunction

  function automatic mix_coef_t pack_inverse(input int inverse[9]);
    mix_coef_t pins;
    for (int n = 0; n < 9; n++) pins[MIX_COEF_BITS * n +: MIX_COEF_BITS] = MIX_COEF_BITS'(inverse[n]);
    return pins;
  endfunction

  function automatic slice_coef_t pack_thresholds(input int thresholds[9]);
    slice_coef_t pins;
    for (int n = 0; n < 9; n++) pins[THRESH_BITS * n +: THRESH_BITS] = THRESH_BITS'(thresholds[n]);
    return pins;
  endfunction

  function automatic window_t pack_window(input int samples[3][TAPS]);
    window_t pins;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) pins[SAMPLE_BITS * (TAPS * c + i) +: SAMPLE_BITS] = SAMPLE_BITS'(samples[c][i]);
    return pins;
  endfunction

  function automatic ffe_out_t pack_y(input int y[3]);
    ffe_out_t pins;
    for (int c = 0; c < 3; c++) pins[FFE_OUT_BITS * c +: FFE_OUT_BITS] = FFE_OUT_BITS'(y[c]);
    return pins;
  endfunction

  function automatic void unpack_inverse(input mix_coef_t pins, output int inverse[9]);
    for (int n = 0; n < 9; n++) inverse[n] = sign_extend(longint'(pins[MIX_COEF_BITS * n +: MIX_COEF_BITS]), MIX_COEF_BITS);
  endfunction

  function automatic void unpack_thresholds(input slice_coef_t pins, output int thresholds[9]);
    for (int n = 0; n < 9; n++) thresholds[n] = sign_extend(longint'(pins[THRESH_BITS * n +: THRESH_BITS]), THRESH_BITS);
  endfunction

  // The window of tile 0 holds tap i of component c at index HISTORY + 1 - i,
  // so the shared reference FFE can be used on the tile's own window.
  function automatic void ffe_of(input window_t samples, input ffe_coef_t coefs, output int y[3]);
    int window[3][EXTENDED];
    int taps[3][TAPS];
    for (int c = 0; c < 3; c++)
      for (int j = 0; j < EXTENDED; j++) window[c][j] = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) begin
        window[c][HISTORY + 1 - i] = sign_extend(longint'(samples[SAMPLE_BITS * (TAPS * c + i) +: SAMPLE_BITS]), SAMPLE_BITS);
        taps[c][i] = sign_extend(longint'(coefs[FFE_COEF_BITS * (TAPS * c + i) +: FFE_COEF_BITS]), FFE_COEF_BITS);
      end
    tile_ffe(window, taps, 0, y);
  endfunction

  function automatic decision_t decide(input int y[3], input mix_coef_t inverse_pins, input slice_coef_t threshold_pins);
    int inverse[9];
    int thresholds[9];
    unpack_inverse(inverse_pins, inverse);
    unpack_thresholds(threshold_pins, thresholds);
    return tile_slice(y, inverse, thresholds);
  endfunction

  // xorshift generator, so that a seed gives the same run in every simulator
  class Random;
    longint unsigned state = 64'h9E3779B97F4A7C15;

    function void seed_with(int seed);
      state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    function window_t samples(bit corners);
      int values[3][TAPS];
      int extremes[5] = '{-32, 31, 0, -1, 1};
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++)
          values[c][i] = (corners && chance(30)) ? extremes[pick(0, 4)] : pick(-32, 31);
      return pack_window(values);
    endfunction

    function ffe_coef_t taps(int style);
      int values[3][TAPS];
      int digits[10] = '{-128, 127, -127, -64, 64, -1, 1, 0, 85, -86};
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++)
          case (style)
            STYLE_MODERATE: values[c][i] = pick(-24, 24);
            STYLE_FULL: values[c][i] = pick(-128, 127);
            STYLE_DIGITS: values[c][i] = chance(60) ? digits[pick(0, 9)] : pick(-128, 127);
            default: values[c][i] = (i == CENTER_TAP) ? pick(32, 127) : pick(-6, 6);
          endcase
      return pack_taps(values);
    endfunction

    function mix_coef_t inverse(int style);
      int values[9];
      int ties[6] = '{1024, -1024, 2047, -2048, 512, -512};
      for (int n = 0; n < 9; n++)
        case (style)
          STYLE_MODERATE: values[n] = pick(-600, 600);
          STYLE_FULL: values[n] = pick(-2048, 2047);
          STYLE_DIGITS: values[n] = chance(50) ? ties[pick(0, 5)] : pick(-2048, 2047);
          default: values[n] = (n % 4 == 0) ? ties[pick(0, 5)] : (chance(50) ? 0 : pick(-7, 7));
        endcase
      return pack_inverse(values);
    endfunction

    function slice_coef_t thresholds(int style);
      int values[9];
      for (int n = 0; n < 9; n++)
        case (style)
          STYLE_MODERATE: values[n] = pick(-60, 60);
          STYLE_FULL: values[n] = pick(-128, 127);
          STYLE_DIGITS: values[n] = chance(30) ? (chance(50) ? -128 : 127) : pick(-128, 127);
          default: values[n] = pick(-6, 6);
        endcase
      return pack_thresholds(values);
    endfunction

    // centre tap 64 and the tap before it 8, so y = 8 x[centre] + x[centre - 1] exactly
    function ffe_coef_t steered_taps();
      int values[3][TAPS];
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < TAPS; i++) values[c][i] = (i == CENTER_TAP) ? 64 : (i == CENTER_TAP - 1) ? 8 : 0;
      return pack_taps(values);
    endfunction

    // every row holds one coefficient of magnitude 1025 to 2048, one odd one of 7 or less and one moderate one
    function mix_coef_t steered_inverse();
      int values[9];
      int odd[8] = '{-7, -5, -3, -1, 1, 3, 5, 7};
      for (int t = 0; t < 3; t++) begin
        int major = pick(0, 2);
        int minor = (major + pick(1, 2)) % 3;
        values[3 * t + major] = chance(50) ? pick(1025, 2047) : -pick(1025, 2048);
        values[3 * t + minor] = odd[pick(0, 7)];
        values[3 * t + 3 - major - minor] = pick(-600, 600);
      end
      return pack_inverse(values);
    endfunction

    // Samples for steered taps that put the inverse sum of one tributary
    // within 4 LSB of the rounding point just below one of its thresholds,
    // where an error of 1 in the sum can change the decision.
    function window_t steered_samples(mix_coef_t inverse_pins, slice_coef_t threshold_pins, int tributary);
      int inverse[9];
      int thresholds[9];
      int values[3][TAPS];
      longint y[3];
      int major, minor, other;
      unpack_inverse(inverse_pins, inverse);
      unpack_thresholds(threshold_pins, thresholds);
      major = 0;
      minor = 0;
      for (int c = 0; c < 3; c++) begin
        int magnitude = (inverse[3 * tributary + c] < 0) ? -inverse[3 * tributary + c] : inverse[3 * tributary + c];
        if (magnitude > 1024) major = c;
        if (magnitude <= 7) minor = c;
      end
      other = 3 - major - minor;
      for (int attempt = 0; attempt < 64; attempt++) begin
        longint level = thresholds[3 * tributary + pick(0, 2)];
        longint target, rest;
        if (level == -128) level = -127;
        target = 2048 * level - 1024 + pick(-3, 3);
        y[other] = pick(-288, 279);
        y[major] = nearest(target - inverse[3 * tributary + other] * y[other], inverse[3 * tributary + major]);
        rest = target - inverse[3 * tributary + other] * y[other] - inverse[3 * tributary + major] * y[major];
        y[minor] = nearest(rest, inverse[3 * tributary + minor]);
        if (y[major] >= -288 && y[major] <= 279 && y[minor] >= -288 && y[minor] <= 279) break;
      end
      for (int c = 0; c < 3; c++) begin
        longint coarse = nearest(y[c], 8);
        if (coarse > 31) coarse = 31;
        if (coarse < -32) coarse = -32;
        for (int i = 0; i < TAPS; i++) values[c][i] = pick(-32, 31);
        values[c][CENTER_TAP] = int'(coarse);
        values[c][CENTER_TAP - 1] = int'(y[c] - 8 * coarse);
      end
      return pack_window(values);
    endfunction
  endclass

  // nearest integer of a quotient, ties away from zero
  function automatic longint nearest(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    longint remainder = numerator - quotient * denominator;
    if (2 * (remainder < 0 ? -remainder : remainder) >= (denominator < 0 ? -denominator : denominator))
      quotient += ((numerator < 0) != (denominator < 0)) ? -1 : 1;
    return quotient;
  endfunction

  // The tile at its ports. A stage that no valid word has reached since the
  // last reset edge is unknown and is not compared, because the outputs are
  // undefined until the first valid word after a reset has passed.
  class TileModel;
    // active banks and where their sets came from
    ffe_coef_t   ffe_bank;
    mix_coef_t   mix_bank;
    slice_coef_t slice_bank;
    bit          banks_known = 0;
    int          ffe_bank_origin = ORIGIN_OWN;
    int          mix_bank_origin = ORIGIN_OWN;
    int          slice_bank_origin = ORIGIN_OWN;

    // swap and valid lines: [0] sampled on the last edge, [1] the edge before, [2] the one before that
    bit [2:0] swap_line = '0;
    bit [2:0] valid_line = '0;

    // ffe_a
    int ffe_a_y[3];
    bit ffe_a_known = 0;
    int ffe_a_word, ffe_a_origin;
    // ffe_b, the ffe_y outputs
    int ffe_b_y[3];
    bit ffe_b_known = 0;
    int ffe_b_word, ffe_b_origin;
    // mix
    int        mix_y[3];
    mix_coef_t mix_inverse;
    bit        mix_known = 0;
    int        mix_word, mix_ffe_origin, mix_inverse_origin;
    // slice, the decisions
    decision_t slice_decision;
    bit        slice_known = 0;
    bit        slice_loaded = 0;
    int        slice_word, slice_ffe_origin, slice_inverse_origin, slice_threshold_origin;

    int ffe_loads = 0;
    int mix_loads = 0;
    int slice_loads = 0;

    function void clock(bit rst_n, bit valid, window_t samples, bit swap, int word,
                        ffe_coef_t ffe_pins, mix_coef_t mix_pins, slice_coef_t slice_pins,
                        int ffe_pin_origin, int mix_pin_origin, int slice_pin_origin);
      // stages, with the banks as they stood before the edge
      slice_loaded = 0;
      if (!rst_n) begin
        ffe_a_known = 0;
        ffe_b_known = 0;
        mix_known = 0;
        slice_known = 0;
      end else begin
        if (valid_line[2]) begin
          slice_decision = decide(mix_y, mix_inverse, slice_bank);
          slice_known = mix_known && banks_known;
          slice_loaded = 1;
          slice_word = mix_word;
          slice_ffe_origin = mix_ffe_origin;
          slice_inverse_origin = mix_inverse_origin;
          slice_threshold_origin = slice_bank_origin;
        end
        if (valid_line[1]) begin
          mix_y = ffe_b_y;
          mix_inverse = mix_bank;
          mix_known = ffe_b_known;
          mix_word = ffe_b_word;
          mix_ffe_origin = ffe_b_origin;
          mix_inverse_origin = mix_bank_origin;
        end
        if (valid_line[0]) begin
          ffe_b_y = ffe_a_y;
          ffe_b_known = ffe_a_known;
          ffe_b_word = ffe_a_word;
          ffe_b_origin = ffe_a_origin;
        end
        if (valid) begin
          ffe_of(samples, ffe_bank, ffe_a_y);
          ffe_a_known = banks_known;
          ffe_a_word = word;
          ffe_a_origin = ffe_bank_origin;
        end
      end

      // banks, FFE on the swap edge, inverse two and thresholds three edges later
      if (!rst_n || swap) begin
        ffe_bank = ffe_pins;
        ffe_bank_origin = ffe_pin_origin;
        ffe_loads++;
      end
      if (!rst_n || swap_line[1]) begin
        mix_bank = mix_pins;
        mix_bank_origin = mix_pin_origin;
        mix_loads++;
      end
      if (!rst_n || swap_line[2]) begin
        slice_bank = slice_pins;
        slice_bank_origin = slice_pin_origin;
        slice_loads++;
      end
      if (!rst_n) banks_known = 1;

      // lines, cleared on every reset edge
      swap_line = rst_n ? {swap_line[1:0], swap} : 3'b000;
      valid_line = rst_n ? {valid_line[1:0], valid} : 3'b000;
    endfunction

    function ffe_out_t ffe_y();
      return pack_y(ffe_b_y);
    endfunction

    // a decision word computed from one whole case set
    function int case_origin();
      if (slice_ffe_origin >= 0 && slice_ffe_origin == slice_inverse_origin &&
          slice_inverse_origin == slice_threshold_origin) return slice_ffe_origin;
      return ORIGIN_OWN;
    endfunction
  endclass

endpackage
