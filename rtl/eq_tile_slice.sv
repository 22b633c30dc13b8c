// Slicer of one tributary
//
// The three carry-save rows of the mix stage are added with the Booth
// constant, rounded by MIX_SHIFT with ties to even and saturated to a soft
// value, which is compared with the three thresholds. The count of thresholds
// met is sent Gray coded.
module eq_tile_slice
  import bt_pkg::*;
  import eq_tile_pkg::*;
#(
  parameter int ACC_BITS = 23
) (
  input  logic                        slice_clk,
  input  logic [2:0][ACC_BITS-1:0]    sums,
  input  logic [3*THRESH_BITS-1:0]    thresholds,
  output logic [1:0]                  decision
);

  localparam int ROUNDED_BITS = ACC_BITS - MIX_SHIFT;
  localparam logic [ACC_BITS-1:0] BIAS = ACC_BITS'(booth_bias(COMPONENTS, MIX_COEF_BITS, FFE_OUT_BITS, MIX_SHIFT));

  logic [ACC_BITS-1:0]          total;
  logic                         tie;
  logic [ROUNDED_BITS-1:0]      rounded;
  logic                         overflow;
  logic signed [SOFT_BITS-1:0]  soft_value;
  logic [2:0]                   above;
  logic [1:0]                   slice_dec;

  // final add
  assign total = sums[0] + sums[1] + sums[2] + BIAS;

  // round half to even, saturate
  assign tie = total[MIX_SHIFT-1:0] == '0;
  assign rounded = {total[ACC_BITS-1:MIX_SHIFT+1], total[MIX_SHIFT] & ~tie};
  assign overflow = rounded[ROUNDED_BITS-1:SOFT_BITS-1] != {(ROUNDED_BITS - SOFT_BITS + 1){rounded[ROUNDED_BITS-1]}};
  assign soft_value = overflow ? {rounded[ROUNDED_BITS-1], {(SOFT_BITS - 1){~rounded[ROUNDED_BITS-1]}}}
                         : rounded[SOFT_BITS-1:0];

  // thresholds, in any order
  for (genvar l = 0; l < 3; l++) begin : g_threshold
    assign above[l] = soft_value >= $signed(thresholds[THRESH_BITS*l +: THRESH_BITS]);
  end

  // level 0 to 3 as 00, 01, 11, 10
  always_ff @(posedge slice_clk) begin
    slice_dec[1] <= (above[0] & above[1]) | (above[0] & above[2]) | (above[1] & above[2]);
    slice_dec[0] <= (above[0] | above[1] | above[2]) & ~(above[0] & above[1] & above[2]);
  end

  assign decision = slice_dec;

endmodule
