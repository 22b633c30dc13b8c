// Testbench of the equalizer tile at its own ports
`timescale 1ns/1ps

module eq_tile_tb;
  import bt_pkg::*;
  import bt_reference_pkg::*;
  import eq_tile_model_pkg::*;

  `include "tests/cases/case_params.svh"

  // inputs change this long after a clock edge
  localparam real DRIVE_DELAY = 0.05;
  localparam int MAX_ERRORS = 12;
  localparam int WORKLOAD_PERIOD = 24;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  window_t     smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        swap = 1'b0;
  ffe_coef_t   coef_ffe = '0;
  mix_coef_t   coef_mix = '0;
  slice_coef_t coef_slice = '0;
  decision_t   dec_data;
  ffe_out_t    ffe_y;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  eq_tile dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .swap      (swap),
    .coef_ffe  (coef_ffe),
    .coef_mix  (coef_mix),
    .coef_slice(coef_slice),
    .dec_data  (dec_data),
    .ffe_y     (ffe_y),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  TileModel model;
  Random    rng;

  string test_name = "random";
  int    seed = 1;
  real   period_ns = 0.888;
  real   half_ns = 0.444;

  // what the bench has put on the pins
  int ffe_pin_origin = ORIGIN_OWN;
  int mix_pin_origin = ORIGIN_OWN;
  int slice_pin_origin = ORIGIN_OWN;
  int word_tag = -1;
  bit corner_samples = 0;

  // results
  int edge_number = 0;
  int errors = 0;
  int ffe_checks = 0;
  int decision_checks = 0;
  int words_checked = 0;
  int case_checked = 0;
  int resets = 0;
  int swaps = 0;
  bit measuring = 0;
  int measured_words = 0;
  real first_output_time = 0.0;
  real last_output_time = 0.0;

  // model's datapath case
  logic [576:0] case_stim[CASE_DP_LINES];
  logic [43:0]  case_set_a[CASE_DP_SET_WRITES];
  logic [43:0]  case_set_b[CASE_DP_SET_WRITES];
  logic [43:0]  case_set_reset[CASE_DP_SET_WRITES];
  logic [95:0]  case_expected_a[CASE_DP_WORDS];
  logic [95:0]  case_expected_b[CASE_DP_WORDS];
  logic [95:0]  case_expected_reset[CASE_DP_WORDS];
  int           case_valid_line[$];
  ffe_coef_t    case_ffe[3];
  mix_coef_t    case_mix[3];
  slice_coef_t  case_slice[3];
  int           tag_case_word[int];
  int           tag_case_symbol[int];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, edge %0d: %s", $realtime, edge_number, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  // clock, model and output checks

  initial forever #(half_ns) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    edge_number++;
    model.clock(core_rst_n, smp_valid, smp_data, swap, word_tag, coef_ffe, coef_mix, coef_slice,
                ffe_pin_origin, mix_pin_origin, slice_pin_origin);
  end

  always @(negedge core_clk) begin
    if (model.ffe_b_known) begin
      ffe_checks++;
      if (ffe_y !== model.ffe_y())
        fail($sformatf("ffe_y %h, expected %h", ffe_y, model.ffe_y()));
    end
    if (model.slice_known) begin
      decision_checks++;
      if (dec_data !== model.slice_decision)
        fail($sformatf("dec_data %b, expected %b", dec_data, model.slice_decision));
      if (model.slice_loaded) begin
        words_checked++;
        check_against_case();
        if (measuring) begin
          if (measured_words == 0) first_output_time = $realtime;
          last_output_time = $realtime;
          measured_words++;
        end
      end
    end
  end

  // a word computed with one whole set of the case against the model's own decisions
  function automatic void check_against_case();
    int origin = model.case_origin();
    int word, symbol;
    logic [95:0] decisions;
    logic [1:0] expected;
    if (origin == ORIGIN_OWN || !tag_case_word.exists(model.slice_word)) return;
    word = tag_case_word[model.slice_word];
    symbol = tag_case_symbol[model.slice_word];
    case (origin)
      ORIGIN_A: decisions = case_expected_a[word];
      ORIGIN_B: decisions = case_expected_b[word];
      default: decisions = case_expected_reset[word];
    endcase
    for (int t = 0; t < 3; t++) begin
      expected = decisions[32 * t + 2 * symbol +: 2];
      if (dec_data[2 * t +: 2] !== expected)
        fail($sformatf("case word %0d, symbol %0d, set %0d, tributary %0d: decision %b, the model gives %b",
                       word, symbol, origin, t, dec_data[2 * t +: 2], expected));
    end
    case_checked++;
  endfunction

  // stimulus helpers

  task automatic tick();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  function automatic int upcoming_edge();
    return edge_number + 1;
  endfunction

  function automatic int pick_style();
    int roll = rng.pick(0, 9);
    if (roll < 4) return STYLE_MODERATE;
    if (roll < 6) return STYLE_FULL;
    if (roll < 8) return STYLE_DIGITS;
    return STYLE_TIES;
  endfunction

  // each pin takes a fresh set with this chance, independently of the others
  function automatic void fresh_pins(int percent);
    if (rng.chance(percent)) begin
      coef_ffe = rng.taps(pick_style());
      ffe_pin_origin = ORIGIN_OWN;
    end
    if (rng.chance(percent)) begin
      coef_mix = rng.inverse(pick_style());
      mix_pin_origin = ORIGIN_OWN;
    end
    if (rng.chance(percent)) begin
      coef_slice = rng.thresholds(pick_style());
      slice_pin_origin = ORIGIN_OWN;
    end
  endfunction

  function automatic void case_pins(int origin);
    coef_ffe = case_ffe[origin];
    coef_mix = case_mix[origin];
    coef_slice = case_slice[origin];
    ffe_pin_origin = origin;
    mix_pin_origin = origin;
    slice_pin_origin = origin;
  endfunction

  function automatic void random_word(int valid_percent);
    smp_data = rng.samples(corner_samples);
    smp_valid = rng.chance(valid_percent);
    word_tag = -1;
  endfunction

  function automatic void strobe(bit value);
    swap = value;
    if (value) swaps++;
  endfunction

  // reset of the given length with random words, swaps and pins on every edge
  task automatic apply_reset(int length, int swap_percent, int last_swaps);
    core_rst_n = 1'b0;
    resets++;
    for (int n = 0; n < length; n++) begin
      random_word(50);
      strobe(n >= length - last_swaps || rng.chance(swap_percent));
      fresh_pins(100);
      tick();
    end
    core_rst_n = 1'b1;
  endtask

  task automatic traffic(int cycles, int valid_percent, int swap_percent, int pin_percent);
    for (int n = 0; n < cycles; n++) begin
      random_word(valid_percent);
      strobe(rng.chance(swap_percent));
      fresh_pins(pin_percent);
      tick();
    end
  endtask

  // tests

  // Reset episodes. Before each one a swap may be in flight, during it swaps
  // and pin changes are random (and the last edges may swap), and after it the
  // pins change on every edge while swap stays low, so a bank that loads from
  // a stale swap or misses a reset edge takes a set that the model never uses.
  task automatic test_reset();
    int lengths[6] = '{1, 2, 3, 4, 8, 16};
    apply_reset(8, 30, 0);
    traffic(20, 85, 0, 100);
    for (int episode = 0; episode < 30; episode++) begin
      int length = lengths[episode / 5];
      int swap_before = episode % 5;
      int last_swaps = rng.chance(25) ? 0 : rng.pick(1, 3);
      for (int n = 6; n >= 1; n--) begin
        random_word(85);
        strobe(n == swap_before);
        fresh_pins(100);
        tick();
      end
      apply_reset(length, 40, last_swaps);
      traffic(rng.pick(12, 24), 85, 0, 100);
      traffic(rng.pick(8, 16), 85, 15, 60);
    end
  endtask

  // Swaps with every pin changed on every edge, first apart, then close together
  task automatic test_swap();
    apply_reset(8, 30, 0);
    traffic(12, 90, 0, 100);
    for (int n = 0; n < 160; n++) begin
      int gap = (n < 80) ? rng.pick(5, 10) : rng.pick(1, 4);
      for (int k = 0; k < gap; k++) begin
        random_word(90);
        strobe(k == 0);
        fresh_pins(100);
        tick();
      end
    end
    traffic(16, 90, 0, 100);
  endtask

  // Random words, swaps and sets, in phases of different valid rates, with a short reset now and then
  task automatic test_random(bit corners);
    corner_samples = corners;
    apply_reset(rng.pick(2, 10), 30, 0);
    for (int phase = 0; phase < 16; phase++) begin
      int valid_percent = (phase % 4 == 0) ? 100 : rng.pick(20, 95);
      int swap_percent = rng.pick(2, 25);
      int pin_percent = (phase % 2 == 0) ? 100 : rng.pick(5, 40);
      traffic(rng.pick(120, 220), valid_percent, swap_percent, pin_percent);
      if (phase % 5 == 4) apply_reset(rng.pick(1, 10), 40, rng.pick(0, 2));
    end
    traffic(16, 80, 0, 0);
  endtask

  // Steered sets, each loaded by one swap and then held, with words steered
  // onto the rounding points below the thresholds, one tributary at a time
  task automatic test_rounding();
    apply_reset(8, 0, 0);
    traffic(8, 80, 0, 0);
    for (int set = 0; set < 40; set++) begin
      coef_ffe = rng.steered_taps();
      coef_mix = rng.steered_inverse();
      coef_slice = rng.thresholds(STYLE_FULL);
      ffe_pin_origin = ORIGIN_OWN;
      mix_pin_origin = ORIGIN_OWN;
      slice_pin_origin = ORIGIN_OWN;
      random_word(90);
      strobe(1);
      tick();
      strobe(0);
      for (int n = 0; n < 30; n++) begin
        smp_data = rng.steered_samples(coef_mix, coef_slice, n % 3);
        smp_valid = rng.chance(90);
        tick();
      end
    end
    traffic(8, 80, 0, 0);
  endtask

  // the tile's window of one symbol of one valid word of the case
  function automatic window_t case_window(int valid_word, int symbol);
    int samples[3][TAPS];
    logic [575:0] current, previous;
    current = case_stim[case_valid_line[valid_word]][575:0];
    previous = (valid_word > 0) ? case_stim[case_valid_line[valid_word - 1]][575:0] : '0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) begin
        int j = 2 * symbol + 1 - i;
        logic [5:0] sample = (j >= 0) ? current[192 * c + 6 * j +: 6] : previous[192 * c + 6 * (SAMPLES + j) +: 6];
        samples[c][i] = sign_extend(longint'(sample), SAMPLE_BITS);
      end
    return pack_window(samples);
  endfunction

  // Full rate: every word of the case valid, one symbol at a time, under
  // swaps every WORKLOAD_PERIOD edges. The pins change to the other case set
  // on an edge outside each swap's window, where the top's shadow may change.
  task automatic test_workload();
    int symbols[TILES];
    int first_swap, next_write, origin;
    int tag = 0;

    case_pins(ORIGIN_RESET);
    core_rst_n = 1'b0;
    resets++;
    repeat (8) tick();
    core_rst_n = 1'b1;
    first_swap = upcoming_edge() + 10;
    next_write = upcoming_edge() + rng.pick(1, 10);
    origin = ORIGIN_A;
    measuring = 1;

    symbols[0] = RLS_TILE;
    for (int k = 0, n = 1; k < TILES; k++)
      if (k != RLS_TILE) symbols[n++] = k;

    foreach (symbols[s])
      for (int word = 0; word < CASE_DP_WORDS; word++) begin
        int sampled = upcoming_edge();
        smp_data = case_window(word, symbols[s]);
        smp_valid = 1'b1;
        word_tag = tag;
        tag_case_word[tag] = word;
        tag_case_symbol[tag] = symbols[s];
        tag++;
        strobe(sampled >= first_swap && (sampled - first_swap) % WORKLOAD_PERIOD == 0);
        if (sampled == next_write) begin
          case_pins(origin);
          origin = (origin == ORIGIN_A) ? ORIGIN_B : ORIGIN_A;
          next_write = first_swap + rng.pick(4, WORKLOAD_PERIOD);
          if (sampled > first_swap)
            next_write += WORKLOAD_PERIOD * ((sampled - first_swap + WORKLOAD_PERIOD - 1) / WORKLOAD_PERIOD);
        end
        tick();
      end

    smp_valid = 1'b0;
    word_tag = -1;
    strobe(0);
    repeat (6) tick();
    measuring = 0;
    if (measured_words > 0)
      $display("FIGURE throughput_gbps %0.3f",
               6.0 * measured_words / (last_output_time - first_output_time + 2.0 * half_ns));
    measure_latency();
    $display("words %0d, checked against the model's case %0d", measured_words, case_checked);
    if (case_checked < measured_words * 9 / 10)
      fail($sformatf("only %0d of %0d words were checked against the model's case", case_checked, measured_words));
  endtask

  // One valid word whose ffe_y and decisions differ from those held, after a gap
  task automatic measure_latency();
    window_t probe;
    int y[3];
    decision_t decision;
    int sampled, ffe_edge, decision_edge;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      probe = rng.samples(0);
      ffe_of(probe, model.ffe_bank, y);
      decision = decide(y, model.mix_bank, model.slice_bank);
      if (decision != model.slice_decision && pack_y(y) != model.ffe_y()) break;
    end
    smp_data = probe;
    smp_valid = 1'b1;
    sampled = upcoming_edge();
    tick();
    smp_valid = 1'b0;
    ffe_edge = 0;
    decision_edge = 0;
    for (int n = 0; n < 8; n++) begin
      if (ffe_edge == 0 && ffe_y === pack_y(y)) ffe_edge = edge_number;
      if (decision_edge == 0 && dec_data === decision) decision_edge = edge_number;
      tick();
    end
    $display("FIGURE latency_cycles %0d", decision_edge - sampled + 1);
    if (ffe_edge != sampled + 1) fail($sformatf("ffe_y took the probe on edge %0d, sampled on %0d", ffe_edge, sampled));
    if (decision_edge != sampled + 3)
      fail($sformatf("dec_data took the probe on edge %0d, sampled on %0d", decision_edge, sampled));
  endtask

  // model's cases

  function automatic void decode_set(int origin, logic [43:0] writes[CASE_DP_SET_WRITES]);
    int taps[3][TAPS];
    int inverse[9];
    int thresholds[9];
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) taps[c][i] = 0;
    for (int n = 0; n < 9; n++) begin
      inverse[n] = 0;
      thresholds[n] = 0;
    end
    for (int n = 0; n < CASE_DP_SET_WRITES; n++) begin
      int address = int'(writes[n][43:32]);
      logic [31:0] data = writes[n][31:0];
      if (address >= 'h100 && address < 'h130) begin
        int c = (address - 'h100) / 16;
        for (int b = 0; b < 4; b++) begin
          int i = (address - 'h100) % 16 + b;
          if (i < TAPS) taps[c][i] = sign_extend(longint'(data[8 * b +: 8]), FFE_COEF_BITS);
        end
      end else if (address >= 'h140 && address < 'h164) begin
        inverse[(address - 'h140) / 4] = sign_extend(longint'(data[11:0]), MIX_COEF_BITS);
      end else if (address >= 'h180 && address < 'h18C) begin
        for (int l = 0; l < 3; l++)
          thresholds[3 * ((address - 'h180) / 4) + l] = sign_extend(longint'(data[8 * l +: 8]), THRESH_BITS);
      end else begin
        fail($sformatf("case set %0d writes address %h", origin, address));
      end
    end
    case_ffe[origin] = pack_taps(taps);
    case_mix[origin] = pack_inverse(inverse);
    case_slice[origin] = pack_thresholds(thresholds);
  endfunction

  task automatic load_cases();
    if (CASE_FFE_TAPS != FFE_TAPS) begin
      $display("BENCH FAIL: the model's cases were made for %0d taps, the package has %0d", CASE_FFE_TAPS, FFE_TAPS);
      $finish;
    end
    $readmemh("tests/cases/dp_stim.hex", case_stim);
    $readmemh("tests/cases/dp_set_a.hex", case_set_a);
    $readmemh("tests/cases/dp_set_b.hex", case_set_b);
    $readmemh("tests/cases/dp_set_reset.hex", case_set_reset);
    $readmemh("tests/cases/dp_exp_a.hex", case_expected_a);
    $readmemh("tests/cases/dp_exp_b.hex", case_expected_b);
    $readmemh("tests/cases/dp_exp_reset.hex", case_expected_reset);
    for (int line = 0; line < CASE_DP_LINES; line++)
      if (case_stim[line][576] === 1'b1) case_valid_line.push_back(line);
    if (case_valid_line.size() != CASE_DP_WORDS)
      fail($sformatf("the case has %0d valid words, case_params.svh gives %0d", case_valid_line.size(), CASE_DP_WORDS));
    decode_set(ORIGIN_A, case_set_a);
    decode_set(ORIGIN_B, case_set_b);
    decode_set(ORIGIN_RESET, case_set_reset);
  endtask

  // main

  initial begin
    real watchdog_us = 60.0;
    model = new();
    rng = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    rng.seed_with(seed);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, 2.0 * half_ns);

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog expired in %s at edge %0d", test_name, edge_number);
        $finish;
      end
    join_none

    #(DRIVE_DELAY);
    case (test_name)
      "workload": begin
        load_cases();
        test_workload();
      end
      "reset": test_reset();
      "swap": test_swap();
      "random": test_random(0);
      "limits": test_random(1);
      "rounding": test_rounding();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) tick();

    $display("edges %0d, resets %0d, swaps %0d, bank loads %0d/%0d/%0d, words checked %0d, ffe_y checks %0d, decision checks %0d",
             edge_number, resets, swaps, model.ffe_loads, model.mix_loads, model.slice_loads, words_checked,
             ffe_checks, decision_checks);
    if (words_checked < 100) fail($sformatf("only %0d words reached the decisions", words_checked));
    $display("FIGURE cycles %0d", edge_number);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
