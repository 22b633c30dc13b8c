// Shapes of the Booth carry-save trees of the tile
//
// A sum of Booth products is kept as columns of bits: column j holds every
// bit of weight 2**j, and no column holds a bit that is always zero. These
// functions give the height of each column, before and after each level of
// the reduction, so that the tree and the stage registers around it agree on
// where every bit sits. The reduction follows Dadda: each level brings every
// column down to a target height with as few adders as it takes.
package eq_tile_pkg;

  localparam int MAX_COLUMNS = 32;
  localparam int MAX_LEVELS = 16;

  localparam int HEIGHT = 0;
  localparam int FULL_ADDERS = 1;
  localparam int HALF_ADDERS = 2;

  // bits of one product in a column: the Booth rows that cover it, then the negation carry
  function automatic int booth_height(int coef_bits, int data_bits, int column);
    int count;
    count = 0;
    for (int k = 0; k < coef_bits / 2; k++) begin
      if (column >= 2 * k && column <= 2 * k + data_bits) begin
        count = count + 1;
      end
    end
    if (column % 2 == 0 && column / 2 < coef_bits / 2) begin
      count = count + 1;
    end
    return count;
  endfunction

  // bits of one product below a column
  function automatic int booth_offset(int coef_bits, int data_bits, int column);
    int count;
    count = 0;
    for (int j = 0; j < column; j++) begin
      count = count + booth_height(coef_bits, data_bits, j);
    end
    return count;
  endfunction

  // place of Booth row k among the bits of one product in a column
  function automatic int booth_row_place(int data_bits, int column, int row);
    int count;
    count = 0;
    for (int k = 0; k < row; k++) begin
      if (column >= 2 * k && column <= 2 * k + data_bits) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // constant of a sum of Booth products: the inverted sign bits of every row, and the rounding half
  function automatic int booth_bias(int products, int coef_bits, int data_bits, int round_shift);
    int total;
    total = 2 ** (round_shift - 1);
    for (int k = 0; k < coef_bits / 2; k++) begin
      total = total - products * 2 ** (2 * k + data_bits);
    end
    return total;
  endfunction

  // Dadda targets grow by half from the height that the stage hands on
  function automatic int level_target(int rows_out, int first_height, int level);
    int targets [MAX_LEVELS];
    int count;
    int target;
    count = 0;
    target = rows_out;
    while (target < first_height && count < MAX_LEVELS) begin
      targets[count] = target;
      count = count + 1;
      target = target * 3 / 2;
    end
    if (level > count) begin
      return rows_out;
    end
    return targets[count-level];
  endfunction

  // height, full adders or half adders of a column at a level of the tree
  function automatic int tree_figure(int products, int coef_bits, int data_bits, int width, int rows_out,
                                     int level, int column, int figure);
    int heights [MAX_COLUMNS];
    int full [MAX_COLUMNS];
    int half [MAX_COLUMNS];
    int first_height;
    int target;
    int carries;
    int excess;
    int result;
    first_height = 0;
    for (int j = 0; j < MAX_COLUMNS; j++) begin
      heights[j] = 0;
      full[j] = 0;
      half[j] = 0;
      if (j < width) begin
        heights[j] = products * booth_height(coef_bits, data_bits, j);
      end
      if (heights[j] > first_height) begin
        first_height = heights[j];
      end
    end
    for (int l = 1; l <= level; l++) begin
      target = level_target(rows_out, first_height, l);
      carries = 0;
      for (int j = 0; j < width; j++) begin
        excess = heights[j] + carries - target;
        full[j] = 0;
        half[j] = 0;
        if (excess > 0) begin
          full[j] = excess / 2;
          if (full[j] > heights[j] / 3) begin
            full[j] = heights[j] / 3;
          end
          half[j] = excess - 2 * full[j];
          if (half[j] > (heights[j] - 3 * full[j]) / 2) begin
            half[j] = (heights[j] - 3 * full[j]) / 2;
          end
        end
        heights[j] = heights[j] - 2 * full[j] - half[j] + carries;
        carries = full[j] + half[j];
      end
    end
    result = 0;
    for (int j = 0; j < width; j++) begin
      if (j == column) begin
        result = heights[j];
        if (figure == FULL_ADDERS) begin
          result = full[j];
        end
        if (figure == HALF_ADDERS) begin
          result = half[j];
        end
      end
    end
    return result;
  endfunction

  // levels until no column is taller than rows_out
  function automatic int tree_levels(int products, int coef_bits, int data_bits, int width, int rows_out);
    int levels;
    int tallest;
    levels = 0;
    tallest = rows_out + 1;
    while (tallest > rows_out && levels < MAX_LEVELS) begin
      tallest = 0;
      for (int j = 0; j < width; j++) begin
        if (tree_figure(products, coef_bits, data_bits, width, rows_out, levels, j, HEIGHT) > tallest) begin
          tallest = tree_figure(products, coef_bits, data_bits, width, rows_out, levels, j, HEIGHT);
        end
      end
      if (tallest > rows_out) begin
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  // bits of a level below a column
  function automatic int tree_offset(int products, int coef_bits, int data_bits, int width, int rows_out,
                                     int level, int column);
    int count;
    count = 0;
    for (int j = 0; j < column; j++) begin
      count = count + tree_figure(products, coef_bits, data_bits, width, rows_out, level, j, HEIGHT);
    end
    return count;
  endfunction

endpackage
