// Feed-forward equalizer of one Stokes component
//
// The ffe_a stage forms the Booth bits of every tap and reduces them to a few
// carry-save rows, and holds only the bits of those rows that can be nonzero.
// The ffe_b stage adds the rows and the Booth constant, rounds by FFE_SHIFT to
// the nearest value with ties to even and saturates to FFE_OUT_BITS. The
// constant carries a half LSB, so the rounding after the add only has to
// clear the last bit on an exact tie.
module eq_tile_ffe
  import bt_pkg::*;
  import eq_tile_pkg::*;
(
  input  logic                                ffe_a_clk,
  input  logic                                ffe_b_clk,
  input  logic [FFE_TAPS*SAMPLE_BITS-1:0]     samples,
  input  logic [FFE_TAPS*FFE_COEF_BITS-1:0]   coefs,
  output logic [FFE_OUT_BITS-1:0]             y
);

  // sum of up to FFE_TAPS products of 2**(FFE_COEF_BITS+SAMPLE_BITS-2), and the half LSB
  localparam int PRODUCT_MAX = 2 ** (FFE_COEF_BITS + SAMPLE_BITS - 2);
  localparam int ACC_BITS = $clog2(FFE_TAPS * PRODUCT_MAX + 2 ** (FFE_SHIFT - 1) + 1) + 1;
  localparam int ROUNDED_BITS = ACC_BITS - FFE_SHIFT;

  // Four rows leave ffe_a and ffe_b about equally deep at 7 to 11 taps.
  localparam int ROWS = 4;

  localparam int PRODUCT_BITS = booth_offset(FFE_COEF_BITS, SAMPLE_BITS, ACC_BITS);
  localparam int LEVELS = tree_levels(FFE_TAPS, FFE_COEF_BITS, SAMPLE_BITS, ACC_BITS, ROWS);
  localparam int HELD_BITS = tree_offset(FFE_TAPS, FFE_COEF_BITS, SAMPLE_BITS, ACC_BITS, ROWS, LEVELS, ACC_BITS);
  localparam logic [ACC_BITS-1:0] BIAS = ACC_BITS'(booth_bias(FFE_TAPS, FFE_COEF_BITS, SAMPLE_BITS, FFE_SHIFT));

  logic [FFE_TAPS-1:0][PRODUCT_BITS-1:0] products;
  logic [HELD_BITS-1:0]                  reduced;
  logic [HELD_BITS-1:0]                  ffe_a_columns;
  logic [ROWS-1:0][ACC_BITS-1:0]         rows;
  logic [ACC_BITS-1:0]                   total;
  logic                                  tie;
  logic [ROUNDED_BITS-1:0]               rounded;
  logic                                  overflow;
  logic [FFE_OUT_BITS-1:0]               saturated;
  logic [FFE_OUT_BITS-1:0]               ffe_b_y;

  // Booth bits
  for (genvar i = 0; i < FFE_TAPS; i++) begin : g_tap
    eq_tile_booth #(
      .COEF_BITS(FFE_COEF_BITS),
      .DATA_BITS(SAMPLE_BITS),
      .WIDTH    (ACC_BITS)
    ) u_booth (
      .coef(coefs[FFE_COEF_BITS*i +: FFE_COEF_BITS]),
      .data(samples[SAMPLE_BITS*i +: SAMPLE_BITS]),
      .bits(products[i])
    );
  end

  // first carry-save levels
  eq_tile_csa_tree #(
    .PRODUCTS (FFE_TAPS),
    .COEF_BITS(FFE_COEF_BITS),
    .DATA_BITS(SAMPLE_BITS),
    .WIDTH    (ACC_BITS),
    .ROWS_OUT (ROWS)
  ) u_tree (
    .products(products),
    .reduced (reduced)
  );

  always_ff @(posedge ffe_a_clk) begin
    ffe_a_columns <= reduced;
  end

  // columns back to rows
  for (genvar j = 0; j < ACC_BITS; j++) begin : g_column
    localparam int HEIGHT_HELD = tree_figure(FFE_TAPS, FFE_COEF_BITS, SAMPLE_BITS, ACC_BITS, ROWS, LEVELS, j, HEIGHT);
    localparam int BASE = tree_offset(FFE_TAPS, FFE_COEF_BITS, SAMPLE_BITS, ACC_BITS, ROWS, LEVELS, j);
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (r < HEIGHT_HELD) begin : g_bit
        assign rows[r][j] = ffe_a_columns[BASE + r];
      end else begin : g_empty
        assign rows[r][j] = 1'b0;
      end
    end
  end

  // final add
  always_comb begin
    total = BIAS;
    for (int r = 0; r < ROWS; r++) begin
      total = total + rows[r];
    end
  end

  // round half to even, saturate
  assign tie = total[FFE_SHIFT-1:0] == '0;
  assign rounded = {total[ACC_BITS-1:FFE_SHIFT+1], total[FFE_SHIFT] & ~tie};
  assign overflow = rounded[ROUNDED_BITS-1:FFE_OUT_BITS-1] != {(ROUNDED_BITS - FFE_OUT_BITS + 1){rounded[ROUNDED_BITS-1]}};
  assign saturated = overflow ? {rounded[ROUNDED_BITS-1], {(FFE_OUT_BITS - 1){~rounded[ROUNDED_BITS-1]}}}
                              : rounded[FFE_OUT_BITS-1:0];

  always_ff @(posedge ffe_b_clk) begin
    ffe_b_y <= saturated;
  end

  assign y = ffe_b_y;

endmodule
