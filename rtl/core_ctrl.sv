// Core side of the two fabric handshakes. A commit request is due while it is
// seen with the acknowledge low, and the arbiter lands it on the first edge at
// which the core is out of reset and the swap window allows. A snapshot request captures
// the addressed core register into the snapshot word. The core copy of the
// configuration and a mirror of the shadow inverse for reads live here too.
module core_ctrl
  import bt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // commit handshake
  input  logic                     commit_req,
  output logic                     commit_ack,
  output logic                     commit_due,
  input  logic                     commit_land,
  input  logic                     commit_config,

  // configuration, fabric copy and core copy
  input  logic                     cfg_engine_en,
  input  logic [15:0]              cfg_period,
  input  logic [15:0]              cfg_init,
  input  logic [20:0]              cfg_floor,
  input  logic [31:0]              cfg_target,
  output logic                     core_engine_en,
  output logic [15:0]              core_period,
  output logic [15:0]              core_init,
  output logic [20:0]              core_floor,
  output logic [31:0]              core_target,

  // shadow inverse writes
  input  logic                     write_mix,
  input  logic [COEF_MIX_BITS-1:0] bus_mix,

  // engine status
  input  logic [15:0]              update_count,
  input  logic [15:0]              skip_count,
  input  logic                     engine_busy,
  input  logic                     engine_hold,
  input  logic                     engine_slot_req,
  input  logic                     engine_clipped,
  input  logic [143:0]             engine_weights,
  input  logic [95:0]              engine_factor,

  // snapshot handshake
  input  logic                     snap_req,
  input  logic [5:0]               snap_addr,
  output logic                     snap_ack,
  output logic [31:0]              snap_word
);

  logic commit_seen;
  logic snap_seen;
  logic snap_take;
  logic clk_mirror;
  logic [COEF_MIX_BITS-1:0] mirror_mix;
  logic [31:0] core_word [64];

  sync_cell u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  sync_cell u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_seen)
  );

  // commit
  assign commit_due = commit_seen && !commit_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_ack <= 1'b0;
    else if (commit_land)
      commit_ack <= 1'b1;
    else if (!commit_seen)
      commit_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_engine_en <= 1'b0;
      core_period <= 16'd0;
      core_init <= 16'h1000;
      core_floor <= 21'd1024;
      core_target <= 32'h6020_E0A0;
    end else if (commit_land && commit_config) begin
      core_engine_en <= cfg_engine_en;
      core_period <= cfg_period;
      core_init <= cfg_init;
      core_floor <= cfg_floor;
      core_target <= cfg_target;
    end
  end

  // shadow inverse mirror for SHADOW_INV reads, so that every shadow copy
  // keeps its tile as its only load
  clock_gate u_gate_mirror (
    .clk         (clk),
    .enable      (write_mix),
    .test_enable (test_enable),
    .gated_clk   (clk_mirror)
  );

  always_ff @(posedge clk_mirror) begin
    mirror_mix <= bus_mix;
  end

  // core registers by word address
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      core_word[n] = '0;
    end
    core_word[16] = {16'd0, update_count};
    core_word[17] = {16'd0, skip_count};
    core_word[18] = {27'd0, engine_clipped, core_engine_en, engine_slot_req, engine_hold, engine_busy};
    core_word[19] = {16'd0, core_period};
    for (int n = 0; n < 9; n++) begin
      core_word[20 + n] = 32'(signed'(engine_weights[16*n +: 16]));
      core_word[32 + n] = 32'(signed'(mirror_mix[MIX_COEF_BITS*n +: MIX_COEF_BITS]));
    end
    for (int n = 0; n < 6; n++) begin
      core_word[44 + n] = 32'(signed'(engine_factor[16*n +: 16]));
    end
  end

  // snapshot
  assign snap_take = snap_seen && !snap_ack && rst_n;

  always_ff @(posedge clk) begin
    if (snap_take)
      snap_word <= core_word[snap_addr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      snap_ack <= 1'b0;
    else if (snap_take)
      snap_ack <= 1'b1;
    else if (!snap_seen)
      snap_ack <= 1'b0;
  end

  // checks
  land_when_due: assert property (@(posedge clk) disable iff (!rst_n)
    commit_land |-> commit_due);

endmodule
