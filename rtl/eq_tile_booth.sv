// Radix-4 Booth partial products of one signed product
//
// The coefficient is recoded into digits of -2 to 2, and each digit selects
// the data, twice the data or zero, inverted for a negative digit. The sign
// bit of every row is inverted so that no sign extension is needed, and the
// constant that this leaves is added after the tree (booth_bias). The +1 of a
// negative digit is one more bit at the digit's weight. The bits come out in
// column order, as eq_tile_pkg places them.
module eq_tile_booth
  import eq_tile_pkg::*;
#(
  parameter int COEF_BITS = 8,
  parameter int DATA_BITS = 6,
  parameter int WIDTH     = 17
) (
  input  logic [COEF_BITS-1:0]                                  coef,
  input  logic [DATA_BITS-1:0]                                  data,
  output logic [booth_offset(COEF_BITS, DATA_BITS, WIDTH)-1:0]  bits
);

  localparam int DIGITS = COEF_BITS / 2;
  localparam int ROW_BITS = DATA_BITS + 1;

  logic [COEF_BITS:0]  coef_padded;
  logic [ROW_BITS-1:0] data_once;
  logic [ROW_BITS-1:0] data_twice;

  assign coef_padded = {coef, 1'b0};
  assign data_once = {data[DATA_BITS-1], data};
  assign data_twice = {data, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic                one;
    logic                two;
    logic                neg;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] selected;

    // recode bits 2k+1, 2k and 2k-1
    assign one = coef_padded[2*k+1] ^ coef_padded[2*k];
    assign two = (coef_padded[2*k+2] & ~coef_padded[2*k+1] & ~coef_padded[2*k])
               | (~coef_padded[2*k+2] & coef_padded[2*k+1] & coef_padded[2*k]);
    assign neg = coef_padded[2*k+2];

    // select and invert
    assign magnitude = ({ROW_BITS{one}} & data_once) | ({ROW_BITS{two}} & data_twice);
    assign selected = magnitude ^ {ROW_BITS{neg}};

    // place the row, sign bit inverted
    for (genvar b = 0; b < ROW_BITS; b++) begin : g_bit
      localparam int PLACE = booth_offset(COEF_BITS, DATA_BITS, 2 * k + b)
                           + booth_row_place(DATA_BITS, 2 * k + b, k);
      if (b == ROW_BITS - 1) begin : g_sign
        assign bits[PLACE] = ~selected[b];
      end else begin : g_value
        assign bits[PLACE] = selected[b];
      end
    end

    // negation carry, last in its column
    localparam int CARRY_PLACE = booth_offset(COEF_BITS, DATA_BITS, 2 * k)
                               + booth_row_place(DATA_BITS, 2 * k, DIGITS);
    assign bits[CARRY_PLACE] = neg;
  end

endmodule
