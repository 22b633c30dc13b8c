// One shadow copy of the coefficient set, placed beside its tile. Each group
// sits behind its own clock gate, enabled by the arbiter's write strobes.
module coef_shadow
  import bt_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       write_ffe,
  input  logic                       write_mix,
  input  logic                       write_slice,
  input  logic [COEF_FFE_BITS-1:0]   bus_ffe,
  input  logic [COEF_MIX_BITS-1:0]   bus_mix,
  input  logic [COEF_SLICE_BITS-1:0] bus_slice,
  output logic [COEF_FFE_BITS-1:0]   coef_ffe,
  output logic [COEF_MIX_BITS-1:0]   coef_mix,
  output logic [COEF_SLICE_BITS-1:0] coef_slice
);

  logic clk_ffe;
  logic clk_mix;
  logic clk_slice;

  logic [COEF_FFE_BITS-1:0]   shadow_ffe_n;
  logic [COEF_MIX_BITS-1:0]   shadow_mix_n;
  logic [COEF_SLICE_BITS-1:0] shadow_slice_n;

  clock_gate u_gate_ffe (
    .clk         (clk),
    .enable      (write_ffe),
    .test_enable (test_enable),
    .gated_clk   (clk_ffe)
  );

  clock_gate u_gate_mix (
    .clk         (clk),
    .enable      (write_mix),
    .test_enable (test_enable),
    .gated_clk   (clk_mix)
  );

  clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (write_slice),
    .test_enable (test_enable),
    .gated_clk   (clk_slice)
  );

  // The library's flip-flops have only an inverted output, so we keep every
  // bit inverted. The inversion then sits once on the shared bus instead of
  // after each bit of each copy. The reset set arrives on the bus, so these
  // registers need no reset.
  always_ff @(posedge clk_ffe) begin
    shadow_ffe_n <= ~bus_ffe;
  end

  always_ff @(posedge clk_mix) begin
    shadow_mix_n <= ~bus_mix;
  end

  always_ff @(posedge clk_slice) begin
    shadow_slice_n <= ~bus_slice;
  end

  assign coef_ffe = ~shadow_ffe_n;
  assign coef_mix = ~shadow_mix_n;
  assign coef_slice = ~shadow_slice_n;

endmodule
