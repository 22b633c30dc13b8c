// Four-state model of the library's integrated clock gate for the reset check
//
// The design's model (rtl/ICGx1_ASAP7_75t_R.sv) passes an unknown enable on
// to the gated clock, and a 0 to X edge loads every register behind it, as if
// the gate had opened. Silicon may open it or not. This model takes the other
// case: a gated clock whose held enable is not a known 1 gives no edge, so a
// register behind it becomes known only on an edge whose enable is known.
// Registers that a reset leaves unknown under this model stay unknown in
// silicon on some power-ups.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = (enable_held === 1'b1) ? CLK : 1'b0;

endmodule
