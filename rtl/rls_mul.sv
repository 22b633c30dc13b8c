// RLS engine multiplier lane: radix-4 Booth product left in carry-save form.
// The engine registers sum and carry and adds them in the next cycle, where
// the rounding add takes place anyway, so no carry chain is spent here.
module rls_mul (
  input  logic signed [18:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic               negate,
  output logic [34:0]        sum,
  output logic [34:0]        carry
);

  localparam int WIDTH = 35;
  localparam int DIGITS = 8;

  // Each row is stored with its sign bit inverted and no sign extension.
  // This constant, minus 2**19 at every row position, takes the extension
  // back out; the row negate bits fill its zero low bits.
  localparam logic [WIDTH-1:0] SIGN_FIX = 35'h5_5558_0000;

  function automatic logic [2*WIDTH-1:0] csa(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                             input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] s;
    logic [WIDTH-1:0] cy;
    s = a ^ b ^ c;
    cy = ((a & b) | (a & c) | (b & c)) << 1;
    return {s, cy};
  endfunction

  logic [16:0] recode;
  logic [WIDTH-1:0] rows [DIGITS + 1];

  assign recode = {multiplier, 1'b0};

  // partial products
  always_comb begin
    logic [WIDTH-1:0] fix;
    fix = SIGN_FIX;
    for (int k = 0; k < DIGITS; k++) begin
      logic one;
      logic two;
      logic neg;
      logic [19:0] magnitude;
      logic [19:0] partial;
      one = recode[2*k+1] ^ recode[2*k];
      two = (recode[2*k+2] & ~recode[2*k+1] & ~recode[2*k]) | (~recode[2*k+2] & recode[2*k+1] & recode[2*k]);
      neg = recode[2*k+2] ^ negate;
      if (one) begin
        magnitude = {multiplicand[18], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      partial = neg ? ~magnitude : magnitude;
      rows[k] = WIDTH'({~partial[19], partial[18:0]}) << (2 * k);
      fix[2*k] = neg;
    end
    rows[DIGITS] = fix;
  end

  // carry-save tree, nine rows to two in four levels
  logic [WIDTH-1:0] l1 [6];
  logic [WIDTH-1:0] l2 [4];
  logic [WIDTH-1:0] l3 [3];

  assign {l1[0], l1[1]} = csa(rows[0], rows[1], rows[2]);
  assign {l1[2], l1[3]} = csa(rows[3], rows[4], rows[5]);
  assign {l1[4], l1[5]} = csa(rows[6], rows[7], rows[8]);

  assign {l2[0], l2[1]} = csa(l1[0], l1[1], l1[2]);
  assign {l2[2], l2[3]} = csa(l1[3], l1[4], l1[5]);

  assign {l3[0], l3[1]} = csa(l2[0], l2[1], l2[2]);
  assign l3[2] = l2[3];

  assign {sum, carry} = csa(l3[0], l3[1], l3[2]);

endmodule
