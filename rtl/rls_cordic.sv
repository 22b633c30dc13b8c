// RLS engine micro-rotation on one pair: x + sigma * (y >>> n), y - sigma * (x >>> n), both saturated
module rls_cordic (
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  input  logic [3:0]         shift,
  input  logic               positive,
  output logic signed [15:0] x_next,
  output logic signed [15:0] y_next
);

  function automatic logic signed [15:0] sat16(input logic signed [16:0] v);
    if (v[16] != v[15]) begin
      return v[16] ? 16'sh8000 : 16'sh7fff;
    end
    return v[15:0];
  endfunction

  logic signed [15:0] x_shifted;
  logic signed [15:0] y_shifted;
  logic signed [16:0] x_sum;
  logic signed [16:0] y_sum;

  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;

  // sigma = -1 turns each addend into its complement plus one
  assign x_sum = 17'(x) + (17'(y_shifted) ^ {17{~positive}}) + {16'd0, ~positive};
  assign y_sum = 17'(y) + (17'(x_shifted) ^ {17{positive}}) + {16'd0, positive};

  assign x_next = sat16(x_sum);
  assign y_next = sat16(y_sum);

endmodule
