// Equalizer tile: one symbol of every tributary per core cycle
//
// The tile runs the FFE of each Stokes component in two stages (ffe_a and
// ffe_b), the 3x3 polarization inverse in the mix stage and the slicer in the
// slice stage. A valid bit and the swap strobe travel beside the data. Every
// stage clock is gated by the valid bit of the word entering it, so outputs
// hold their last valid value, and each coefficient bank loads through its own
// clock gate when the first word of a new set reaches the stage that uses it.
module eq_tile
  import bt_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic [WINDOW_BITS-1:0]                smp_data,
  input  logic                                  smp_valid,
  input  logic                                  swap,
  input  logic [COEF_FFE_BITS-1:0]              coef_ffe,
  input  logic [COEF_MIX_BITS-1:0]              coef_mix,
  input  logic [COEF_SLICE_BITS-1:0]            coef_slice,
  output logic [2*TRIBUTARIES-1:0]              dec_data,
  output logic [COMPONENTS*FFE_OUT_BITS-1:0]    ffe_y,
  input  logic                                  scan_en,
  // scan chains are stitched in the layout, and test_mode has no use here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  test_mode,
  input  logic [TILE_CHAINS-1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]                scan_out
);

  localparam int MIX_PRODUCT_MAX = 2 ** (MIX_COEF_BITS + FFE_OUT_BITS - 2);
  localparam int MIX_ACC_BITS = $clog2(COMPONENTS * MIX_PRODUCT_MAX + 2 ** (MIX_SHIFT - 1) + 1) + 1;
  localparam int FFE_TAP_BITS = FFE_TAPS * SAMPLE_BITS;
  localparam int FFE_COEF_ROW = FFE_TAPS * FFE_COEF_BITS;
  localparam int MIX_COEF_ROW = COMPONENTS * MIX_COEF_BITS;
  localparam int SLICE_COEF_ROW = 3 * THRESH_BITS;

  logic ffe_a_valid;
  logic ffe_a_swap;
  logic ffe_b_valid;
  logic ffe_b_swap;
  logic mix_valid;
  logic mix_swap;

  logic ffe_a_clk;
  logic ffe_b_clk;
  logic mix_clk;
  logic slice_clk;

  logic [COEF_FFE_BITS-1:0]   active_ffe;
  logic [COEF_MIX_BITS-1:0]   active_mix;
  logic [COEF_SLICE_BITS-1:0] active_slice;

  logic [TRIBUTARIES-1:0][2:0][MIX_ACC_BITS-1:0] mix_sums;

  // valid and swap delay lines
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ffe_a_valid <= 1'b0;
      ffe_a_swap <= 1'b0;
      ffe_b_valid <= 1'b0;
      ffe_b_swap <= 1'b0;
      mix_valid <= 1'b0;
      mix_swap <= 1'b0;
    end else begin
      ffe_a_valid <= smp_valid;
      ffe_a_swap <= swap;
      ffe_b_valid <= ffe_a_valid;
      ffe_b_swap <= ffe_a_swap;
      mix_valid <= ffe_b_valid;
      mix_swap <= ffe_b_swap;
    end
  end

  // coefficient banks, loaded 0, 2 and 3 edges after the swap strobe
  eq_tile_bank #(
    .WIDTH(COEF_FFE_BITS)
  ) u_bank_ffe (
    .clk     (core_clk),
    .load    (swap | ~core_rst_n),
    .scan_en (scan_en),
    .coef_in (coef_ffe),
    .coef_out(active_ffe)
  );

  eq_tile_bank #(
    .WIDTH(COEF_MIX_BITS)
  ) u_bank_inverse (
    .clk     (core_clk),
    .load    (ffe_b_swap | ~core_rst_n),
    .scan_en (scan_en),
    .coef_in (coef_mix),
    .coef_out(active_mix)
  );

  eq_tile_bank #(
    .WIDTH(COEF_SLICE_BITS)
  ) u_bank_threshold (
    .clk     (core_clk),
    .load    (mix_swap | ~core_rst_n),
    .scan_en (scan_en),
    .coef_in (coef_slice),
    .coef_out(active_slice)
  );

  // stage clocks, open for valid words only
  clock_gate u_gate_ffe_a (
    .clk        (core_clk),
    .enable     (smp_valid),
    .test_enable(scan_en),
    .gated_clk  (ffe_a_clk)
  );

  clock_gate u_gate_ffe_b (
    .clk        (core_clk),
    .enable     (ffe_a_valid),
    .test_enable(scan_en),
    .gated_clk  (ffe_b_clk)
  );

  clock_gate u_gate_mix (
    .clk        (core_clk),
    .enable     (ffe_b_valid),
    .test_enable(scan_en),
    .gated_clk  (mix_clk)
  );

  clock_gate u_gate_slice (
    .clk        (core_clk),
    .enable     (mix_valid),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  // FFE per component
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    eq_tile_ffe u_ffe (
      .ffe_a_clk(ffe_a_clk),
      .ffe_b_clk(ffe_b_clk),
      .samples  (smp_data[FFE_TAP_BITS*c +: FFE_TAP_BITS]),
      .coefs    (active_ffe[FFE_COEF_ROW*c +: FFE_COEF_ROW]),
      .y        (ffe_y[FFE_OUT_BITS*c +: FFE_OUT_BITS])
    );
  end

  // inverse and slicer per tributary
  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_tributary
    eq_tile_mix #(
      .ACC_BITS(MIX_ACC_BITS)
    ) u_mix (
      .mix_clk(mix_clk),
      .y      (ffe_y),
      .coefs  (active_mix[MIX_COEF_ROW*t +: MIX_COEF_ROW]),
      .sums   (mix_sums[t])
    );

    eq_tile_slice #(
      .ACC_BITS(MIX_ACC_BITS)
    ) u_slice (
      .slice_clk (slice_clk),
      .sums      (mix_sums[t]),
      .thresholds(active_slice[SLICE_COEF_ROW*t +: SLICE_COEF_ROW]),
      .decision  (dec_data[2*t +: 2])
    );
  end

  assign scan_out = '0;

endmodule
