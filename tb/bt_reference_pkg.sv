// Bit-exact reference arithmetic and core-state hypotheses for the testbench
package bt_reference_pkg;
  import bt_pkg::*;

  localparam int TAPS = FFE_TAPS;
  localparam int CENTER_TAP = (FFE_TAPS - 1) / 2;
  localparam int EXTENDED = SAMPLES + HISTORY;
  localparam int CHECKS = 8;
  localparam int SEEN = 24;
  localparam int MAX_COMMITS = 4;

  // group masks of COMMIT
  localparam int GROUP_FFE = 1;
  localparam int GROUP_INV = 2;
  localparam int GROUP_THR = 4;
  localparam int GROUP_CFG = 8;

  function automatic longint rne(longint value, int shift);
    longint quotient, remainder, half;
    if (shift == 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int sign_extend(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1))) field = field - (64'sd1 <<< bits);
    return int'(field);
  endfunction

  function automatic logic [1:0] gray(int level);
    case (level)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic int level_of(logic [1:0] code);
    case (code)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  // FFE output y[c] of one tile
  function automatic void tile_ffe(input int window[3][EXTENDED], input int ffe[3][TAPS],
                                   input int tile, output int y[3]);
    for (int c = 0; c < 3; c++) begin
      longint acc = 0;
      for (int i = 0; i < TAPS; i++) acc += longint'(ffe[c][i]) * window[c][2 * tile + 1 - i + HISTORY];
      y[c] = int'(saturate(rne(acc, FFE_SHIFT), FFE_OUT_BITS));
    end
  endfunction

  // inverse and slicer of one tile, packed as dec_data
  function automatic logic [5:0] tile_slice(input int y[3], input int inv[9], input int thr[9]);
    logic [5:0] decision;
    for (int t = 0; t < 3; t++) begin
      longint acc = 0;
      int soft_value, level;
      for (int c = 0; c < 3; c++) acc += longint'(inv[3 * t + c]) * y[c];
      soft_value = int'(saturate(rne(acc, MIX_SHIFT), SOFT_BITS));
      level = int'(soft_value >= thr[3 * t]) + int'(soft_value >= thr[3 * t + 1]) + int'(soft_value >= thr[3 * t + 2]);
      decision[2 * t +: 2] = gray(level);
    end
    return decision;
  endfunction

  // one update of the inverse QR-RLS engine
  function automatic void rls_update(input int w[9], input int factor[6], input int y[3], input int level[3],
                                     input int target[4], input int floor,
                                     output bit skip, output int w_next[9], output int factor_next[6],
                                     output int inverse[9], output bit clip);
    longint energy;
    longint x[3], d[3], a[3], e[3], k[3], sf[3][3];
    longint g0, r, q;
    energy = 0;
    for (int c = 0; c < 3; c++) energy += longint'(y[c]) * y[c];
    w_next = w;
    factor_next = factor;
    inverse = '{default: 0};
    clip = 0;
    skip = energy < floor;
    if (skip) return;

    for (int c = 0; c < 3; c++) x[c] = longint'(y[c]) * 64;
    for (int t = 0; t < 3; t++) d[t] = longint'(target[level[t]]) * 128;

    // forgetting
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        sf[i][j] = (j <= i) ? saturate(rne(longint'(factor[i * (i + 1) / 2 + j]) * LAMBDA_INV, 15), 16) : 0;

    // a priori product and error
    for (int j = 0; j < 3; j++) begin
      longint acc = 0;
      for (int i = j; i < 3; i++) acc += sf[i][j] * x[i];
      a[j] = saturate(rne(acc, 15), 16);
    end
    for (int t = 0; t < 3; t++) begin
      longint acc = 0;
      for (int c = 0; c < 3; c++) acc += longint'(w[3 * t + c]) * x[c];
      e[t] = saturate(d[t] - rne(acc, 14), 16);
    end

    // rotations
    g0 = 4096;
    k = '{default: 0};
    for (int j = 2; j >= 0; j--) begin
      g0 = saturate(rne(g0 * KINV, 16), 16);
      a[j] = saturate(rne(a[j] * KINV, 16), 16);
      for (int i = j; i < 3; i++) begin
        k[i] = saturate(rne(k[i] * KINV, 16), 16);
        sf[i][j] = saturate(rne(sf[i][j] * KINV, 16), 16);
      end
      for (int n = 0; n < CORDIC_STEPS; n++) begin
        longint sigma, g_old, a_old;
        longint k_old[3];
        sigma = (a[j] >= 0) ? 1 : -1;
        g_old = g0;
        a_old = a[j];
        k_old = k;
        g0 = saturate(g_old + sigma * (a_old >>> n), 16);
        a[j] = saturate(a_old - sigma * (g_old >>> n), 16);
        for (int i = j; i < 3; i++) begin
          longint s_old = sf[i][j];
          k[i] = saturate(k_old[i] + sigma * (s_old >>> n), 16);
          sf[i][j] = saturate(s_old - sigma * (k_old[i] >>> n), 16);
        end
      end
    end

    // weight update
    if (g0 > 0) begin
      r = (64'sd1 <<< 28) / g0;
      if (r > 65535) r = 65535;
    end else begin
      r = 65535;
    end
    for (int t = 0; t < 3; t++) begin
      q = saturate(rne(e[t] * r, 16), 16);
      for (int c = 0; c < 3; c++) begin
        longint rounded;
        w_next[3 * t + c] = int'(saturate(longint'(w[3 * t + c]) + rne(q * k[c], 13), 16));
        rounded = rne(w_next[3 * t + c], 4);
        inverse[3 * t + c] = int'(saturate(rounded, MIX_COEF_BITS));
        if (inverse[3 * t + c] != rounded) clip = 1;
      end
    end
    for (int i = 0; i < 3; i++)
      for (int j = 0; j <= i; j++) factor_next[i * (i + 1) / 2 + j] = int'(sf[i][j]);
  endfunction

  // One consistent account of the core domain. The testbench keeps every
  // account that the observed outputs and register reads still allow.
  class Hypothesis;
    // core configuration
    int period, anchor, engine_en, init, floor;
    int extra_swap;
    int target[4];

    // shadow and tile banks, as indices into the testbench's group tables
    int shadow_ffe, shadow_inv, shadow_thr;
    int tile_ffe, tile_inv, tile_thr;
    int ffe_at[8];

    // commits on their way to the shadow
    int commits;
    int commit_event[MAX_COMMITS];
    int commit_lo[MAX_COMMITS];
    int commit_hi[MAX_COMMITS];
    bit commit_may_lose[MAX_COMMITS];

    // engine
    int k0;
    int w[9];
    int factor[6];
    int update_count, skip_count;
    bit clipped;
    bit request, hold, hold_armed;
    int hold_end;
    int last_capture;
    bit pending, pending_skip, pending_clip;
    int pending_lo, pending_hi;
    int pending_w[9];
    int pending_factor[6];
    int pending_inv;

    // values each open snapshot read may return under this account
    int seen[CHECKS][SEEN];
    int seen_count[CHECKS];

    function Hypothesis clone();
      Hypothesis copy = new this;
      return copy;
    endfunction

    function bit same(Hypothesis other);
      if (period != other.period || anchor != other.anchor || engine_en != other.engine_en) return 0;
      if (extra_swap != other.extra_swap) return 0;
      if (init != other.init || floor != other.floor || target != other.target) return 0;
      if (shadow_ffe != other.shadow_ffe || shadow_inv != other.shadow_inv || shadow_thr != other.shadow_thr) return 0;
      if (tile_ffe != other.tile_ffe || tile_inv != other.tile_inv || tile_thr != other.tile_thr) return 0;
      if (ffe_at != other.ffe_at || commits != other.commits) return 0;
      for (int i = 0; i < commits; i++)
        if (commit_event[i] != other.commit_event[i] || commit_lo[i] != other.commit_lo[i] ||
            commit_hi[i] != other.commit_hi[i] || commit_may_lose[i] != other.commit_may_lose[i]) return 0;
      if (k0 != other.k0 || w != other.w || factor != other.factor) return 0;
      if (update_count != other.update_count || skip_count != other.skip_count || clipped != other.clipped) return 0;
      if (request != other.request || hold != other.hold || hold_armed != other.hold_armed) return 0;
      if (hold_end != other.hold_end || last_capture != other.last_capture) return 0;
      if (pending != other.pending || pending_skip != other.pending_skip) return 0;
      if (pending && (pending_lo != other.pending_lo || pending_hi != other.pending_hi ||
                      pending_w != other.pending_w || pending_factor != other.pending_factor ||
                      pending_inv != other.pending_inv || pending_clip != other.pending_clip)) return 0;
      return 1;
    endfunction

    function void mark_may_lose(int event_number);
      for (int i = 0; i < commits; i++)
        if (commit_event[i] == event_number) commit_may_lose[i] = 1;
    endfunction

    function bit swap_at(int edge_number);
      if (edge_number == extra_swap) return 1;
      if (period == 0 || edge_number < anchor) return 0;
      return ((edge_number - anchor) % period) == 0;
    endfunction

    // shadow writes are deferred on the swap edge and the two after it
    function bit in_window(int edge_number);
      for (int back = 0; back < 3; back++)
        if (swap_at(edge_number - back)) return 1;
      return 0;
    endfunction

    function bit held(int edge_number);
      return hold && !(hold_end >= 0 && edge_number >= hold_end);
    endfunction
  endclass

endpackage
