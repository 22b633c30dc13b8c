// Wrapper of rls_engine_env for the formal tool's own Verilog reader, which
// takes the assertions; the design's sources are read with theirs left out.
// CHECKS selects the assertions, one bit each: cancel_hold (1), idle_load
// (2), update_in_slot (4), no_grant_in_window (8). A planted fault is run
// with the one assertion that it is meant to break.
module rls_engine_env_formal #(
  parameter CHECKS = 15
) (
  input          clk,
  input          rst_n,
  input  [15:0]  period,
  input          commit_due,
  input  [3:0]   commit_sel,
  input  [107:0] stage_mix,
  input  [29:0]  ffe_y,
  input  [5:0]   dec,
  input          ffe_b_valid,
  input          engine_en,
  input  [15:0]  rls_init,
  input  [20:0]  rls_floor,
  input  [31:0]  targets
);

  reg  started = 1'b0;
  wire ok_cancel;
  wire ok_idle_load;
  wire ok_slot;
  wire ok_window;
  wire idle_after_load;
  wire legal_period;

  rls_engine_env u_env (
    .clk          (clk),
    .rst_n        (rst_n),
    .period       (period),
    .commit_due   (commit_due),
    .commit_sel   (commit_sel),
    .stage_mix    (stage_mix),
    .ffe_y        (ffe_y),
    .dec          (dec),
    .ffe_b_valid  (ffe_b_valid),
    .engine_en    (engine_en),
    .rls_init     (rls_init),
    .rls_floor    (rls_floor),
    .targets      (targets),
    .ok_cancel    (ok_cancel),
    .ok_idle_load (ok_idle_load),
    .ok_slot      (ok_slot),
    .ok_window    (ok_window),
    .idle_after_load (idle_after_load),
    .legal_period (legal_period)
  );

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (legal_period);
    if (started) begin
      if (CHECKS & 1) cancel_hold: assert (ok_cancel);
      if (CHECKS & 2) idle_load: assert (ok_idle_load);
      if (CHECKS & 4) update_in_slot: assert (ok_slot);
      if (CHECKS & 8) no_grant_in_window: assert (ok_window);
      idle_load_reached: cover (idle_after_load);
    end
  end

endmodule
