// Coefficient bank behind its own clock gate
module eq_tile_bank #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             load,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] coef_in,
  output logic [WIDTH-1:0] coef_out
);

  logic             bank_clk;
  logic [WIDTH-1:0] bank_coef;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_coef <= coef_in;
  end

  assign coef_out = bank_coef;

endmodule
