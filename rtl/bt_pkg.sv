// Blackthorn-SVR shared constants
package bt_pkg;

  // FFE size, set from the first synthesis (7 to 11 allowed)
  localparam int FFE_TAPS = 11;

  localparam int COMPONENTS = 3;
  localparam int TRIBUTARIES = 3;
  localparam int TILES = 16;
  localparam int SAMPLES = 32;
  localparam int SAMPLE_BITS = 6;
  localparam int HISTORY = FFE_TAPS - 2;

  // formats
  localparam int FFE_COEF_BITS = 8;
  localparam int FFE_OUT_BITS = 10;
  localparam int FFE_SHIFT = 3;
  localparam int MIX_COEF_BITS = 12;
  localparam int MIX_SHIFT = 11;
  localparam int SOFT_BITS = 8;
  localparam int THRESH_BITS = 8;

  // coefficient set widths for one tile
  localparam int COEF_FFE_BITS = COMPONENTS * FFE_TAPS * FFE_COEF_BITS;
  localparam int COEF_MIX_BITS = TRIBUTARIES * COMPONENTS * MIX_COEF_BITS;
  localparam int COEF_SLICE_BITS = TRIBUTARIES * 3 * THRESH_BITS;
  localparam int WINDOW_BITS = COMPONENTS * FFE_TAPS * SAMPLE_BITS;

  // swap window: bank loads at 0, 2 and 3 edges after the strobe
  localparam int SWAP_WINDOW = 4;
  localparam int SWAP_MIN_PERIOD = SWAP_WINDOW + 1;

  // RLS engine
  localparam int RLS_TILE = 13;
  localparam int RLS_SLOT = 64;
  localparam int LAMBDA_INV = 33027;
  localparam int KINV = 39797;
  localparam int CORDIC_STEPS = 14;

  // scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 15;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + 1;

endpackage
