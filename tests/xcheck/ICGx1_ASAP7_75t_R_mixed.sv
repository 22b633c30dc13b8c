// Four-state model of the library's integrated clock gate for the reset check
//
// Between the design's model (rtl/ICGx1_ASAP7_75t_R.sv), where an unknown
// enable passes a 0 to X edge, and the strict model, where it passes none,
// silicon resolves an unknown enable one cycle at a time: a gate may open on
// some of those edges and stay shut on others. This model takes that case.
// Each time the latch closes on an enable that is not known, the gate draws
// whether it opens from a pseudo-random sequence of its own, seeded from the
// run's seed (package xcheck_seed_pkg) and the gate's place among the
// instances. A known enable behaves as in the library cell. The gated clock
// is always known, so a register behind it takes D on the edges where the
// gate opened and holds on the others.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;
  logic gate_open = 1'b0;
  logic [31:0] draw;

  initial begin
    draw = xcheck_seed_pkg::next_gate_seed();
  end

  // the latch is transparent while the clock is low; the last value it took
  // decides the next high phase
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_held = ENA | SE;
      if (enable_held === 1'b1) begin
        gate_open = 1'b1;
      end else if (enable_held === 1'b0) begin
        gate_open = 1'b0;
      end else begin
        draw = {draw[30:0], draw[31] ^ draw[21] ^ draw[1] ^ draw[0]};
        gate_open = draw[0];
      end
    end
  end

  assign GCLK = CLK & gate_open;

endmodule
