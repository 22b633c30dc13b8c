// Reset synchronizer: asserts with the pin, releases after two clock edges.
// In test mode the output follows the pin so that scan can control the reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
