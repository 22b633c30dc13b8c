// Shadow write arbiter. One write bus feeds all sixteen shadow copies, from
// the reset set during core reset, from the staging set when a commit lands,
// or from the RLS engine for the inverse. Commits and engine writes wait out
// the swap window, and a commit wins over an engine write on the same edge.
module shadow_arbiter
  import bt_pkg::*;
(
  input  logic                       rst_n,
  input  logic                       window,

  // commit
  input  logic                       commit_due,
  input  logic [2:0]                 commit_sel,
  input  logic [COEF_FFE_BITS-1:0]   stage_ffe,
  input  logic [COEF_MIX_BITS-1:0]   stage_mix,
  input  logic [COEF_SLICE_BITS-1:0] stage_slice,
  output logic                       commit_land,

  // engine
  input  logic                       engine_req,
  input  logic [COEF_MIX_BITS-1:0]   engine_data,
  output logic                       engine_grant,

  // write bus
  output logic                       write_ffe,
  output logic                       write_mix,
  output logic                       write_slice,
  output logic [COEF_FFE_BITS-1:0]   bus_ffe,
  output logic [COEF_MIX_BITS-1:0]   bus_mix,
  output logic [COEF_SLICE_BITS-1:0] bus_slice
);

  // reset set
  function automatic logic [COEF_FFE_BITS-1:0] reset_ffe();
    logic [COEF_FFE_BITS-1:0] value;
    value = '0;
    for (int c = 0; c < COMPONENTS; c++) begin
      value[FFE_COEF_BITS*(FFE_TAPS*c + (FFE_TAPS-1)/2) +: FFE_COEF_BITS] = FFE_COEF_BITS'(64);
    end
    return value;
  endfunction

  function automatic logic [COEF_MIX_BITS-1:0] reset_mix();
    logic [COEF_MIX_BITS-1:0] value;
    value = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      value[MIX_COEF_BITS*(COMPONENTS*t + t) +: MIX_COEF_BITS] = MIX_COEF_BITS'(1024);
    end
    return value;
  endfunction

  function automatic logic [COEF_SLICE_BITS-1:0] reset_slice();
    logic [COEF_SLICE_BITS-1:0] value;
    value = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      value[THRESH_BITS*(3*t + 0) +: THRESH_BITS] = THRESH_BITS'(-64);
      value[THRESH_BITS*(3*t + 1) +: THRESH_BITS] = THRESH_BITS'(0);
      value[THRESH_BITS*(3*t + 2) +: THRESH_BITS] = THRESH_BITS'(64);
    end
    return value;
  endfunction

  localparam logic [COEF_FFE_BITS-1:0] RESET_FFE = reset_ffe();
  localparam logic [COEF_MIX_BITS-1:0] RESET_MIX = reset_mix();
  localparam logic [COEF_SLICE_BITS-1:0] RESET_SLICE = reset_slice();

  logic commit_mix;
  logic engine_data_sel;

  assign commit_land = commit_due && rst_n && !window;
  assign commit_mix = commit_land && commit_sel[1];
  assign engine_grant = engine_req && rst_n && !window && !commit_land;

  assign write_ffe = !rst_n || (commit_land && commit_sel[0]);
  assign write_mix = !rst_n || commit_mix || engine_grant;
  assign write_slice = !rst_n || (commit_land && commit_sel[2]);

  assign bus_ffe = rst_n ? stage_ffe : RESET_FFE;
  assign bus_slice = rst_n ? stage_slice : RESET_SLICE;

  // The inverse select leaves out the window and the reset, which only decide
  // whether the bus is written, to keep the wide fan-out off the late nets.
  assign engine_data_sel = engine_req && !commit_due;

  always_comb begin
    if (!rst_n)
      bus_mix = RESET_MIX;
    else if (engine_data_sel)
      bus_mix = engine_data;
    else
      bus_mix = stage_mix;
  end

endmodule
