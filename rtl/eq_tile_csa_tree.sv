// Carry-save reduction of a sum of Booth products
//
// The bits of all products are gathered by column and reduced level by level
// with full and half adders until no column is taller than ROWS_OUT, so the
// caller sets how much of the tree a stage holds. eq_tile_pkg gives the
// height of every column at every level and the adders that each level uses.
// Within a column the sums of the full adders come first, then those of the
// half adders, the bits passed on, and last the carries from the column below.
// The sum is taken modulo 2**WIDTH, and carries out of the top column are
// dropped.
module eq_tile_csa_tree
  import eq_tile_pkg::*;
#(
  parameter int PRODUCTS  = 9,
  parameter int COEF_BITS = 8,
  parameter int DATA_BITS = 6,
  parameter int WIDTH     = 17,
  parameter int ROWS_OUT  = 5
) (
  input  logic [PRODUCTS-1:0][booth_offset(COEF_BITS, DATA_BITS, WIDTH)-1:0] products,
  output logic [tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT,
                            tree_levels(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT), WIDTH)-1:0] reduced
);

  localparam int LEVELS = tree_levels(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, WIDTH)-1:0] bits;

    if (l == 0) begin : g_gather
      // products side by side in each column
      for (genvar j = 0; j < WIDTH; j++) begin : g_column
        localparam int SHARE = booth_height(COEF_BITS, DATA_BITS, j);
        localparam int BASE = tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, 0, j);
        localparam int SOURCE = booth_offset(COEF_BITS, DATA_BITS, j);
        for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
          if (SHARE > 0) begin : g_bits
            assign bits[BASE + p * SHARE +: SHARE] = products[p][SOURCE +: SHARE];
          end
        end
      end
    end else begin : g_reduce
      for (genvar j = 0; j < WIDTH; j++) begin : g_column
        localparam int HEIGHT_IN = tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l - 1, j, HEIGHT);
        localparam int FULL = tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j, FULL_ADDERS);
        localparam int HALF = tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j, HALF_ADDERS);
        localparam int PASSED = HEIGHT_IN - 3 * FULL - 2 * HALF;
        localparam int IN = tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l - 1, j);
        localparam int OUT = tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j);

        // where the carries land in the column above
        localparam int ABOVE_HEIGHT_IN = (j + 1 < WIDTH)
                                       ? tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l - 1, j + 1, HEIGHT) : 0;
        localparam int ABOVE_FULL = (j + 1 < WIDTH)
                                  ? tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j + 1, FULL_ADDERS) : 0;
        localparam int ABOVE_HALF = (j + 1 < WIDTH)
                                  ? tree_figure(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j + 1, HALF_ADDERS) : 0;
        localparam int CARRY_BASE = ((j + 1 < WIDTH)
                                  ? tree_offset(PRODUCTS, COEF_BITS, DATA_BITS, WIDTH, ROWS_OUT, l, j + 1) : 0)
                                  + ABOVE_HEIGHT_IN - 2 * ABOVE_FULL - ABOVE_HALF;

        // full adders
        for (genvar g = 0; g < FULL; g++) begin : g_full
          logic a;
          logic b;
          logic c;
          assign a = g_level[l-1].bits[IN + 3 * g];
          assign b = g_level[l-1].bits[IN + 3 * g + 1];
          assign c = g_level[l-1].bits[IN + 3 * g + 2];
          assign bits[OUT + g] = a ^ b ^ c;
          if (j + 1 < WIDTH) begin : g_carry
            assign bits[CARRY_BASE + g] = (a & b) | (a & c) | (b & c);
          end
        end

        // half adders
        for (genvar g = 0; g < HALF; g++) begin : g_half
          logic a;
          logic b;
          assign a = g_level[l-1].bits[IN + 3 * FULL + 2 * g];
          assign b = g_level[l-1].bits[IN + 3 * FULL + 2 * g + 1];
          assign bits[OUT + FULL + g] = a ^ b;
          if (j + 1 < WIDTH) begin : g_carry
            assign bits[CARRY_BASE + FULL + g] = a & b;
          end
        end

        // bits passed on
        if (PASSED > 0) begin : g_pass
          assign bits[OUT + FULL + HALF +: PASSED] = g_level[l-1].bits[IN + 3 * FULL + 2 * HALF +: PASSED];
        end
      end
    end
  end

  assign reduced = g_level[LEVELS].bits;

endmodule
