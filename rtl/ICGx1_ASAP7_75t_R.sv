// Simulation model of the library's integrated clock gate
//
// Synthesis takes the library cell of this name in place of the text, so the
// body below only serves simulation. The enable is held in a latch that is
// open while the clock is low, so the gated clock never glitches.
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

  assign GCLK = CLK & enable_held;

endmodule
