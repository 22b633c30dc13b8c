// Polarization inverse, first half, for one tributary
//
// Each of the three products m[t][c] * y[c] is formed as Booth bits on the
// inverse coefficient, and all bits are reduced to three carry-save rows.
// The mix register holds only the bits of those rows that can be nonzero,
// and the rows are rebuilt from it for the slicer.
module eq_tile_mix
  import bt_pkg::*;
  import eq_tile_pkg::*;
#(
  parameter int ACC_BITS = 23
) (
  input  logic                                    mix_clk,
  input  logic [COMPONENTS*FFE_OUT_BITS-1:0]      y,
  input  logic [COMPONENTS*MIX_COEF_BITS-1:0]     coefs,
  output logic [2:0][ACC_BITS-1:0]                sums
);

  localparam int PRODUCT_BITS = booth_offset(MIX_COEF_BITS, FFE_OUT_BITS, ACC_BITS);
  localparam int LEVELS = tree_levels(COMPONENTS, MIX_COEF_BITS, FFE_OUT_BITS, ACC_BITS, 3);
  localparam int HELD_BITS = tree_offset(COMPONENTS, MIX_COEF_BITS, FFE_OUT_BITS, ACC_BITS, 3, LEVELS, ACC_BITS);

  logic [COMPONENTS-1:0][PRODUCT_BITS-1:0] products;
  logic [HELD_BITS-1:0]                    reduced;
  logic [HELD_BITS-1:0]                    mix_columns;

  // Booth bits
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    eq_tile_booth #(
      .COEF_BITS(MIX_COEF_BITS),
      .DATA_BITS(FFE_OUT_BITS),
      .WIDTH    (ACC_BITS)
    ) u_booth (
      .coef(coefs[MIX_COEF_BITS*c +: MIX_COEF_BITS]),
      .data(y[FFE_OUT_BITS*c +: FFE_OUT_BITS]),
      .bits(products[c])
    );
  end

  // carry-save reduction
  eq_tile_csa_tree #(
    .PRODUCTS (COMPONENTS),
    .COEF_BITS(MIX_COEF_BITS),
    .DATA_BITS(FFE_OUT_BITS),
    .WIDTH    (ACC_BITS),
    .ROWS_OUT (3)
  ) u_tree (
    .products(products),
    .reduced (reduced)
  );

  always_ff @(posedge mix_clk) begin
    mix_columns <= reduced;
  end

  // columns back to rows
  for (genvar j = 0; j < ACC_BITS; j++) begin : g_column
    localparam int HEIGHT_HELD = tree_figure(COMPONENTS, MIX_COEF_BITS, FFE_OUT_BITS, ACC_BITS, 3, LEVELS, j, HEIGHT);
    localparam int BASE = tree_offset(COMPONENTS, MIX_COEF_BITS, FFE_OUT_BITS, ACC_BITS, 3, LEVELS, j);
    for (genvar r = 0; r < 3; r++) begin : g_row
      if (r < HEIGHT_HELD) begin : g_bit
        assign sums[r][j] = mix_columns[BASE + r];
      end else begin : g_empty
        assign sums[r][j] = 1'b0;
      end
    end
  end

endmodule
