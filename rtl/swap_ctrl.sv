// Swap strobe generator. The strobe is high for one cycle every period
// cycles, and a committed period restarts the count so that the tiles first
// sample the strobe exactly period edges after the commit lands. The delay
// taps mark the edges after the strobe, and window covers the three edges
// (E, E + 1, E + 2) on which shadow writes must wait.
module swap_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] period,
  input  logic        restart,
  output logic        swap,
  output logic        swap_d3,
  output logic        window
);

  logic [15:0] count;
  logic        strobe;
  logic        swap_d1;
  logic        swap_d2;

  assign strobe = (period != 16'd0) && (count == period);

  // count is 2 after the restart edge, so the strobe register rises on the
  // edge period - 1 later and the tiles sample it one edge after that
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 16'd1;
    else if (restart)
      count <= 16'd2;
    else if (count == period)
      count <= 16'd1;
    else
      count <= count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
      swap_d1 <= 1'b0;
      swap_d2 <= 1'b0;
      swap_d3 <= 1'b0;
      window <= 1'b0;
    end else begin
      swap <= strobe;
      swap_d1 <= swap;
      swap_d2 <= swap_d1;
      swap_d3 <= swap_d2;
      window <= strobe || swap || swap_d1;
    end
  end

  // checks
  window_taps: assert property (@(posedge clk) disable iff (!rst_n)
    window == (swap || swap_d1 || swap_d2));

  legal_period: assert property (@(posedge clk) disable iff (!rst_n)
    period == 16'd0 || period >= 16'(bt_pkg::SWAP_MIN_PERIOD));

endmodule
