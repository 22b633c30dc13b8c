// AHB-Lite register file on hclk. It holds the staging set, the fabric
// configuration and a frozen copy of that configuration for the commit in
// flight, and reaches the core through two four-phase handshakes: commits,
// and snapshot reads of core registers. Accesses that would wait for the
// core get ERROR while the core is seen in reset.
module ahb_regfile
  import bt_pkg::*;
(
  input  logic                       hclk,
  input  logic                       hresetn,

  // AHB-Lite slave
  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,

  // commit handshake and the data it carries
  output logic                       commit_req,
  input  logic                       commit_ack,
  output logic [3:0]                 commit_sel,
  output logic [COEF_FFE_BITS-1:0]   stage_ffe,
  output logic [COEF_MIX_BITS-1:0]   stage_mix,
  output logic [COEF_SLICE_BITS-1:0] stage_slice,
  output logic                       cfg_engine_en,
  output logic [15:0]                cfg_period,
  output logic [15:0]                cfg_init,
  output logic [20:0]                cfg_floor,
  output logic [31:0]                cfg_target,

  // snapshot handshake
  output logic                       snap_req,
  output logic [5:0]                 snap_addr,
  input  logic                       snap_ack,
  input  logic [31:0]                snap_word,

  // synchronized core reset, from the core domain
  input  logic                       core_rst_n
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_SWAP_PERIOD = 10'h004;
  localparam logic [9:0] ADDR_RLS_INIT = 10'h005;
  localparam logic [9:0] ADDR_RLS_FLOOR = 10'h006;
  localparam logic [9:0] ADDR_TARGET = 10'h007;
  localparam logic [9:0] ADDR_STAGE_FFE = 10'h040;
  localparam logic [9:0] ADDR_STAGE_INV = 10'h050;
  localparam logic [9:0] ADDR_STAGE_THR = 10'h060;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4254_0002;
  localparam int FFE_WORDS = (FFE_TAPS + 3) / 4;
  localparam int MIX_COEFS = TRIBUTARIES * COMPONENTS;

  // readable fabric words: seven registers, then the staging words
  localparam int REG_WORDS = 7;
  localparam int FFE_WORD_BASE = REG_WORDS;
  localparam int INV_WORD_BASE = FFE_WORD_BASE + COMPONENTS * FFE_WORDS;
  localparam int THR_WORD_BASE = INV_WORD_BASE + MIX_COEFS;
  localparam int READ_WORDS = THR_WORD_BASE + TRIBUTARIES;

  function automatic logic is_core_addr(input logic [9:0] addr);
    return (addr >= 10'h010 && addr <= 10'h01C)
        || (addr >= 10'h020 && addr <= 10'h028)
        || (addr >= 10'h02C && addr <= 10'h031);
  endfunction

  function automatic logic is_stage_addr(input logic [9:0] addr);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int w = 0; w < FFE_WORDS; w++) begin
        if (addr == ADDR_STAGE_FFE + 10'(4 * c + w))
          hit = 1'b1;
      end
    end
    if (addr >= ADDR_STAGE_INV && addr < ADDR_STAGE_INV + 10'(MIX_COEFS))
      hit = 1'b1;
    if (addr >= ADDR_STAGE_THR && addr < ADDR_STAGE_THR + 10'(TRIBUTARIES))
      hit = 1'b1;
    return hit;
  endfunction

  function automatic logic [9:0] read_word_addr(input int n);
    case (n)
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2: return ADDR_STATUS;
      3: return ADDR_SWAP_PERIOD;
      4: return ADDR_RLS_INIT;
      5: return ADDR_RLS_FLOOR;
      6: return ADDR_TARGET;
      default: ;
    endcase
    if (n < INV_WORD_BASE)
      return ADDR_STAGE_FFE + 10'(4 * ((n - FFE_WORD_BASE) / FFE_WORDS) + (n - FFE_WORD_BASE) % FFE_WORDS);
    else if (n < THR_WORD_BASE)
      return ADDR_STAGE_INV + 10'(n - INV_WORD_BASE);
    else
      return ADDR_STAGE_THR + 10'(n - THR_WORD_BASE);
  endfunction

  function automatic logic [3:0] byte_lanes(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << offset;
      3'd1: return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  typedef enum logic [2:0] {
    READY,
    CHECK_PERIOD,
    WAIT_STAGE,
    WAIT_COMMIT,
    WAIT_SNAPSHOT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      take_state;
  logic [9:0]  data_addr;
  logic [3:0]  data_lanes;
  logic        data_write;
  logic        data_core;

  logic        commit_ack_seen;
  logic        snap_ack_seen;
  logic        core_rst_seen;
  logic        core_in_reset;

  logic        take;
  logic [9:0]  take_addr;
  logic        write_now;
  logic        commit_start;
  logic        commit_req_next;
  logic        commit_pending;
  logic [31:0] write_mask;
  logic [15:0] period_merged;
  logic        period_refused;
  logic [READ_WORDS-1:0] read_hit;
  logic [31:0] read_words [READ_WORDS];
  logic [31:0] read_word;
  logic [31:0] snap_copy;

  // fabric configuration
  logic        ctrl_engine_en;
  logic [15:0] swap_period;
  logic [15:0] rls_init;
  logic [20:0] rls_floor;
  logic [31:0] target;

  // staging set
  logic [FFE_COEF_BITS-1:0] stage_tap [COMPONENTS][FFE_TAPS];
  logic [MIX_COEF_BITS-1:0] stage_inv [MIX_COEFS];
  logic [THRESH_BITS-1:0]   stage_thr [TRIBUTARIES][3];

  // synchronizers
  sync_cell u_commit_ack_sync (
    .clk (hclk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  sync_cell u_snap_ack_sync (
    .clk (hclk),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  sync_cell u_core_rst_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_seen)
  );

  assign core_in_reset = !core_rst_seen;

  // address phase
  assign take = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign take_addr = haddr[11:2];

  // data phase write, on the edge that completes the transfer
  assign write_now = hresetn && state == READY && data_write;
  assign write_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};

  // commit state as it will be after this edge
  assign commit_start = write_now && data_addr == ADDR_COMMIT && data_lanes[0] && hwdata[3:0] != 4'd0;
  assign commit_req_next = commit_start || (commit_req && !commit_ack_seen);
  assign commit_pending = commit_req || commit_ack_seen;

  // the period check needs the write data, so it takes one wait state
  assign period_merged = (swap_period & ~write_mask[15:0]) | (hwdata[15:0] & write_mask[15:0]);
  assign period_refused = period_merged != 16'd0 && period_merged < 16'(SWAP_MIN_PERIOD);

  always_comb begin
    take_state = READY;
    if (hsize > 3'd2)
      take_state = ERROR_FIRST;
    else if (hwrite && take_addr == ADDR_SWAP_PERIOD)
      take_state = CHECK_PERIOD;
    else if (hwrite && take_addr == ADDR_COMMIT && (commit_req_next || commit_ack_seen))
      take_state = core_in_reset ? ERROR_FIRST : WAIT_COMMIT;
    else if (hwrite && is_stage_addr(take_addr) && commit_req_next)
      take_state = core_in_reset ? ERROR_FIRST : WAIT_STAGE;
    else if (!hwrite && is_core_addr(take_addr))
      take_state = core_in_reset ? ERROR_FIRST : WAIT_SNAPSHOT;
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      data_write <= 1'b0;
      data_core <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          state <= take ? take_state : READY;
          data_write <= take && hwrite;
          data_core <= take && take_state == WAIT_SNAPSHOT;
        end
        CHECK_PERIOD: begin
          state <= period_refused ? ERROR_FIRST : READY;
          data_write <= 1'b0;
        end
        WAIT_STAGE: begin
          if (commit_ack_seen)
            state <= READY;
          else if (core_in_reset)
            state <= ERROR_FIRST;
        end
        WAIT_COMMIT: begin
          if (!commit_pending)
            state <= READY;
          else if (core_in_reset)
            state <= ERROR_FIRST;
        end
        WAIT_SNAPSHOT: begin
          if (snap_req && snap_ack_seen)
            state <= READY;
          else if (core_in_reset)
            state <= ERROR_FIRST;
        end
        default: begin
          state <= ERROR_SECOND;
        end
      endcase
    end
  end

  // The read select is decoded in the address phase, so that the data phase
  // only has a one-hot multiplexer between the registers and ahb_hrdata.
  always_ff @(posedge hclk) begin
    if ((state == READY || state == ERROR_SECOND) && take) begin
      data_addr <= take_addr;
      data_lanes <= byte_lanes(haddr[1:0], hsize);
      for (int n = 0; n < READ_WORDS; n++) begin
        read_hit[n] <= take_addr == read_word_addr(n);
      end
    end
  end

  // The first ERROR cycle must show HREADYOUT low, the second high. While
  // hresetn is low the slave shows ready and OKAY at once, ahead of the edge.
  assign hreadyout = !hresetn || state == READY || state == ERROR_SECOND;
  assign hresp = hresetn && (state == ERROR_FIRST || state == ERROR_SECOND);

  // fabric configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_engine_en <= 1'b0;
      swap_period <= 16'd0;
      rls_init <= 16'h1000;
      rls_floor <= 21'd1024;
      target <= 32'h6020_E0A0;
    end else begin
      if (write_now && data_addr == ADDR_CTRL && data_lanes[0])
        ctrl_engine_en <= hwdata[0];
      if (state == CHECK_PERIOD && !period_refused)
        swap_period <= period_merged;
      if (write_now && data_addr == ADDR_RLS_INIT)
        rls_init <= (rls_init & ~write_mask[15:0]) | (hwdata[15:0] & write_mask[15:0]);
      if (write_now && data_addr == ADDR_RLS_FLOOR)
        rls_floor <= (rls_floor & ~write_mask[20:0]) | (hwdata[20:0] & write_mask[20:0]);
      if (write_now && data_addr == ADDR_TARGET)
        target <= (target & ~write_mask) | (hwdata & write_mask);
    end
  end

  // staging set, no reset
  always_ff @(posedge hclk) begin
    if (write_now) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        for (int i = 0; i < FFE_TAPS; i++) begin
          if (data_addr == ADDR_STAGE_FFE + 10'(4 * c + i / 4) && data_lanes[i % 4])
            stage_tap[c][i] <= hwdata[8 * (i % 4) +: 8];
        end
      end
      for (int n = 0; n < MIX_COEFS; n++) begin
        if (data_addr == ADDR_STAGE_INV + 10'(n)) begin
          if (data_lanes[0])
            stage_inv[n][7:0] <= hwdata[7:0];
          if (data_lanes[1])
            stage_inv[n][11:8] <= hwdata[11:8];
        end
      end
      for (int t = 0; t < TRIBUTARIES; t++) begin
        for (int l = 0; l < 3; l++) begin
          if (data_addr == ADDR_STAGE_THR + 10'(t) && data_lanes[l])
            stage_thr[t][l] <= hwdata[8 * l +: 8];
        end
      end
    end
  end

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_stage_ffe
    for (genvar i = 0; i < FFE_TAPS; i++) begin : g_tap
      assign stage_ffe[FFE_COEF_BITS*(FFE_TAPS*c + i) +: FFE_COEF_BITS] = stage_tap[c][i];
    end
  end

  for (genvar n = 0; n < MIX_COEFS; n++) begin : g_stage_mix
    assign stage_mix[MIX_COEF_BITS*n +: MIX_COEF_BITS] = stage_inv[n];
  end

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_stage_slice
    for (genvar l = 0; l < 3; l++) begin : g_level
      assign stage_slice[THRESH_BITS*(3*t + l) +: THRESH_BITS] = stage_thr[t][l];
    end
  end

  // commit request; the select bits and the configuration copy stay frozen
  // until the next commit, so a fabric reset cannot tear a commit in flight
  always_ff @(posedge hclk) begin
    if (!hresetn)
      commit_req <= 1'b0;
    else
      commit_req <= commit_req_next;
  end

  always_ff @(posedge hclk) begin
    if (commit_start) begin
      commit_sel <= hwdata[3:0];
      cfg_engine_en <= ctrl_engine_en;
      cfg_period <= swap_period;
      cfg_init <= rls_init;
      cfg_floor <= rls_floor;
      cfg_target <= target;
    end
  end

  // snapshot request, raised once the previous acknowledge has dropped
  always_ff @(posedge hclk) begin
    if (!hresetn)
      snap_req <= 1'b0;
    else
      snap_req <= state == WAIT_SNAPSHOT && !snap_ack_seen && !core_in_reset;
  end

  always_ff @(posedge hclk) begin
    if ((state == READY || state == ERROR_SECOND) && take && take_state == WAIT_SNAPSHOT)
      snap_addr <= haddr[7:2];
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT_SNAPSHOT && snap_req && snap_ack_seen)
      snap_copy <= snap_word;
  end

  // read data
  always_comb begin
    for (int n = 0; n < READ_WORDS; n++) begin
      read_words[n] = '0;
    end
    // same order as read_word_addr
    read_words[0] = ID_VALUE;
    read_words[1][0] = ctrl_engine_en;
    read_words[2][1:0] = {core_in_reset, commit_pending};
    read_words[3][15:0] = swap_period;
    read_words[4][15:0] = rls_init;
    read_words[5][20:0] = rls_floor;
    read_words[6] = target;
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        read_words[FFE_WORD_BASE + FFE_WORDS * c + i / 4][8 * (i % 4) +: 8] = stage_tap[c][i];
      end
    end
    for (int n = 0; n < MIX_COEFS; n++) begin
      read_words[INV_WORD_BASE + n][11:0] = stage_inv[n];
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      for (int l = 0; l < 3; l++) begin
        read_words[THR_WORD_BASE + t][8 * l +: 8] = stage_thr[t][l];
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int n = 0; n < READ_WORDS; n++) begin
      read_word = read_word | (read_words[n] & {32{read_hit[n]}});
    end
  end

  assign hrdata = data_core ? snap_copy : read_word;

  // checks
  error_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn)
    (hresp && !hreadyout) |=> (hresp && hreadyout));

  commit_after_idle: assert property (@(posedge hclk) disable iff (!hresetn)
    $rose(commit_req) |-> $past(!commit_ack_seen));

  stage_stable: assert property (@(posedge hclk) disable iff (!hresetn)
    (commit_req && !commit_ack_seen) |-> !(write_now && is_stage_addr(data_addr)));

endmodule
