// Formal harness: the design's RLS engine in the environment that the top
// gives it. The swap strobe generator and the shadow write arbiter are the
// design's own modules, wired as in blackthorn.sv; every other input is free
// on every cycle, and the staging sets of the FFE and the slicers, which
// reach no engine, are tied to zero. The wrapper rls_engine_env_formal.v
// holds the core reset in the first cycle, assumes a legal swap period (the
// register file refuses a shorter one: period_refused in ahb_regfile.sv) and
// checks these flags on every later edge:
//
//   ok_cancel    an inverse commit that cancels an update is followed by two
//                idle cycles: the hold it sets keeps a capture from the edge
//                after the cancel
//   ok_idle_load after an edge on which the engine is idle while a load of k
//                is on (the gain compensation of k[1] or k[2], or the
//                rotations), the engine is idle again with every load of k
//                off (busy, comp1_on, comp2_on and vec_on low)
//   ok_slot      R12 of the specification, which rls_engine.sv asserts as
//                update_ends_in_slot: every update ends within a slot of its
//                capture, the write that waits out a swap window included
//   ok_window    no engine write is granted inside the swap window
//
// idle_after_load, the case that ok_idle_load judges, reached two cycles or
// more after the last reset edge, is a cover goal: a trace must reach it from
// the reset, or the proof holds only vacuously.
//
// ok_idle_load is a step of the proof in doc/verification.rst that the top's
// surviving mutant 110 changes no output; ok_cancel is the reason for it.
module rls_engine_env
  import bt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [15:0]              period,
  input  logic                     commit_due,
  input  logic [3:0]               commit_sel,
  input  logic [COEF_MIX_BITS-1:0] stage_mix,
  input  logic [29:0]              ffe_y,
  input  logic [5:0]               dec,
  input  logic                     ffe_b_valid,
  input  logic                     engine_en,
  input  logic [15:0]              rls_init,
  input  logic [20:0]              rls_floor,
  input  logic [31:0]              targets,
  output logic                     ok_cancel,
  output logic                     ok_idle_load,
  output logic                     ok_slot,
  output logic                     ok_window,
  output logic                     idle_after_load,
  output logic                     legal_period
);

  logic         swap_d3;
  logic         window;
  logic         commit_land;
  logic         wr_req;
  logic [107:0] wr_data;
  logic         wr_grant;
  logic         busy;
  logic         cancel;
  logic         cancel_d1;
  logic         cancel_d2;
  logic         idle_load;
  logic         idle_load_d1;
  logic [1:0]   run_d;

  assign legal_period = period == 16'd0 || period >= 16'(SWAP_MIN_PERIOD);

  swap_ctrl u_swap (
    .clk     (clk),
    .rst_n   (rst_n),
    .period  (period),
    .restart (commit_land && commit_sel[3]),
    .swap    (),
    .swap_d3 (swap_d3),
    .window  (window)
  );

  shadow_arbiter u_arbiter (
    .rst_n        (rst_n),
    .window       (window),
    .commit_due   (commit_due),
    .commit_sel   (commit_sel[2:0]),
    .stage_ffe    ('0),
    .stage_mix    (stage_mix),
    .stage_slice  ('0),
    .commit_land  (commit_land),
    .engine_req   (wr_req),
    .engine_data  (wr_data),
    .engine_grant (wr_grant),
    .write_ffe    (),
    .write_mix    (),
    .write_slice  (),
    .bus_ffe      (),
    .bus_mix      (),
    .bus_slice    ()
  );

  rls_engine u_engine (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .ffe_y           (ffe_y),
    .dec             (dec),
    .ffe_b_valid     (ffe_b_valid),
    .swap_d3         (swap_d3),
    .engine_en       (engine_en),
    .rls_init        (rls_init),
    .rls_floor       (rls_floor),
    .targets         (targets),
    .commit_land     (commit_land),
    .commit_inv      (commit_land && commit_sel[1]),
    .commit_inv_data (stage_mix),
    .wr_req          (wr_req),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .update_count    (),
    .skip_count      (),
    .busy            (busy),
    .hold            (),
    .slot_req        (),
    .weights         (),
    .factor          (),
    .clipped         ()
  );

  assign cancel = rst_n && commit_land && commit_sel[1];
  assign idle_load = !u_engine.busy && (u_engine.comp1_on || u_engine.comp2_on || u_engine.vec_on);

  always_ff @(posedge clk) begin
    cancel_d1 <= cancel;
    cancel_d2 <= cancel_d1;
    idle_load_d1 <= idle_load;
    run_d <= {run_d[0], rst_n};
  end

  assign idle_after_load = idle_load_d1 && &run_d;
  assign ok_slot = !(rst_n && busy && u_engine.update_age == 7'(RLS_SLOT - 1))
                   || u_engine.update_end;
  assign ok_window = !(wr_grant && window);
  assign ok_cancel = !(cancel_d1 || cancel_d2) || !busy;
  assign ok_idle_load = !idle_load_d1
                        || (!u_engine.busy && !u_engine.comp1_on && !u_engine.comp2_on
                            && !u_engine.vec_on);

endmodule
