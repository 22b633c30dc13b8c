// Blackthorn-SVR top-level testbench
`timescale 1ns/1ps

module blackthorn_tb;
  import bt_pkg::*;
  import bt_reference_pkg::*;
  import bt_checker_pkg::*;

  `include "tests/cases/case_params.svh"

  // inputs from the test sequence change this long after an hclk edge
  localparam real DRIVE_DELAY = 0.05;
  localparam int ALL_GROUPS = GROUP_FFE | GROUP_INV | GROUP_THR | GROUP_CFG;
  localparam int SET_GROUPS = GROUP_FFE | GROUP_INV | GROUP_THR;

  // ------------------------------------------------------------------ ports

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [575:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  wire  [95:0]  fec_data;
  wire          fec_valid;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in = '0;
  wire  [47:0]  scan_out;

  // another slave's data phase
  logic other_phase = 1'b0;
  assign ahb_hready = other_phase ? 1'b0 : ahb_hreadyout;

  blackthorn dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .fec_data     (fec_data),
    .fec_valid    (fec_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  Checker chk;

  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.888888;
  real   half_ns = 0.444;
  int    hclk_phase_ps = 317;
  int    hclk_stretch_ps = 0;

  // ------------------------------------------------------------------ clocks

  task automatic run_core_clock();
    forever #(half_ns) core_clk = ~core_clk;
  endtask

  // An odd phase in ps keeps hclk edges off the core clock's.
  task automatic run_hclk();
    #(hclk_phase_ps * 0.001);
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      if (hclk_stretch_ps != 0) begin
        #((1000 + hclk_stretch_ps) * 0.001);
        hclk_stretch_ps = 0;
      end else begin
        #1.0;
      end
    end
  endtask

  function automatic real core_edge_time(int n);
    return half_ns + (n - 1) * 2.0 * half_ns;
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
    #(0.1);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_edge(int target);
    while (chk.edge_no < target) @(posedge core_clk);
    #(0.1);
  endtask

  // outputs caught up with the accounts
  task automatic settle(int extra = 0);
    wait_core(LAG + 8 + extra);
  endtask

  // ------------------------------------------------------------------ core side

  always @(posedge core_clk) begin
    chk.core_edge(fec_valid, fec_data, core_rst_n, $realtime);
    adc_data <= chk.next_word;
    adc_valid <= chk.next_valid;
  end

  // slave idle during fabric reset and between transfer lists
  logic hresetn_before = 1'b0;
  int   hclk_edges = 0;
  always @(posedge hclk) begin
    hclk_edges++;
    if (hclk_edges > 2 && hresetn_before === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      chk.fail("during fabric reset the slave is not ready or answers ERROR");
    if (hclk_edges > 2 && hresetn_before === 1'b1 && bus_requests == bus_completions &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      chk.fail("the slave is not ready or answers ERROR outside its data phases");
    hresetn_before = hresetn;
  end

  // ------------------------------------------------------------------ AHB-Lite master
  // One process runs every transfer list, so that the bus code exists once.

  int bus_requests = 0;
  int bus_completions = 0;
  int bus_timeout = 3000;

  task automatic drive_address(int n);
    if (n < chk.xfer_count) begin
      ahb_hsel = 1'b1;
      ahb_htrans = chk.xfer_trans[n];
      ahb_haddr = chk.xfer_addr[n];
      ahb_hwrite = chk.xfer_write[n];
      ahb_hsize = chk.xfer_size[n];
    end else begin
      ahb_hsel = chk.test_random() % 2;
      ahb_htrans = 2'b00;
      ahb_haddr = chk.test_random() % 4096;
      ahb_hwrite = chk.test_random() % 2;
      ahb_hsize = 3'd2;
    end
  endtask

  task automatic bus_run(bit aligned);
    int next_address = 0;
    int in_data = -1;
    int waits = 0;
    bit error_first = 0;
    chk.xfer_aborted = 0;
    if (!aligned) @(posedge hclk);
    #(DRIVE_DELAY);
    drive_address(0);
    while (next_address < chk.xfer_count || in_data >= 0) begin
      int data_of = -1;
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        chk.xfer_aborted = 1;
        #(DRIVE_DELAY);
        break;
      end
      if (in_data >= 0) begin
        if (ahb_hready !== 1'b1) begin
          waits++;
          if (ahb_hresp === 1'b1) error_first = 1;
          else if (error_first) chk.fail("ahb_hresp fell during the first cycle of an ERROR response");
          if (waits > bus_timeout) begin
            chk.fail($sformatf("transfer to 0x%03h waited over %0d cycles", chk.xfer_addr[in_data], bus_timeout));
            chk.xfer_aborted = 1;
            #(DRIVE_DELAY);
            break;
          end
        end else begin
          chk.xfer_rdata[in_data] = ahb_hrdata;
          chk.xfer_error[in_data] = (ahb_hresp === 1'b1);
          chk.xfer_waits[in_data] = waits;
          chk.xfer_end[in_data] = chk.edge_no;
          if (ahb_hresp === 1'b1 && !error_first)
            chk.fail($sformatf("ERROR response to 0x%03h without its first cycle", chk.xfer_addr[in_data]));
          if (ahb_hresp !== 1'b1 && error_first)
            chk.fail($sformatf("OKAY after an ERROR first cycle, to 0x%03h", chk.xfer_addr[in_data]));
          chk.transfer_done(in_data, $realtime);
          in_data = -1;
        end
      end else if (ahb_hresp !== 1'b0 || ahb_hready !== 1'b1) begin
        chk.fail("slave not ready or ERROR outside a data phase");
      end
      if (ahb_hready === 1'b1) begin
        if (next_address < chk.xfer_count) begin
          in_data = next_address;
          waits = 0;
          error_first = 0;
          chk.xfer_start[next_address] = chk.edge_no;
          data_of = next_address;
          next_address++;
        end
        #(DRIVE_DELAY);
        ahb_hwdata = (data_of >= 0 && chk.xfer_write[data_of] && chk.xfer_trans[data_of][1]) ? chk.xfer_wdata[data_of]
                                                                                                : chk.test_random();
        drive_address(next_address);
      end
    end
    drive_address(chk.xfer_count);
  endtask

  task automatic bus_server();
    forever begin
      wait (bus_requests != bus_completions);
      bus_run(chk.xfer_aligned);
      bus_completions++;
    end
  endtask

  // With aligned set, the first address phase goes into the current hclk cycle.
  task automatic bus_go(bit aligned = 0);
    chk.xfer_aligned = aligned;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  logic [31:0] bus_data;
  bit          bus_error;
  int          bus_waits;

  task automatic bus_write(int addr, logic [31:0] data, int size = 2, bit aligned = 0);
    chk.xfer_clear();
    chk.xfer_add(2'b10, addr, 1, size, data);
    bus_go(aligned);
    bus_error = chk.xfer_error[0];
    bus_waits = chk.xfer_waits[0];
  endtask

  task automatic bus_read(int addr, int size = 2, bit aligned = 0);
    chk.xfer_clear();
    chk.xfer_add(2'b10, addr, 0, size, 32'h0);
    bus_go(aligned);
    bus_data = chk.xfer_rdata[0];
    bus_error = chk.xfer_error[0];
    bus_waits = chk.xfer_waits[0];
  endtask

  // checked write
  task automatic write_register(int addr, logic [31:0] data, int size = 2);
    bit refused = chk.write_refused(addr, size, data);
    bus_write(addr, data, size);
    if (!chk.xfer_aborted) chk.judge_write(addr, size, data, refused, bus_error, bus_waits);
  endtask

  task automatic check_register(int addr, int size = 2);
    bus_read(addr, size);
    if (!chk.xfer_aborted) chk.judge_read(addr, size, bus_data, bus_error, bus_waits);
  endtask

  // snapshot read
  task automatic snapshot_read(int addr, bit error_allowed = 0, bit aligned = 0);
    int s = chk.open_check(addr);
    bus_read(addr, 2, aligned);
    if (chk.xfer_aborted || (bus_error && error_allowed)) chk.cancel_check(s);
    else if (bus_error) begin
      chk.fail($sformatf("snapshot read of 0x%03h got ERROR", addr));
      chk.cancel_check(s);
    end else chk.close_check(s, chk.xfer_start[0] + 1, chk.xfer_end[0], int'(bus_data));
  endtask

  task automatic snapshot_settle();
    while (chk.checks_open()) wait_core(4);
  endtask

  task automatic write_set(int number);
    chk.xfer_clear();
    for (int c = 0; c < 3; c++)
      for (int word = 0; word * 4 < TAPS; word++) begin
        logic [31:0] data = '0;
        for (int lane = 0; lane < 4; lane++)
          if (4 * word + lane < TAPS) data[8 * lane +: 8] = chk.set_ffe[number][c][4 * word + lane];
        chk.xfer_add(2'b10, ADDR_STAGE_FFE + 16 * c + 4 * word, 1, 2, data);
      end
    for (int n = 0; n < 9; n++) chk.xfer_add(2'b10, ADDR_STAGE_INV + 4 * n, 1, 2, chk.set_inv[number][n] & 'hFFF);
    for (int t = 0; t < 3; t++) chk.xfer_add(2'b10, ADDR_STAGE_THR + 4 * t, 1, 2, threshold_word(number, t));
    bus_go();
    chk.stage_known = 1;
    for (int n = 0; n < chk.xfer_count; n++)
      if (chk.xfer_error[n]) chk.fail($sformatf("staging write to 0x%03h got ERROR", chk.xfer_addr[n]));
  endtask

  function automatic logic [31:0] threshold_word(int number, int t);
    logic [31:0] data = '0;
    for (int l = 0; l < 3; l++) data[8 * l +: 8] = chk.set_thr[number][3 * t + l];
    return data;
  endfunction

  task automatic write_config(int period, bit enable, int init = 'h1000, int floor = 1024, logic [31:0] target = 32'h6020_E0A0);
    write_register(ADDR_PERIOD, period);
    write_register(ADDR_CTRL, enable);
    write_register(ADDR_INIT, init);
    write_register(ADDR_FLOOR, floor);
    write_register(ADDR_TARGET, target);
  endtask

  task automatic commit(int mask, bit wait_done = 1);
    bus_write(ADDR_COMMIT, mask);
    if (!chk.xfer_aborted && bus_error) chk.fail($sformatf("COMMIT 0x%h got ERROR", mask));
    if (wait_done) wait_commit();
  endtask

  task automatic wait_commit();
    int polls = 0;
    bus_data = 32'h1;
    while (bus_data[0] === 1'b1 && polls < 200) begin
      bus_read(ADDR_STATUS);
      if (chk.xfer_aborted) return;
      polls++;
    end
    if (bus_data[0] !== 1'b0) chk.fail("STATUS.COMMIT_PENDING still set after 200 reads");
    chk.commit_seen_done();
  endtask

  // ------------------------------------------------------------------ resets

  task automatic core_reset(int cycles, real offset = 0.2);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  // returns in the first hclk cycle after the release
  task automatic fabric_reset(int cycles = 6);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    chk.after_fabric_reset();
  endtask

  task automatic bring_up();
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    wait_core(12);
    #(0.15);
    core_rst_n = 1'b1;
    while (chk.in_reset) @(posedge core_clk);
    wait_core(2);
  endtask

  // hclk edge for a COMMIT seen near a core edge
  task automatic hclk_toward_edge(int wanted);
    forever begin
      @(posedge hclk);
      if (chk.edge_no + 1 + int'(4.0 / (2.0 * half_ns)) >= wanted) return;
    end
  endtask

  function automatic int slot_position(int c);
    return (c - chk.k0_now) % RLS_SLOT;
  endfunction

  // quiet part of the engine's slot
  task automatic wait_slot_window(int low, int high);
    int guard = 0;
    forever begin
      @(posedge hclk);
      guard++;
      if (slot_position(chk.edge_no + 1) >= low && slot_position(chk.edge_no + 1) <= high) return;
      if (guard > 200) begin
        chk.fail("testbench: no slot window found");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------ model cases

  logic [576:0] stim_memory [CASE_RLS_LINES];
  logic [95:0]  expect_memory [CASE_RLS_WORDS];
  logic [43:0]  write_memory [CASE_RLS_CONFIG_WRITES];
  logic [415:0] row_memory [CASE_RLS_ROWS];
  logic [87:0]  register_ops [CASE_REG_OPS];
  logic [43:0]  rls_config [2][32];
  int           rls_config_count [2];

  task automatic load_cases();
    logic [43:0] writes [$];
    if (CASE_FFE_TAPS != FFE_TAPS) begin
      $display("BENCH FAIL: the model's cases were made for %0d taps, the package has %0d", CASE_FFE_TAPS, FFE_TAPS);
      $finish;
    end

    $readmemh("tests/cases/dp_stim.hex", stim_memory, 0, CASE_DP_LINES - 1);
    for (int n = 0; n < CASE_DP_LINES; n++) chk.case_stim[0][n] = stim_memory[n];
    chk.case_lines[0] = CASE_DP_LINES;
    $readmemh("tests/cases/rls_stim.hex", stim_memory, 0, CASE_RLS_LINES - 1);
    for (int n = 0; n < CASE_RLS_LINES; n++) chk.case_stim[1][n] = stim_memory[n];
    chk.case_lines[1] = CASE_RLS_LINES;
    $readmemh("tests/cases/sat_stim.hex", stim_memory, 0, CASE_SAT_LINES - 1);
    for (int n = 0; n < CASE_SAT_LINES; n++) chk.case_stim[2][n] = stim_memory[n];
    chk.case_lines[2] = CASE_SAT_LINES;
    for (int s = 0; s < 3; s++) chk.index_case(s);

    $readmemh("tests/cases/dp_exp_a.hex", expect_memory, 0, CASE_DP_WORDS - 1);
    for (int n = 0; n < CASE_DP_WORDS; n++) chk.case_expect[0][n] = expect_memory[n];
    $readmemh("tests/cases/dp_exp_b.hex", expect_memory, 0, CASE_DP_WORDS - 1);
    for (int n = 0; n < CASE_DP_WORDS; n++) chk.case_expect[1][n] = expect_memory[n];
    $readmemh("tests/cases/dp_exp_reset.hex", expect_memory, 0, CASE_DP_WORDS - 1);
    for (int n = 0; n < CASE_DP_WORDS; n++) chk.case_expect[2][n] = expect_memory[n];
    $readmemh("tests/cases/rls_dec.hex", expect_memory, 0, CASE_RLS_WORDS - 1);
    for (int n = 0; n < CASE_RLS_WORDS; n++) chk.case_expect[3][n] = expect_memory[n];
    $readmemh("tests/cases/sat_dec.hex", expect_memory, 0, CASE_SAT_WORDS - 1);
    for (int n = 0; n < CASE_SAT_WORDS; n++) chk.case_expect[4][n] = expect_memory[n];

    $readmemh("tests/cases/dp_set_a.hex", write_memory, 0, CASE_DP_SET_WRITES - 1);
    writes.delete();
    for (int n = 0; n < CASE_DP_SET_WRITES; n++) writes.push_back(write_memory[n]);
    chk.set_from_writes(SET_A, writes);
    $readmemh("tests/cases/dp_set_b.hex", write_memory, 0, CASE_DP_SET_WRITES - 1);
    writes.delete();
    for (int n = 0; n < CASE_DP_SET_WRITES; n++) writes.push_back(write_memory[n]);
    chk.set_from_writes(SET_B, writes);
    $readmemh("tests/cases/dp_set_reset.hex", write_memory, 0, CASE_DP_SET_WRITES - 1);
    writes.delete();
    for (int n = 0; n < CASE_DP_SET_WRITES; n++) writes.push_back(write_memory[n]);
    chk.set_from_writes(3, writes);
    chk.reserve(SET_A);
    chk.reserve(SET_B);
    if (chk.set_ffe[3] != chk.set_ffe[SET_RESET] || chk.set_inv[3] != chk.set_inv[SET_RESET] || chk.set_thr[3] != chk.set_thr[SET_RESET])
      chk.fail("the model's reset set differs from the specification's");

    $readmemh("tests/cases/rls_config.hex", write_memory, 0, CASE_RLS_CONFIG_WRITES - 1);
    for (int n = 0; n < CASE_RLS_CONFIG_WRITES; n++) rls_config[0][n] = write_memory[n];
    rls_config_count[0] = CASE_RLS_CONFIG_WRITES;
    $readmemh("tests/cases/sat_config.hex", write_memory, 0, CASE_SAT_CONFIG_WRITES - 1);
    for (int n = 0; n < CASE_SAT_CONFIG_WRITES; n++) rls_config[1][n] = write_memory[n];
    rls_config_count[1] = CASE_SAT_CONFIG_WRITES;
    $readmemh("tests/cases/rls_state.hex", row_memory, 0, CASE_RLS_ROWS - 1);
    for (int n = 0; n < CASE_RLS_ROWS; n++) chk.case_rows[0][n] = row_memory[n];
    chk.case_row_count[0] = CASE_RLS_ROWS;
    $readmemh("tests/cases/sat_state.hex", row_memory, 0, CASE_SAT_ROWS - 1);
    for (int n = 0; n < CASE_SAT_ROWS; n++) chk.case_rows[1][n] = row_memory[n];
    chk.case_row_count[1] = CASE_SAT_ROWS;
    $readmemh("tests/cases/eco1/regs.hex", register_ops, 0, CASE_REG_OPS - 1);
  endtask

  // ------------------------------------------------------------------ tests

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "swap":         test_swap();
      "rls":          test_rls();
      "rls_review":   test_rls_review();
      "core_reset":   test_core_reset();
      "reset_sweep":  test_reset_sweep();
      "fabric_reset": test_fabric_reset();
      "staging":      test_staging();
      "bus":          test_bus();
      default:        chk.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // datapath case, with or without its gaps
  task automatic start_datapath_case(bit every_word);
    chk.case_stream = 0;
    chk.case_line = 0;
    chk.case_skip_gaps = every_word;
    chk.data_mode = DATA_CASE;
  endtask

  task automatic read_core_state();
    snapshot_read(ADDR_UPDATES);
    snapshot_read(ADDR_SKIPS);
    snapshot_read(ADDR_ENGINE);
    snapshot_read(ADDR_CORE_PERIOD);
    for (int n = 0; n < 9; n++) snapshot_read(ADDR_WEIGHT + 4 * n);
    for (int n = 0; n < 6; n++) snapshot_read(ADDR_FACTOR + 4 * n);
    for (int n = 0; n < 9; n++) snapshot_read(ADDR_SHADOW_INV + 4 * n);
  endtask

  task automatic report_engine();
    snapshot_settle();
    if (chk.hypotheses.size() > 0) begin
      Hypothesis h = chk.hypotheses[0];
      $display("engine: %0d updates, %0d skipped, w %p, S %p", h.update_count, h.skip_count, h.w, h.factor);
    end
  endtask

  // next capture on the grid of the last one
  function automatic int next_capture(int from);
    int last = chk.hypotheses[0].last_capture;
    if (last < 0) last = chk.k0_now;
    while (last < from) last += RLS_SLOT;
    return last;
  endfunction

  // --- workload
  localparam int SET_MIRROR = 12;

  task automatic test_workload();
    int period = 24;
    int rounds = 80;
    int updates, skips, discarded;
    // the levels that set A's inverse gives, -60, -20, 20 and 60
    logic [31:0] target = 32'h3C14_ECC4;
    void'($value$plusargs("rounds=%d", rounds));
    chk.make_mirror_set(SET_MIRROR, SET_A);
    start_datapath_case(1);
    chk.engine_guard = 1;
    chk.measuring = 1;
    write_set(SET_A);
    write_config(period, 0, 'h1000, 256, target);
    commit(ALL_GROUPS);
    settle(3 * period);

    // engine on, first capture at the next slot
    chk.clear_capture_tally();
    write_register(ADDR_CTRL, 1);
    commit(GROUP_CFG);

    // Commits of taps and thresholds alternate set A with its mirror image,
    // which changes every decision of every tile. COMMIT is written 4 to 36
    // edges after a capture, so the commit lands well before the engine's
    // write (58 to 61 edges after it) and never discards an update.
    for (int r = 0; r < rounds; r++) begin
      wait_core(period * chk.pick(0, 2));
      write_set((r % 2 == 0) ? SET_MIRROR : SET_A);
      wait_slot_window(4, 36);
      commit(GROUP_FFE | GROUP_THR);
      if (r % 8 == 5) snapshot_read(ADDR_SHADOW_INV + 4 * chk.pick(0, 8));
      if (r % 8 == 1) snapshot_read(ADDR_UPDATES);
    end
    wait_core(3 * period);
    settle();
    chk.measuring = 0;
    if (chk.measured_words > 0)
      $display("FIGURE throughput_gbps %0.3f",
               96.0 * chk.measured_words / (chk.last_output_time - chk.first_output_time + 2.0 * half_ns));
    $display("FIGURE latency_cycles %0d", chk.latency_seen);
    $display("FIGURE aligned_swaps %0d", chk.aligned_swaps);
    if (chk.latency_seen != 5) chk.fail($sformatf("latency %0d edges, the specification gives 5", chk.latency_seen));
    if (chk.guarded_words != 0) chk.fail($sformatf("%0d words were held back from the engine", chk.guarded_words));
    if (chk.aligned_swaps < rounds * 3 / 4)
      chk.fail($sformatf("only %0d swaps were seen landing in every tile, for %0d commits", chk.aligned_swaps, rounds));
    if (chk.case_checked == 0) chk.fail("no word was checked against the model's case");
    $display("words %0d, checked against the model's case %0d, swaps with a new set %0d, aligned in every tile %0d",
             chk.measured_words, chk.case_checked, chk.swaps_judged, chk.aligned_swaps);

    // every slot captured and written
    snapshot_read(ADDR_UPDATES);
    updates = bus_data;
    snapshot_read(ADDR_SKIPS);
    skips = bus_data;
    snapshot_settle();
    discarded = chk.engine_captures - updates - skips - (chk.hypotheses[0].pending ? 1 : 0);
    $display("engine: %0d captures %0d to %0d edges apart, %0d updates written, %0d skipped, %0d discarded",
             chk.engine_captures, chk.engine_gap_least, chk.engine_gap_most, updates, skips, discarded);
    if (chk.engine_gap_least != RLS_SLOT || chk.engine_gap_most != RLS_SLOT)
      chk.fail($sformatf("engine captures %0d to %0d edges apart, not every slot", chk.engine_gap_least, chk.engine_gap_most));
    if (discarded != 0) chk.fail($sformatf("%0d engine updates were discarded", discarded));
    snapshot_read(ADDR_ENGINE);
    report_engine();
  endtask

  // Booth digits, carry-save sums, rounding ties and saturation in every tile
  task automatic datapath_limits();
    int period = 16;
    int number = 9;
    write_config(period, 0);
    for (int variant = 0; variant < 10; variant++) begin
      chk.make_matched_set(number, variant);
      write_set(number);
      commit((variant == 0) ? ALL_GROUPS : SET_GROUPS);
      chk.data_mode = DATA_MATCHED;
      settle(2 * period);
      wait_core(48);
      number = (number == 9) ? 10 : 9;
    end
    for (int variant = 0; variant < 8; variant++) begin
      chk.make_steered_set(number, variant);
      write_set(number);
      commit(SET_GROUPS);
      settle(2 * period);
      chk.steer_set = number;
      chk.data_mode = DATA_STEERED;
      wait_core(100);
      number = (number == 9) ? 10 : 9;
    end
    settle();
    start_datapath_case(1);
    settle(period);
  endtask

  // --- swap periods
  int landing_delay = -1;

  function automatic bit old_window(int c, int anchor, int period);
    for (int back = 0; back < 3; back++)
      if (c - back >= anchor && ((c - back - anchor) % period) == 0) return 1;
    return 0;
  endfunction

  // The landing edge must be the first one outside the old swap windows, two
  // edges after the first core edge after COMMIT.
  function automatic void landing_check(int first, int landed, int anchor, int period);
    int seen = -1;
    for (int delay = 2; delay <= 8 && seen < 0; delay++) begin
      int edge_try = first + delay;
      while (old_window(edge_try, anchor, period)) edge_try++;
      if (edge_try == landed) seen = delay;
    end
    if (seen < 0) begin
      chk.fail($sformatf("swap: commit landed on edge %0d, first core edge after COMMIT %0d, old swaps on %0d + %0d n",
                         landed, first, anchor, period));
      return;
    end
    if (landing_delay < 0) landing_delay = seen;
    if (seen != 2 && !old_window(first + 2, anchor, period))
      chk.fail($sformatf("swap: commit landed %0d edges after the first core edge after COMMIT, the synchronizer gives 2", seen));
    if (seen != landing_delay && !(old_window(first + landing_delay, anchor, period) || old_window(first + seen, anchor, period)))
      chk.fail($sformatf("swap: commit seen %0d edges after COMMIT, earlier ones %0d", seen, landing_delay));
    if (landed - (first + landing_delay) > 3)
      chk.fail($sformatf("swap: commit deferred by %0d edges", landed - (first + landing_delay)));
  endfunction

  task automatic test_swap();
    int phases_hit [8];
    int number = SET_A;
    chk.make_set(3, 1);
    chk.make_set(4, 2);
    start_datapath_case(1);
    write_set(SET_A);

    // refused periods
    write_register(ADDR_PERIOD, 5);
    for (int p = 1; p <= 4; p++) begin
      write_register(ADDR_PERIOD, p);
      check_register(ADDR_PERIOD);
    end
    write_register(ADDR_PERIOD, 'h0103);
    write_register(ADDR_PERIOD + 1, 'h0000_0000, 0);
    write_register(ADDR_PERIOD, 'h0000_0004, 1);
    check_register(ADDR_PERIOD);
    write_register(ADDR_PERIOD, 'hFFFF_0002);
    check_register(ADDR_PERIOD);

    for (int pass = 0; pass < 2; pass++) begin
      int period = 5 + pass;
      int rounds = 0;
      for (int p = 0; p < 8; p++) phases_hit[p] = 0;
      write_config(period, 0);
      commit(ALL_GROUPS);
      settle(3 * period);
      while (rounds < 8 * period) begin
        int old_anchor, first, landed, phase;
        bit covered = 1;
        if (!chk.agreed()) settle(4 * period);
        old_anchor = chk.hypotheses[0].anchor;
        number = (number % 4) + 1;
        write_set(number);
        wait_hclk(chk.pick(0, 5));
        if (chk.pick(0, 1) == 1) hclk_stretch_ps = 2 * chk.pick(1, 40);
        commit(ALL_GROUPS);
        first = chk.ev_first[chk.last_event % EVENTS];
        settle(3 * period);
        rounds++;
        if (!chk.agreed()) begin
          chk.note($sformatf("swap: accounts still open after commit %0d", chk.last_event));
          continue;
        end
        landed = chk.hypotheses[0].anchor - period;
        phase = ((first + 2 - old_anchor) % period + period) % period;
        phases_hit[phase]++;
        landing_check(first, landed, old_anchor, period);
        for (int p = 0; p < period; p++) if (phases_hit[p] == 0) covered = 0;
        if (covered && rounds >= 3 * period) break;
      end
      for (int p = 0; p < period; p++)
        if (phases_hit[p] == 0) chk.fail($sformatf("swap: no commit seen at phase %0d of period %0d", p, period));
      $display("period %0d: commits by phase of the request against the swaps %p", period, phases_hit);
    end

    // period 0
    number = (number % 4) + 1;
    write_set(number);
    write_config(0, 0);
    commit(ALL_GROUPS);
    settle(200);
    snapshot_read(ADDR_CORE_PERIOD);
    snapshot_read(ADDR_SHADOW_INV);
    write_register(ADDR_PERIOD, 5);
    commit(GROUP_CFG);
    settle(20);

    // A period above 2**14 needs every bit of the swap counter. Idle words
    // fill the wait, and valid ones are back well before the swap.
    number = (number % 4) + 1;
    write_set(number);
    write_register(ADDR_PERIOD, 16385);
    commit(ALL_GROUPS);
    settle();
    if (!chk.agreed() || chk.hypotheses[0].period != 16385) chk.fail("swap: the period of 16385 is not in use");
    else begin
      int swap_edge = chk.hypotheses[0].anchor;
      chk.data_mode = DATA_IDLE;
      wait_edge(swap_edge - 60);
      start_datapath_case(1);
      wait_edge(swap_edge + 40);
      settle();
      if (chk.hypotheses[0].tile_ffe != chk.hypotheses[0].shadow_ffe) chk.fail("swap: the tiles missed the swap at period 16385");
      snapshot_read(ADDR_CORE_PERIOD);
    end
    write_register(ADDR_PERIOD, 5);
    commit(GROUP_CFG);
    settle(20);
    if (landing_delay >= 0) $display("commits land %0d edges after the first core edge after COMMIT", landing_delay);
    datapath_limits();
  endtask

  // --- RLS bring-up from the model's cases
  task automatic run_engine_case(int which, int stop_line);
    int rows = which;
    int last_line = chk.case_lines[which + 1];
    chk.data_mode = DATA_IDLE;
    chk.engine_guard = 0;
    // configuration and COMMIT during core reset
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    wait_core(10);
    for (int n = 0; n < rls_config_count[which]; n++) write_register(rls_config[which][n][43:32], rls_config[which][n][31:0]);
    chk.stage_known = 1;
    bus_write(ADDR_COMMIT, ALL_GROUPS);
    if (bus_error || bus_waits != 0) chk.fail("COMMIT during core reset: not a zero-wait OKAY");
    chk.case_stream = which + 1;
    chk.case_k0 = -1;
    chk.data_mode = DATA_CASE_ALIGNED;
    wait_core(2);
    #(0.2);
    core_rst_n = 1'b1;
    while (chk.in_reset) @(posedge core_clk);
    chk.case_k0 = chk.k0_now;
    wait_commit();
    if (stop_line > 0) begin
      wait_edge(chk.case_k0 + stop_line);
      write_register(ADDR_CTRL, 0);
      commit(GROUP_CFG);
      wait_core(RLS_SLOT + 8);
    end else begin
      for (int s = 0; s * RLS_SLOT < last_line; s++) begin
        wait_core(RLS_SLOT);
        if (s % 9 == 4) snapshot_read(ADDR_WEIGHT + 4 * chk.pick(0, 8));
      end
      wait_edge(chk.case_k0 + last_line + RLS_SLOT + 4);
    end
    read_against_row(rows);
    chk.data_mode = DATA_IDLE;
  endtask

  // engine state against the model's row
  task automatic read_against_row(int rows);
    int updates, skips, row;
    snapshot_read(ADDR_UPDATES);
    updates = bus_data;
    snapshot_read(ADDR_SKIPS);
    skips = bus_data;
    row = chk.row_of(rows, updates, skips);
    if (row < 0) begin
      chk.fail($sformatf("no row of the model's case has %0d updates and %0d skips", updates, skips));
      return;
    end
    for (int n = 0; n < 9; n++) begin
      snapshot_read(ADDR_WEIGHT + 4 * n);
      if (int'(bus_data) != chk.row_field(rows, row, 2 + n))
        chk.fail($sformatf("WEIGHT %0d is %0d, the model's row %0d gives %0d", n, int'(bus_data), row, chk.row_field(rows, row, 2 + n)));
    end
    for (int n = 0; n < 6; n++) begin
      snapshot_read(ADDR_FACTOR + 4 * n);
      if (int'(bus_data) != chk.row_field(rows, row, 11 + n))
        chk.fail($sformatf("FACTOR %0d is %0d, the model's row %0d gives %0d", n, int'(bus_data), row, chk.row_field(rows, row, 11 + n)));
    end
    for (int n = 0; n < 9; n++) begin
      snapshot_read(ADDR_SHADOW_INV + 4 * n);
      if (int'(bus_data) != chk.row_field(rows, row, 17 + n))
        chk.fail($sformatf("SHADOW_INV %0d is %0d, the model's row %0d gives %0d", n, int'(bus_data), row, chk.row_field(rows, row, 17 + n)));
    end
    snapshot_read(ADDR_UPDATES);
    if (bus_data != updates) chk.fail("UPDATE_COUNT moved while the engine state was read");
    snapshot_read(ADDR_SKIPS);
    if (bus_data != skips) chk.fail("SKIP_COUNT moved while the engine state was read");
    snapshot_read(ADDR_ENGINE);
    snapshot_settle();
    settle();
    if (chk.agreed()) chk.account_against_row(rows, row);
    $display("engine state matches row %0d of the model's case: %0d updates, %0d skips", row, updates, skips);
  endtask

  task automatic test_rls();
    run_engine_case(0, 0);
    if (chk.hypotheses[0].update_count != CASE_RLS_UPDATES) chk.fail("the RLS case did not end with all its updates");
    run_engine_case(0, 1900);
    run_engine_case(1, 0);
    $display("words checked against the model's decisions %0d", chk.case_checked);
  endtask

  // --- engine review cases on an own channel
  int rls_period = 8;

  task automatic own_engine_bring_up();
    chk.set_channel_rotated(0.6, 0.35, 0.8);
    chk.data_mode = DATA_PAM4;
    chk.engine_guard = 1;
    chk.make_estimate(5, 0.12);
    write_set(5);
    write_config(rls_period, 1, 'h0800);
    wait_slot_window(4, 63 - rls_period - 24);
    commit(ALL_GROUPS);
  endtask

  // Turning the engine off and on lines the slot requests up with the captures again.
  task automatic restart_engine();
    write_register(ADDR_CTRL, 0);
    wait_slot_window(6, 30);
    commit(GROUP_CFG);
    wait_core(RLS_SLOT + 8);
    write_register(ADDR_CTRL, 1);
    wait_slot_window(6, 30);
    commit(GROUP_CFG);
  endtask

  task automatic test_rls_review();
    own_engine_bring_up();
    wait_core(6 * RLS_SLOT);
    snapshot_read(ADDR_UPDATES);

    // threshold-only commit
    chk.make_set(6, 0);
    for (int t = 0; t < 3; t++) write_register(ADDR_STAGE_THR + 4 * t, threshold_word(6, t));
    // a new floor in the fabric must wait for a commit of the configuration
    write_register(ADDR_FLOOR, 'h1F_FFFF);
    wait_slot_window(4, 40);
    commit(GROUP_THR);
    wait_core(3 * RLS_SLOT);
    for (int n = 0; n < 9; n++) snapshot_read(ADDR_WEIGHT + 4 * n);
    snapshot_read(ADDR_UPDATES);
    snapshot_read(ADDR_SKIPS);
    write_register(ADDR_FLOOR, 1024);

    // inverse commit during an update
    chk.make_estimate(7, 0.05);
    for (int n = 0; n < 9; n++) write_register(ADDR_STAGE_INV + 4 * n, chk.set_inv[7][n] & 'hFFF);
    wait_slot_window(10, 20);
    commit(GROUP_INV);
    snapshot_read(ADDR_ENGINE);
    snapshot_read(ADDR_WEIGHT);
    snapshot_read(ADDR_FACTOR);
    wait_core(3 * RLS_SLOT);
    snapshot_read(ADDR_UPDATES);
    for (int n = 0; n < 9; n += 4) snapshot_read(ADDR_WEIGHT + 4 * n);
    restart_engine();

    // hold with swaps stopped
    chk.make_estimate(8, -0.04);
    for (int n = 0; n < 9; n++) write_register(ADDR_STAGE_INV + 4 * n, chk.set_inv[8][n] & 'hFFF);
    write_register(ADDR_PERIOD, 0);
    wait_slot_window(10, 20);
    commit(GROUP_INV | GROUP_CFG);
    wait_core(3 * RLS_SLOT);
    snapshot_read(ADDR_UPDATES);
    snapshot_read(ADDR_ENGINE);
    write_register(ADDR_PERIOD, rls_period + 3);
    wait_slot_window(20, 40);
    commit(GROUP_CFG);
    wait_core(4 * RLS_SLOT);
    snapshot_read(ADDR_UPDATES);
    snapshot_read(ADDR_WEIGHT + 4 * 4);
    restart_engine();

    // loss of light
    snapshot_read(ADDR_SKIPS);
    for (int n = 0; n < 6; n += 2) snapshot_read(ADDR_FACTOR + 4 * n);
    chk.data_mode = DATA_ZERO;
    wait_core(4 * RLS_SLOT);
    snapshot_read(ADDR_SKIPS);
    for (int n = 0; n < 6; n += 2) snapshot_read(ADDR_FACTOR + 4 * n);
    snapshot_read(ADDR_UPDATES);
    chk.data_mode = DATA_PAM4;
    wait_core(2 * RLS_SLOT);

    // Threshold-only commits of the same thresholds are timed across the end
    // of the update, where the engine writes.
    snapshot_read(ADDR_UPDATES);
    for (int offset = 50; offset <= 64; offset++) begin
      int capture = next_capture(chk.edge_no + 24);
      int count_before = bus_data;
      hclk_toward_edge(capture + offset - 2);
      bus_write(ADDR_COMMIT, GROUP_THR, 2, 1);
      if (bus_error) chk.fail("COMMIT got ERROR");
      wait_commit();
      wait_core(RLS_SLOT / 2);
      snapshot_read(ADDR_WEIGHT + 4 * (offset % 9));
      snapshot_read(ADDR_UPDATES);
      chk.note($sformatf("threshold commit seen %0d edges after the capture on edge %0d: UPDATE_COUNT %0d to %0d",
                         chk.ev_first[chk.last_event % EVENTS] + 2 - capture, capture, count_before, bus_data));
    end
    write_register(ADDR_CTRL, 0);
    wait_slot_window(6, 40);
    commit(GROUP_CFG);
    settle(RLS_SLOT);
    read_core_state();
    engine_limits();
    clip_review();
    report_engine();
  endtask

  task automatic wait_captures(int count);
    int seen = 0;
    int waited = 0;
    int last = chk.hypotheses[0].last_capture;
    while (seen < count) begin
      wait_core(4);
      waited += 4;
      if (chk.hypotheses[0].last_capture != last) begin
        last = chk.hypotheses[0].last_capture;
        seen++;
      end
      if (waited > 2 * (count + 2) * RLS_SLOT) begin
        chk.fail($sformatf("rls_review: %0d of %0d captures seen", seen, count));
        return;
      end
    end
  endtask

  // The factor starts at its limit, a small regressor couples its rows, a
  // dozen dark updates grow them back and a full-scale regressor then drives
  // the row sums of the rotations into saturation. The weight update meets
  // ties on odd weights on the way. The constants come from the reference
  // model, and the words are constant so that each capture sees exactly them.
  task automatic engine_limits();
    chk.make_limit_set(11);
    write_set(11);
    write_config(rls_period, 1, 'h7FFF, 0, 32'hE020_E0A0);
    chk.constant_sample = '{9, 10, 2};
    chk.data_mode = DATA_CONSTANT;
    wait_slot_window(4, 63 - rls_period - 24);
    commit(ALL_GROUPS);
    wait_captures(1);
    chk.constant_sample = '{0, 0, 0};
    wait_captures(12);
    chk.constant_sample = '{24, -31, -32};
    wait_captures(2);

    // row 1 just after the tie
    for (int n = 3; n < 6; n++) snapshot_read(ADDR_WEIGHT + 4 * n);
    settle(RLS_SLOT);
    read_core_state();
    write_register(ADDR_CTRL, 0);
    wait_slot_window(6, 40);
    commit(GROUP_CFG);
    settle(RLS_SLOT);
  endtask

  // --- CLIPPED
  localparam int SET_CLIP = 13;
  localparam int SET_CLIP_LOW = 14;
  localparam logic [31:0] TARGET_UP = 32'h6020_E0A0;
  localparam logic [31:0] TARGET_DOWN = 32'hA020_E0A0;

  // With the regressor (8, 0, 0) towards level 3 at 96, one update from
  // w[0][0] = 32752 lands on 32760 with this RLS_INIT and on 32759 with the
  // next, so on either side of the clipping point (found with the reference
  // model, whose unit tests hold the same constants).
  localparam int INIT_CLIPS = 'h384;
  localparam int INIT_JUST_BELOW = 'h380;

  // centre tap 1.0, level 3 everywhere, the identity inverse but m[0][0]
  function automatic void make_clip_set(int number, int corner);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < TAPS; i++) chk.set_ffe[number][c][i] = (i == CENTER_TAP) ? 64 : 0;
    for (int n = 0; n < 9; n++) chk.set_inv[number][n] = (n % 4 == 0) ? 1024 : 0;
    chk.set_inv[number][0] = corner;
    for (int n = 0; n < 9; n++) chk.set_thr[number][n] = -128;
  endfunction

  // every account has an engine write pending, and its own arithmetic says
  // whether that write clips
  function automatic bit pending_write_clips(bit clips);
    if (chk.hypotheses.size() == 0) return 0;
    foreach (chk.hypotheses[n])
      if (!chk.hypotheses[n].pending || chk.hypotheses[n].pending_skip || chk.hypotheses[n].pending_clip != clips) return 0;
    return 1;
  endfunction

  int clip_count;
  bit clip_flag;

  task automatic read_clip();
    snapshot_read(ADDR_UPDATES);
    clip_count = bus_data;
    snapshot_read(ADDR_ENGINE);
    clip_flag = bus_data[4];
  endtask

  task automatic expect_clip(string step, int updates, bit flag);
    read_clip();
    if (clip_count != updates || clip_flag != flag)
      chk.fail($sformatf("CLIPPED, %s: UPDATE_COUNT %0d and CLIPPED %0d, expected %0d and %0d",
                         step, clip_count, clip_flag, updates, flag));
  endtask

  task automatic expect_core_word(string step, int addr, int value);
    snapshot_read(addr);
    if (int'(bus_data) != value) chk.fail($sformatf("CLIPPED, %s: 0x%03h reads %0d, expected %0d", step, addr, int'(bus_data), value));
  endtask

  task automatic expect_pending_write(string step, bit clips);
    if (!pending_write_clips(clips))
      chk.fail($sformatf("testbench: the update of %s is not one that %s", step, clips ? "clips" : "stays below the limit"));
  endtask

  // Commits start 20 to 40 edges into a slot, so that no capture, skip or
  // write is near them and the hold after an inverse commit ends before the
  // next slot.
  task automatic quiet_commit(int mask);
    wait_slot_window(20, 40);
    commit(mask);
  endtask

  task automatic stop_engine();
    write_register(ADDR_CTRL, 0);
    commit(GROUP_CFG);
    settle(RLS_SLOT);
  endtask

  int captured;

  function automatic int landing_edge();
    return chk.ev_first[chk.last_event % EVENTS] + 2;
  endfunction

  // the latest capture once the accounts hold one after edge from
  task automatic capture_after(int from);
    int waited = 0;
    while (chk.hypotheses[0].last_capture <= from && waited <= 4 * RLS_SLOT) begin
      wait_core(4);
      waited += 4;
    end
    captured = chk.hypotheses[0].last_capture;
    if (captured <= from) chk.fail($sformatf("CLIPPED: no capture after edge %0d", from));
  endtask

  // the next updates after the last commit, each checked for whether it will clip
  task automatic captures_after_commit(int count, string step, bit clips);
    int from = landing_edge();
    for (int n = 0; n < count; n++) begin
      capture_after(from);
      expect_pending_write(step, clips);
      from = captured;
    end
  endtask

  // COMMIT timed to land near edge offset of the first update captured
  // after edge from. UPDATE_COUNT and CLIPPED are read before the write of
  // that update and again after the commit, which tells whether the write
  // was lost.
  task automatic commit_across_write(int mask, int offset, inout int from, output bit lost);
    int count = clip_count;
    capture_after(from);
    hclk_toward_edge(captured + offset - 2);
    bus_write(ADDR_COMMIT, mask, 2, 1);
    if (bus_error) chk.fail("COMMIT got ERROR");
    wait_commit();
    from = landing_edge();
    read_clip();
    lost = clip_count == count;
    chk.note($sformatf("commit 0x%h seen %0d edges after the capture on edge %0d: UPDATE_COUNT %0d to %0d, CLIPPED %0d",
                       mask, from - captured, captured, count, clip_count, clip_flag));
  endtask

  task automatic clip_review();
    int base, skips, polls, from;
    int kept_set = 0;
    int kept_clear = 0;
    int inverse_lost = 0;
    bit lost;
    make_clip_set(SET_CLIP, 2047);
    make_clip_set(SET_CLIP_LOW, -2048);
    chk.constant_sample = '{1, 0, 0};
    chk.data_mode = DATA_CONSTANT;

    // skipped updates, under a floor just above the regressor's energy of 64
    write_set(SET_CLIP);
    write_config(rls_period, 1, INIT_CLIPS, 65, TARGET_UP);
    quiet_commit(ALL_GROUPS);
    read_clip();
    base = clip_count;
    snapshot_read(ADDR_SKIPS);
    skips = bus_data;
    wait_captures(2);
    settle(8);
    snapshot_read(ADDR_SKIPS);
    if (int'(bus_data) - skips < 2) chk.fail("CLIPPED: the updates under the floor were not skipped");
    expect_clip("after skipped updates", base, 0);

    // the limit: w[0][0] lands on 32760 and sat12 takes m[0][0] from 2048 to 2047
    write_register(ADDR_FLOOR, 0);
    quiet_commit(GROUP_CFG);
    captures_after_commit(1, "the limit", 1);
    stop_engine();
    expect_clip("write at 32760", base + 1, 1);
    expect_core_word("write at 32760", ADDR_WEIGHT, 32760);
    expect_core_word("write at 32760", ADDR_SHADOW_INV, 2047);

    // held through landed writes that don't clip
    write_register(ADDR_TARGET, TARGET_DOWN);
    write_register(ADDR_CTRL, 1);
    quiet_commit(GROUP_CFG);
    captures_after_commit(2, "a lower target", 0);
    stop_engine();
    expect_clip("writes below the limit", base + 3, 1);
    for (int n = 0; n < 9; n++) begin
      snapshot_read(ADDR_WEIGHT + 4 * n);
      if (int'(bus_data) > 32759) chk.fail($sformatf("CLIPPED: WEIGHT %0d is %0d after the target went down", n, int'(bus_data)));
    end

    // an inverse commit clears it, and a write at 32759 leaves it clear
    write_register(ADDR_TARGET, TARGET_UP);
    write_register(ADDR_INIT, INIT_JUST_BELOW);
    write_register(ADDR_CTRL, 1);
    quiet_commit(GROUP_INV | GROUP_CFG);
    expect_clip("inverse commit", base + 3, 0);
    captures_after_commit(1, "the point below the limit", 0);
    stop_engine();
    expect_clip("write at 32759", base + 4, 0);
    expect_core_word("write at 32759", ADDR_WEIGHT, 32759);

    // set again only with a later write that clips
    write_register(ADDR_CTRL, 1);
    quiet_commit(GROUP_CFG);
    polls = 0;
    do begin
      snapshot_read(ADDR_ENGINE);
      clip_flag = bus_data[4];
      snapshot_read(ADDR_UPDATES);
      if (clip_flag && bus_data == base + 4) chk.fail("CLIPPED set again while UPDATE_COUNT stood still");
      polls++;
    end while (!clip_flag && polls < 40);
    if (!clip_flag) chk.fail("CLIPPED: the next clipping write did not set it again");

    // Swaps stopped: an inverse commit clears it and the hold stays. The
    // period goes to 0 first, so that no strobe raised before the inverse
    // commit can end the hold.
    write_register(ADDR_PERIOD, 0);
    write_register(ADDR_INIT, 'h1000);
    quiet_commit(GROUP_CFG);
    quiet_commit(GROUP_INV);
    read_clip();
    base = clip_count;
    if (clip_flag) chk.fail("CLIPPED: still set after an inverse commit with swaps stopped");
    wait_core(3 * RLS_SLOT);
    snapshot_read(ADDR_ENGINE);
    if (bus_data[4] !== 1'b0 || bus_data[1] !== 1'b1) chk.fail($sformatf("CLIPPED: ENGINE_STATUS reads 0x%h with swaps stopped", bus_data));
    expect_clip("hold with swaps stopped", base, 0);
    write_register(ADDR_PERIOD, rls_period);
    quiet_commit(GROUP_CFG);
    captures_after_commit(1, "the first capture after the hold", 1);
    stop_engine();
    expect_clip("first write after the hold", base + 1, 1);

    // The negative end never clips: w[0][0] held at -32768 gives m = -2048
    // unchanged by sat12. Its mirror at +2047 saturates at 32767 and clips.
    write_set(SET_CLIP_LOW);
    write_register(ADDR_TARGET, TARGET_DOWN);
    write_register(ADDR_CTRL, 1);
    quiet_commit(ALL_GROUPS);
    expect_clip("inverse commit at -2048", base + 1, 0);
    captures_after_commit(3, "the negative end", 0);
    stop_engine();
    expect_clip("w[0][0] held at -32768", base + 4, 0);
    expect_core_word("w[0][0] held at -32768", ADDR_WEIGHT, -32768);
    expect_core_word("w[0][0] held at -32768", ADDR_SHADOW_INV, -2048);
    write_set(SET_CLIP);
    write_register(ADDR_TARGET, TARGET_UP);
    write_register(ADDR_CTRL, 1);
    quiet_commit(ALL_GROUPS);
    captures_after_commit(1, "the positive end", 1);
    stop_engine();
    expect_clip("w[0][0] at 32767", base + 5, 1);
    expect_core_word("w[0][0] at 32767", ADDR_WEIGHT, 32767);

    // Commits swept across clipping writes: a taps-only commit with the flag
    // set, an inverse commit, then a taps-only commit with the flag clear.
    write_register(ADDR_CTRL, 1);
    quiet_commit(GROUP_CFG);
    from = landing_edge();
    read_clip();
    for (int round = 0; round < 12; round++) begin
      int offset = 56 + round % 5;
      if (round >= 5 && kept_set > 0 && kept_clear > 0) break;
      // a write lost with the flag clear: the next one sets it again
      if (!clip_flag) begin
        capture_after(from);
        from = captured;
        wait_edge(from + 62);
        read_clip();
      end
      commit_across_write(GROUP_FFE, offset, from, lost);
      if (lost) kept_set++;
      if (!clip_flag) chk.fail("CLIPPED cleared by a taps-only commit");
      commit_across_write(GROUP_INV, offset, from, lost);
      if (lost) inverse_lost++;
      if (clip_flag) chk.fail("CLIPPED still set after an inverse commit");
      commit_across_write(GROUP_FFE, offset, from, lost);
      if (lost) kept_clear++;
      if (clip_flag == lost) chk.fail($sformatf("CLIPPED is %0d after a clipping write was %s", clip_flag, lost ? "discarded" : "written"));
    end
    $display("clipping writes discarded by a taps-only commit: %0d with CLIPPED set, %0d with it clear; updates lost to an inverse commit %0d",
             kept_set, kept_clear, inverse_lost);
    if (kept_set == 0 || kept_clear == 0) chk.fail("CLIPPED: no taps-only commit met a clipping write both with the flag set and clear");

    // The fabric reset alone keeps it, and ID reads the release's value in
    // the first cycle after hresetn.
    stop_engine();
    read_clip();
    if (!clip_flag) chk.fail("CLIPPED: not set before the resets");
    fabric_reset(6);
    bus_read(ADDR_ID, 2, 1);
    chk.judge_read(ADDR_ID, 2, bus_data, bus_error, bus_waits);
    if (bus_error || bus_data !== 32'h4254_0002) chk.fail($sformatf("ID reads 0x%h in the first cycle after hresetn", bus_data));
    fabric_reset(6);
    snapshot_read(ADDR_ENGINE, 0, 1);
    if (bus_error || bus_data[4] !== 1'b1) chk.fail("CLIPPED lost by a fabric reset alone");

    // core reset clears it: the first snapshot the fabric takes after it
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    wait_core(12);
    @(posedge hclk);
    #(0.012);
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      bus_read(ADDR_STATUS);
      polls++;
    end while (bus_data[1] === 1'b1 && polls < 8);
    snapshot_read(ADDR_ENGINE, 0, 1);
    if (bus_error || bus_data[4] !== 1'b0) chk.fail("CLIPPED set in the first snapshot after core reset");
    settle();
  endtask

  // --- core reset
  task automatic check_fabric_registers();
    check_register(ADDR_ID);
    check_register(ADDR_CTRL);
    check_register(ADDR_PERIOD);
    check_register(ADDR_INIT);
    check_register(ADDR_FLOOR);
    check_register(ADDR_TARGET);
    check_register(ADDR_STAGE_FFE + 4);
    check_register(ADDR_STAGE_INV + 16);
    check_register(ADDR_STAGE_THR + 8);
  endtask

  // swap edges agreed
  function automatic bit grid_known();
    foreach (chk.hypotheses[n])
      if (chk.hypotheses[n].period != chk.hypotheses[0].period || chk.hypotheses[n].anchor != chk.hypotheses[0].anchor ||
          chk.hypotheses[n].extra_swap >= 0) return 0;
    return chk.hypotheses.size() > 0 && chk.hypotheses[0].period > 0;
  endfunction

  task automatic test_core_reset();
    int period = 7;
    int number = SET_A;
    start_datapath_case(0);
    write_set(SET_A);
    write_config(period, 0, 'h0C00, 2000, 32'h5A1CE4A6);
    commit(ALL_GROUPS);
    settle(4 * period);

    // minimum length in traffic
    core_reset(8, 0.05 + chk.pick(0, 70) * 0.01);
    settle(10);
    check_fabric_registers();
    snapshot_read(ADDR_CORE_PERIOD);
    snapshot_read(ADDR_SHADOW_INV);
    snapshot_read(ADDR_UPDATES);
    snapshot_read(ADDR_ENGINE);
    snapshot_read(ADDR_WEIGHT);
    snapshot_read(ADDR_FACTOR + 8);
    wait_core(60);

    // core reset around a swap
    start_datapath_case(1);
    for (int shift = -1; shift <= 3; shift++) begin
      int swap;
      number = (number == SET_A) ? SET_B : SET_A;
      write_set(number);
      commit(ALL_GROUPS);
      settle(3 * period);
      for (int tries = 0; tries < 4 && !grid_known(); tries++) settle(period);
      if (!grid_known()) begin
        chk.fail("core reset: swap grid unknown");
        continue;
      end
      swap = chk.hypotheses[0].anchor;
      while (swap < chk.edge_no + 6) swap += period;
      wait_edge(swap + shift);
      core_reset(8, 0.1 + chk.pick(0, 30) * 0.01);
      settle(2 * period);
      if (chk.hypotheses[0].tile_ffe != SET_RESET) chk.fail("core reset: the tiles should hold the reset set");
    end
    start_datapath_case(0);

    // accesses during a long core reset
    number = (number == SET_A) ? SET_B : SET_A;
    write_set(number);
    write_register(ADDR_PERIOD, 9);
    fork
      core_reset(120);
      begin
        wait_hclk(10);
        bus_read(ADDR_STATUS);
        if (bus_data[1:0] !== 2'b10) chk.fail($sformatf("STATUS reads 0x%h during core reset with nothing pending", bus_data));
        bus_write(ADDR_STAGE_THR, threshold_word(number, 0));
        if (bus_error || bus_waits != 0) chk.fail("staging write during core reset with none pending: not a zero-wait OKAY");
        bus_write(ADDR_COMMIT, ALL_GROUPS);
        if (bus_error || bus_waits != 0) chk.fail("COMMIT during core reset with none pending: not a zero-wait OKAY");
        bus_read(ADDR_STATUS);
        if (bus_data[0] !== 1'b1) chk.fail("the commit made during core reset is not pending");
        bus_write(ADDR_STAGE_INV, 'h123);
        if (!bus_error) chk.fail("staging write during core reset with a commit pending: not ERROR");
        check_register(ADDR_STAGE_INV);
        bus_write(ADDR_COMMIT, GROUP_THR);
        if (!bus_error) chk.fail("COMMIT during core reset with a commit pending: not ERROR");
        snapshot_read(ADDR_CORE_PERIOD, 1);
        if (!bus_error) chk.fail("snapshot read during core reset: not ERROR");
        check_register(ADDR_CTRL);
        check_register(ADDR_TARGET);
        bus_read(ADDR_STATUS);
        if (bus_data[0] !== 1'b1) chk.fail("the pending commit did not stand through core reset");
      end
    join
    // pending commit lands after the reset
    wait_commit();
    settle(3 * 9);
    snapshot_read(ADDR_CORE_PERIOD);
    snapshot_read(ADDR_SHADOW_INV + 4);
    settle();

    // access in the first hclk cycle after core reset ends as the fabric
    // sees it (STATUS.CORE_IN_RESET low, at most four hclk cycles late)
    for (int n = 0; n < 3; n++) begin
      int polls = 0;
      @(posedge core_clk);
      #(0.2);
      core_rst_n = 1'b0;
      wait_core(12 + n);
      @(posedge hclk);
      #(0.012);
      core_rst_n = 1'b1;
      do begin
        bus_read(ADDR_STATUS);
        polls++;
      end while (bus_data[1] === 1'b1 && polls < 8);
      if (polls > 4) chk.fail($sformatf("the fabric saw the core reset end %0d reads after the pin", polls));
      snapshot_read((n == 1) ? ADDR_UPDATES : ADDR_CORE_PERIOD, 0, 1);
      settle(4);
    end

    // first snapshot read taken after core reset
    for (int delay = 1; delay <= 8; delay++) begin
      @(posedge core_clk);
      #(0.2);
      core_rst_n = 1'b0;
      wait_core(12);
      @(posedge hclk);
      #(0.012);
      core_rst_n = 1'b1;
      if (delay > 1) wait_hclk(delay - 1);
      snapshot_read(ADDR_CORE_PERIOD, 1, 1);
      if (!bus_error) begin
        chk.note($sformatf("a snapshot read whose address phase is in hclk cycle %0d after the core reset ends is taken", delay));
        break;
      end
    end
    settle(4);
    wait_core(40);
  endtask

  // --- resets across the handshakes
  int staging_outcomes [2];

  task automatic test_reset_sweep();
    int period = 9;
    int number = SET_A;
    start_datapath_case(0);
    write_set(SET_A);
    write_config(period, 0);
    commit(ALL_GROUPS);
    settle(3 * period);

    // core reset across a commit, with a staging write waiting
    for (int k = 0; k <= 14; k++) begin
      number = (number == SET_A) ? SET_B : SET_A;
      write_set(number);
      write_register(ADDR_PERIOD, (k % 2) ? 9 : 11);
      fork
        begin
          chk.xfer_clear();
          chk.xfer_add(2'b10, ADDR_COMMIT, 1, 2, ALL_GROUPS);
          chk.xfer_add(2'b10, ADDR_STAGE_THR + 4, 1, 2, 32'h0042_F0C0 + k);
          bus_go();
          if (chk.xfer_error[0]) chk.fail("COMMIT got ERROR");
        end
        begin
          wait_hclk(k + 1);
          core_reset(8, 0.1 + 0.05 * (k % 8));
        end
      join
      // A write still waiting when the core reset is seen gets ERROR, so one
      // finishing with OKAY well after the assertion waited through it.
      if (!chk.xfer_error[1] && chk.xfer_end[1] > chk.reset_start + 10)
        chk.fail($sformatf("a staging write waiting on a commit completed OKAY on edge %0d, core reset from edge %0d",
                           chk.xfer_end[1], chk.reset_start));
      staging_outcomes[chk.xfer_error[1]]++;
      wait_commit();
      settle(3 * 11);
      check_register(ADDR_STAGE_THR + 4);
      snapshot_read(ADDR_CORE_PERIOD);
      snapshot_read(ADDR_SHADOW_INV + 4 * (k % 9));
      settle();
      write_set(number);
      commit(ALL_GROUPS);
      settle(3 * 11);
    end

    $display("staging writes behind the commit: %0d OKAY, %0d ERROR", staging_outcomes[0], staging_outcomes[1]);
    if (staging_outcomes[1] == 0) chk.fail("no staging write was waiting when the core reset came");

    // core reset across a snapshot read
    for (int k = 0; k <= 10; k++) begin
      fork
        snapshot_read((k % 2) ? ADDR_CORE_PERIOD : ADDR_SHADOW_INV + 8, 1);
        begin
          wait_hclk(k + 1);
          core_reset(8, 0.1 + 0.07 * (k % 5));
        end
      join
      wait_core(20);
      snapshot_read(ADDR_CORE_PERIOD);
      snapshot_read(ADDR_UPDATES);
    end
    settle();
  endtask

  // --- fabric reset
  int commit_outcomes [2];

  task automatic test_fabric_reset();
    int period = 11;
    int number = SET_A;
    start_datapath_case(0);
    write_set(SET_A);
    write_config(period, 0, 'h0900, 4000, 32'h6622_DEA2);
    commit(ALL_GROUPS);
    settle(3 * period);

    // fabric reset alone
    fabric_reset(6);
    check_fabric_registers();
    bus_read(ADDR_STATUS);
    if (bus_data[0] !== 1'b0) chk.fail("STATUS.COMMIT_PENDING set after fabric reset");
    snapshot_read(ADDR_CORE_PERIOD);
    settle(3 * period);

    // access in the first cycle after fabric reset
    fabric_reset(6);
    bus_write(ADDR_PERIOD, 13, 2, 1);
    if (bus_error) chk.fail("first write after fabric reset got ERROR");
    check_register(ADDR_PERIOD);
    fabric_reset(6);
    snapshot_read(ADDR_CORE_PERIOD, 0, 1);
    check_register(ADDR_PERIOD);

    // fabric reset across a commit
    for (int k = 0; k <= 14; k++) begin
      number = (number == SET_A) ? SET_B : SET_A;
      write_set(number);
      write_config((k % 2) ? 9 : 11, 0, 'h0900 + k);
      fork
        begin
          chk.xfer_clear();
          chk.xfer_add(2'b10, ADDR_COMMIT, 1, 2, ALL_GROUPS);
          bus_go();
        end
        begin
          wait_hclk(k + 1);
          fabric_reset(6);
          // COMMIT in the first cycle after it
          if (k % 3 == 0) begin
            bus_write(ADDR_COMMIT, GROUP_CFG, 2, 1);
            if (bus_error) chk.fail("COMMIT in the first cycle after fabric reset got ERROR");
          end
        end
      join
      wait_commit();
      settle(3 * 13);
      snapshot_read(ADDR_CORE_PERIOD);
      snapshot_read(ADDR_SHADOW_INV + 4 * (k % 9));
      settle();
      if (chk.agreed()) commit_outcomes[chk.hypotheses[0].shadow_ffe == number]++;
    end
    $display("commits met by fabric reset: %0d landed, %0d withdrawn", commit_outcomes[1], commit_outcomes[0]);
    if (commit_outcomes[0] == 0 || commit_outcomes[1] == 0) chk.fail("the fabric reset sweep did not see both outcomes");

    // fabric reset across a snapshot read
    for (int k = 0; k <= 8; k++) begin
      fork
        snapshot_read(ADDR_SHADOW_INV + 4 * (k % 9), 1);
        begin
          wait_hclk(k + 1);
          fabric_reset(6);
        end
      join
      snapshot_read(ADDR_CORE_PERIOD, 0, 1);
    end

    // both resets together
    write_set(SET_B);
    write_config(7, 0);
    commit(ALL_GROUPS);
    settle(30);
    fork
      core_reset(8, 0.3);
      begin
        wait_hclk(1);
        fabric_reset(6);
      end
    join
    settle(10);
    check_fabric_registers();
    snapshot_read(ADDR_CORE_PERIOD);
    snapshot_read(ADDR_SHADOW_INV + 4);
    write_config(7, 0);
    commit(ALL_GROUPS);
    settle(30);
  endtask

  // --- back-to-back staging writes after COMMIT, across the phases of hclk
  task automatic test_staging();
    int period = 7;
    int phase_bins [8];
    int number = SET_A;
    int rounds = 0;
    bit covered = 0;
    chk.make_set(3, 1);
    chk.make_set(4, 2);
    for (int b = 0; b < 8; b++) phase_bins[b] = 0;
    start_datapath_case(1);
    write_set(SET_A);
    write_config(period, 0);
    commit(ALL_GROUPS);
    settle(3 * period);
    while (!covered || rounds < 24) begin
      int next = (number % 4) + 1;
      int phase;
      write_set(number);
      wait_hclk(chk.pick(0, 3));
      if (chk.pick(0, 2) == 0) hclk_stretch_ps = 2 * chk.pick(1, 200);
      chk.xfer_clear();
      chk.xfer_add(2'b10, ADDR_COMMIT, 1, 2, SET_GROUPS);
      for (int c = 0; c < 3; c++)
        for (int word = 0; word * 4 < TAPS; word++) begin
          logic [31:0] data = '0;
          for (int lane = 0; lane < 4; lane++)
            if (4 * word + lane < TAPS) data[8 * lane +: 8] = chk.set_ffe[next][c][4 * word + lane];
          chk.xfer_add(2'b10, ADDR_STAGE_FFE + 16 * c + 4 * word, 1, 2, data);
        end
      for (int n = 0; n < 9; n++) chk.xfer_add(2'b10, ADDR_STAGE_INV + 4 * n, 1, 2, chk.set_inv[next][n] & 'hFFF);
      for (int t = 0; t < 3; t++) chk.xfer_add(2'b10, ADDR_STAGE_THR + 4 * t, 1, 2, threshold_word(next, t));
      bus_go();
      if (chk.xfer_error[0]) chk.fail("COMMIT got ERROR");
      if (chk.xfer_waits[1] == 0) chk.fail("a staging write right after COMMIT did not wait");
      for (int n = 1; n < chk.xfer_count; n++)
        if (chk.xfer_error[n]) chk.fail($sformatf("staging write to 0x%03h got ERROR", chk.xfer_addr[n]));
      phase = int'($floor((chk.commit_time - core_edge_time(chk.ev_first[chk.last_event % EVENTS] - 1)) / (2.0 * half_ns) * 8.0));
      if (phase >= 0 && phase < 8) phase_bins[phase]++;
      wait_commit();
      settle(2 * period);
      if (rounds % 4 == 0) snapshot_read(ADDR_SHADOW_INV + 4 * chk.pick(0, 8));
      number = next;
      rounds++;
      covered = 1;
      for (int b = 0; b < 8; b++) if (phase_bins[b] == 0) covered = 0;
      if (rounds > 80) break;
    end
    if (!covered) chk.fail($sformatf("staging: COMMIT phases against core_clk not all seen: %p", phase_bins));
    $display("COMMIT phases against core_clk, in eighths of a cycle: %p", phase_bins);
  endtask

  // --- bus
  task automatic register_case();
    for (int n = 0; n < CASE_REG_OPS; n++) begin
      logic [87:0] op = register_ops[n];
      int kind = op[87:84];
      int size = op[83:80];
      int addr = op[79:68];
      bit error = op[64];
      logic [31:0] data = op[63:32];
      logic [31:0] mask = op[31:0];
      if (kind == 2) begin
        fabric_reset(6);
        continue;
      end
      if (kind == 0) begin
        bit refused = chk.write_refused(addr, size, data);
        bus_write(addr, data, size);
        if (bus_error != error)
          chk.fail($sformatf("register case %0d: write to 0x%03h got %s, the case expects %s", n, addr,
                             bus_error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
        if (refused != error) chk.fail($sformatf("register case %0d: the testbench and the case disagree on the response", n));
      end else if (chk.core_register(addr) && size <= 2) begin
        snapshot_read(addr);
        if (((bus_data ^ data) & mask) != 0)
          chk.fail($sformatf("register case %0d: read of 0x%03h returned 0x%h, the case expects 0x%h", n, addr, bus_data, data));
      end else begin
        bit known;
        logic [31:0] mirror = chk.mirror_read(addr, known);
        bus_read(addr, size);
        if (bus_error != error || (!error && ((bus_data ^ data) & mask) != 0))
          chk.fail($sformatf("register case %0d: read of 0x%03h (size %0d) got %s 0x%h, the case expects %s 0x%h", n, addr, size,
                             bus_error ? "ERROR" : "OKAY", bus_data, error ? "ERROR" : "OKAY", data));
        if (!error && known && ((mirror ^ data) & mask & chk.lane_mask(addr, size)) != 0)
          chk.fail($sformatf("register case %0d: the testbench's mirror of 0x%03h holds 0x%h, the case 0x%h", n, addr, mirror, data));
      end
    end
  endtask

  task automatic test_bus();
    int unmapped [] = '{'h020, 'h03C, 'h074, 'h07C, 'h0A4, 'h0AC, 'h0C8, 'h0FC, 'h10C, 'h11C, 'h12C, 'h130,
                        'h13C, 'h164, 'h18C, 'h190, 'h200, 'h7FC, 'hFFC};
    start_datapath_case(0);
    write_set(SET_B);
    register_case();
    write_set(SET_A);
    check_register(ADDR_ID);
    check_register(ADDR_CTRL);
    check_register(ADDR_PERIOD);
    check_register(ADDR_INIT);
    check_register(ADDR_FLOOR);
    check_register(ADDR_TARGET);
    check_register(ADDR_COMMIT);

    // undefined bits
    write_register(ADDR_CTRL, 'hFFFF_FFFE);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, 'hFFFF_FFFF);
    check_register(ADDR_CTRL);
    write_register(ADDR_PERIOD, 'hFFFF_0006);
    check_register(ADDR_PERIOD);
    write_register(ADDR_INIT, 'hABCD_1234);
    check_register(ADDR_INIT);
    write_register(ADDR_FLOOR, 'hFFFF_FFFF);
    check_register(ADDR_FLOOR);
    write_register(ADDR_TARGET, 'h1234_5678);
    check_register(ADDR_TARGET);

    // byte and halfword lanes
    for (int lane = 0; lane < 4; lane++) begin
      write_register(ADDR_TARGET + lane, {4{8'h90 + 8'(lane)}}, 0);
      check_register(ADDR_TARGET);
      check_register(ADDR_TARGET + lane, 0);
    end
    write_register(ADDR_TARGET + 2, 'hE0A0_6020, 1);
    write_register(ADDR_TARGET, 'h0000_E0A0, 1);
    check_register(ADDR_TARGET);
    check_register(ADDR_TARGET + 2, 1);
    write_register(ADDR_INIT + 1, 'h0000_0800, 0);
    check_register(ADDR_INIT);
    write_register(ADDR_FLOOR + 2, 'h0000_0000, 1);
    write_register(ADDR_FLOOR + 1, 'h0000_0400, 0);
    check_register(ADDR_FLOOR);
    write_register(ADDR_PERIOD + 2, 'h0000_0000, 1);
    write_register(ADDR_CTRL + 1, 'hFFFF_FFFF, 0);
    check_register(ADDR_CTRL);

    // staging by bytes and halfwords
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 16; i++)
        if (i < TAPS || i % 5 == 0) write_register(ADDR_STAGE_FFE + 16 * c + i, {4{8'(chk.set_ffe[SET_B][c][i % TAPS])}}, 0);
    for (int n = 0; n < 9; n++)
      write_register(ADDR_STAGE_INV + 4 * n + 2 * (n % 2), {2{16'(chk.set_inv[SET_B][n] & 'hFFF) | 16'hF000}}, 1);
    for (int n = 1; n < 9; n += 2) write_register(ADDR_STAGE_INV + 4 * n, chk.set_inv[SET_B][n] & 'hFFF, 1);
    for (int t = 0; t < 3; t++)
      for (int l = 0; l < 4; l++) write_register(ADDR_STAGE_THR + 4 * t + l, {4{8'(chk.set_thr[SET_B][(3 * t + l) % 9])}}, 0);
    for (int t = 0; t < 3; t++) write_register(ADDR_STAGE_THR + 4 * t, threshold_word(SET_B, t));
    for (int c = 0; c < 3; c++)
      for (int word = 0; word < 4; word++) check_register(ADDR_STAGE_FFE + 16 * c + 4 * word);
    for (int n = 0; n < 9; n++) check_register(ADDR_STAGE_INV + 4 * n);
    for (int n = 0; n < 9; n++) check_register(ADDR_STAGE_INV + 4 * n + 2, 1);
    for (int t = 0; t < 3; t++) check_register(ADDR_STAGE_THR + 4 * t);
    for (int t = 0; t < 3; t++) check_register(ADDR_STAGE_THR + 4 * t + 3, 0);

    // unmapped addresses
    foreach (unmapped[n]) begin
      bus_write(unmapped[n], 'hFFFF_FFFF);
      if (bus_error) chk.fail($sformatf("write to unmapped 0x%03h got ERROR", unmapped[n]));
      bus_read(unmapped[n]);
      if (bus_error || bus_data !== 0)
        chk.fail($sformatf("read of unmapped 0x%03h: %s 0x%h", unmapped[n], bus_error ? "ERROR" : "OKAY", bus_data));
    end

    // read-only registers
    bus_write(ADDR_ID, 'h0);
    check_register(ADDR_ID);
    bus_write(ADDR_STATUS, 'hFFFF_FFFF);
    bus_read(ADDR_STATUS);
    if (bus_data !== 0) chk.fail($sformatf("STATUS reads 0x%h with nothing pending", bus_data));

    // oversize transfers
    for (int size = 3; size < 8; size++) begin
      write_register(ADDR_TARGET, 'h0102_0304, size);
      write_register(ADDR_STAGE_INV + 8, 'h0000_0777, size);
      bus_read(ADDR_CTRL, size);
      if (!bus_error) chk.fail($sformatf("read of size %0d got OKAY", size));
    end
    check_register(ADDR_TARGET);
    check_register(ADDR_STAGE_INV + 8);

    // COMMIT without groups
    bus_write(ADDR_COMMIT, 'hFFFF_FFF0);
    bus_write(ADDR_COMMIT + 1, 'hFFFF_FFFF, 0);
    bus_write(ADDR_COMMIT + 2, 'hFFFF_FFFF, 1);
    bus_read(ADDR_STATUS);
    if (bus_data[0] !== 1'b0) chk.fail("COMMIT without groups left a commit pending");
    check_register(ADDR_COMMIT);

    // transfers that change nothing
    chk.xfer_clear();
    chk.xfer_add(2'b00, ADDR_CTRL, 1, 2, 'h0);
    chk.xfer_add(2'b01, ADDR_TARGET, 1, 2, 'h0);
    chk.xfer_add(2'b10, ADDR_INIT, 0, 2, 'h0);
    chk.xfer_add(2'b01, ADDR_PERIOD, 1, 2, 'h3);
    chk.xfer_add(2'b00, ADDR_FLOOR, 1, 0, 'h0);
    chk.xfer_add(2'b10, ADDR_TARGET, 0, 2, 'h0);
    chk.xfer_add(2'b11, ADDR_ID, 0, 2, 'h0);
    bus_go();
    for (int n = 0; n < chk.xfer_count; n++) begin
      if (chk.xfer_error[n]) chk.fail($sformatf("transfer %0d of the IDLE and BUSY list got ERROR", n));
      if (chk.xfer_waits[n] != 0) chk.fail($sformatf("transfer %0d of the IDLE and BUSY list waited", n));
    end
    if (chk.xfer_rdata[2] !== {16'b0, chk.reg_init}) chk.fail("read among IDLE and BUSY transfers returned a wrong value");
    if (chk.xfer_rdata[6] !== 32'h4254_0002) chk.fail("SEQ read of ID returned a wrong value");
    check_register(ADDR_CTRL);
    check_register(ADDR_TARGET);
    check_register(ADDR_PERIOD);
    bus_not_taken();
    check_register(ADDR_CTRL);
    check_register(ADDR_PERIOD);

    // back-to-back mixes of reads and writes
    chk.xfer_clear();
    chk.xfer_add(2'b10, ADDR_TARGET, 1, 2, 'h7F80_10F0);
    chk.xfer_add(2'b10, ADDR_TARGET, 0, 2, 'h0);
    chk.xfer_add(2'b10, ADDR_INIT, 1, 1, 'h0000_0A00);
    chk.xfer_add(2'b10, ADDR_INIT, 0, 2, 'h0);
    chk.xfer_add(2'b10, ADDR_PERIOD, 1, 2, 'h4);
    chk.xfer_add(2'b10, ADDR_PERIOD, 0, 2, 'h0);
    chk.xfer_add(2'b10, ADDR_ID, 0, 2, 'h0);
    bus_go();
    if (chk.xfer_rdata[1] !== 32'h7F80_10F0) chk.fail("read after write of TARGET in one pipeline");
    if (chk.xfer_rdata[3] !== 32'h0000_0A00) chk.fail("read after halfword write of RLS_INIT in one pipeline");
    if (!chk.xfer_error[4]) chk.fail("SWAP_PERIOD write of 4 in a pipeline got OKAY");
    if (chk.xfer_rdata[5] !== {16'b0, chk.reg_period}) chk.fail("SWAP_PERIOD changed by a refused write in a pipeline");
    if (chk.xfer_rdata[6] !== 32'h4254_0002) chk.fail("ID read in a pipeline");

    // every core register
    write_register(ADDR_TARGET, 32'h6020_E0A0);
    write_register(ADDR_INIT, 'h1000);
    write_register(ADDR_FLOOR, 1024);
    write_register(ADDR_CTRL, 0);
    read_core_state();

    // the set built from narrow writes in use
    write_register(ADDR_PERIOD, 5);
    commit(ALL_GROUPS);
    settle(20);
    snapshot_read(ADDR_CORE_PERIOD);
    snapshot_read(ADDR_SHADOW_INV + 4 * 7);
    settle(20);
  endtask

  // address phases not taken
  task automatic bus_not_taken();
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hwdata = 32'h1;
    ahb_haddr = ADDR_PERIOD;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hwdata = 32'h7;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #(DRIVE_DELAY);
    other_phase = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CTRL;
    ahb_hwrite = 1'b1;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_haddr = ADDR_PERIOD;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    other_phase = 1'b0;
    ahb_hwdata = 32'h1;
    repeat (2) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------ main

  initial begin
    real watchdog_us = 60.0;
    // a falling edge at time 0, so the asynchronous reset acts before the
    // first clock edge from any start state
    core_rst_n = 1'b0;
    chk = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hphase=%d", hclk_phase_ps));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    if (hclk_phase_ps % 2 == 0) hclk_phase_ps++;
    chk.test_name = test_name;
    chk.debug = $test$plusargs("debug");
    void'($value$plusargs("commit_slack=%d", chk.commit_slack));
    chk.half_ns = half_ns;
    chk.seed_with(seed);
    $display("test %s, seed %0d, core period %0.3f ns, hclk phase %0d ps", test_name, seed, 2.0 * half_ns, hclk_phase_ps);
    load_cases();

    fork
      run_core_clock();
      run_hclk();
      bus_server();
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog expired in %s at core edge %0d", test_name, chk.edge_no);
        $finish;
      end
    join_none

    bring_up();
    run_test();
    settle(8);
    snapshot_settle();
    $display("core edges %0d, guarded words %0d, most accounts open at once %0d, swaps aligned in every tile %0d",
             chk.edge_no, chk.guarded_words, chk.max_hypotheses, chk.aligned_swaps);
    $display("FIGURE cycles %0d", chk.edge_no);
    if (chk.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", chk.errors, test_name);
    $finish;
  end

endmodule
