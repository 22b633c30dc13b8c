// Blackthorn-SVR control top. We capture the samples beside the sixteen
// eq_tile instances, keep a shadow coefficient copy beside each of them, and
// run the swap controller, the RLS engine and the AHB-Lite register file.
// Decisions leave the tiles straight for the east pins, and a valid line in
// the top follows each word through the tile stages.
module blackthorn
  import bt_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [575:0] adc_data,
  input  logic         adc_valid,
  output logic [95:0]  fec_data,
  output logic         fec_valid,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int DEC_BITS = 2 * TRIBUTARIES;
  localparam int Y_BITS = COMPONENTS * FFE_OUT_BITS;

  // resets
  logic rst_n;
  logic tile_rst_n;

  // data path
  logic [TILES*WINDOW_BITS-1:0] smp_data;
  logic                         smp_valid;
  logic                         ffe_a_valid;
  logic                         ffe_b_valid;
  logic                         mix_valid;
  logic                         slice_valid;
  logic [TILES*DEC_BITS-1:0]    tile_dec;
  logic [Y_BITS-1:0]            tile_ffe_y [TILES];

  // swaps
  logic swap;
  logic swap_d3;
  logic swap_window;

  // shadow sets
  logic                       write_ffe;
  logic                       write_mix;
  logic                       write_slice;
  logic [COEF_FFE_BITS-1:0]   bus_ffe;
  logic [COEF_MIX_BITS-1:0]   bus_mix;
  logic [COEF_SLICE_BITS-1:0] bus_slice;
  logic [COEF_FFE_BITS-1:0]   coef_ffe [TILES];
  logic [COEF_MIX_BITS-1:0]   coef_mix [TILES];
  logic [COEF_SLICE_BITS-1:0] coef_slice [TILES];

  // commit handshake
  logic                       commit_req;
  logic                       commit_ack;
  logic                       commit_due;
  logic                       commit_land;
  logic [3:0]                 commit_sel;
  logic [COEF_FFE_BITS-1:0]   stage_ffe;
  logic [COEF_MIX_BITS-1:0]   stage_mix;
  logic [COEF_SLICE_BITS-1:0] stage_slice;

  // configuration
  logic        cfg_engine_en;
  logic [15:0] cfg_period;
  logic [15:0] cfg_init;
  logic [20:0] cfg_floor;
  logic [31:0] cfg_target;
  logic        core_engine_en;
  logic [15:0] core_period;
  logic [15:0] core_init;
  logic [20:0] core_floor;
  logic [31:0] core_target;

  // snapshot handshake
  logic        snap_req;
  logic [5:0]  snap_addr;
  logic        snap_ack;
  logic [31:0] snap_word;

  // engine
  logic                     engine_wr_req;
  logic [COEF_MIX_BITS-1:0] engine_wr_data;
  logic                     engine_wr_grant;
  logic [15:0]              update_count;
  logic [15:0]              skip_count;
  logic                     engine_busy;
  logic                     engine_hold;
  logic                     engine_slot_req;
  logic                     engine_clipped;
  logic [143:0]             engine_weights;
  logic [95:0]              engine_factor;

  // core reset: synchronized, and one edge later for the tiles
  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      tile_rst_n <= 1'b0;
    else
      tile_rst_n <= 1'b1;
  end

  // sample capture
  adc_capture u_adc (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .pin_data  (adc_data),
    .pin_valid (adc_valid),
    .smp_data  (smp_data),
    .smp_valid (smp_valid)
  );

  // valid line alongside the tile stages
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ffe_a_valid <= 1'b0;
      ffe_b_valid <= 1'b0;
      mix_valid <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      ffe_a_valid <= smp_valid;
      ffe_b_valid <= ffe_a_valid;
      mix_valid <= ffe_b_valid;
      slice_valid <= mix_valid;
    end
  end

  // swap strobe
  swap_ctrl u_swap (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .period  (core_period),
    .restart (commit_land && commit_sel[3]),
    .swap    (swap),
    .swap_d3 (swap_d3),
    .window  (swap_window)
  );

  // fabric register file
  ahb_regfile u_regfile (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .commit_sel    (commit_sel),
    .stage_ffe     (stage_ffe),
    .stage_mix     (stage_mix),
    .stage_slice   (stage_slice),
    .cfg_engine_en (cfg_engine_en),
    .cfg_period    (cfg_period),
    .cfg_init      (cfg_init),
    .cfg_floor     (cfg_floor),
    .cfg_target    (cfg_target),
    .snap_req      (snap_req),
    .snap_addr     (snap_addr),
    .snap_ack      (snap_ack),
    .snap_word     (snap_word),
    .core_rst_n    (rst_n)
  );

  // core side of the handshakes
  core_ctrl u_core_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .commit_due      (commit_due),
    .commit_land     (commit_land),
    .commit_config   (commit_sel[3]),
    .cfg_engine_en   (cfg_engine_en),
    .cfg_period      (cfg_period),
    .cfg_init        (cfg_init),
    .cfg_floor       (cfg_floor),
    .cfg_target      (cfg_target),
    .core_engine_en  (core_engine_en),
    .core_period     (core_period),
    .core_init       (core_init),
    .core_floor      (core_floor),
    .core_target     (core_target),
    .write_mix       (write_mix),
    .bus_mix         (bus_mix),
    .update_count    (update_count),
    .skip_count      (skip_count),
    .engine_busy     (engine_busy),
    .engine_hold     (engine_hold),
    .engine_slot_req (engine_slot_req),
    .engine_clipped  (engine_clipped),
    .engine_weights  (engine_weights),
    .engine_factor   (engine_factor),
    .snap_req        (snap_req),
    .snap_addr       (snap_addr),
    .snap_ack        (snap_ack),
    .snap_word       (snap_word)
  );

  // shadow write bus
  shadow_arbiter u_arbiter (
    .rst_n        (rst_n),
    .window       (swap_window),
    .commit_due   (commit_due),
    .commit_sel   (commit_sel[2:0]),
    .stage_ffe    (stage_ffe),
    .stage_mix    (stage_mix),
    .stage_slice  (stage_slice),
    .commit_land  (commit_land),
    .engine_req   (engine_wr_req),
    .engine_data  (engine_wr_data),
    .engine_grant (engine_wr_grant),
    .write_ffe    (write_ffe),
    .write_mix    (write_mix),
    .write_slice  (write_slice),
    .bus_ffe      (bus_ffe),
    .bus_mix      (bus_mix),
    .bus_slice    (bus_slice)
  );

  // RLS engine on the tile beside the control block
  rls_engine u_engine (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .ffe_y           (tile_ffe_y[RLS_TILE]),
    .dec             (tile_dec[DEC_BITS*RLS_TILE +: DEC_BITS]),
    .ffe_b_valid     (ffe_b_valid),
    .swap_d3         (swap_d3),
    .engine_en       (core_engine_en),
    .rls_init        (core_init),
    .rls_floor       (core_floor),
    .targets         (core_target),
    .commit_land     (commit_land),
    .commit_inv      (commit_land && commit_sel[1]),
    .commit_inv_data (stage_mix),
    .wr_req          (engine_wr_req),
    .wr_data         (engine_wr_data),
    .wr_grant        (engine_wr_grant),
    .update_count    (update_count),
    .skip_count      (skip_count),
    .busy            (engine_busy),
    .hold            (engine_hold),
    .slot_req        (engine_slot_req),
    .weights         (engine_weights),
    .factor          (engine_factor),
    .clipped         (engine_clipped)
  );

  // shadow copies, one beside each tile
  coef_shadow u_shadow_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[0]),
    .coef_mix    (coef_mix[0]),
    .coef_slice  (coef_slice[0])
  );

  coef_shadow u_shadow_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[1]),
    .coef_mix    (coef_mix[1]),
    .coef_slice  (coef_slice[1])
  );

  coef_shadow u_shadow_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[2]),
    .coef_mix    (coef_mix[2]),
    .coef_slice  (coef_slice[2])
  );

  coef_shadow u_shadow_3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[3]),
    .coef_mix    (coef_mix[3]),
    .coef_slice  (coef_slice[3])
  );

  coef_shadow u_shadow_4 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[4]),
    .coef_mix    (coef_mix[4]),
    .coef_slice  (coef_slice[4])
  );

  coef_shadow u_shadow_5 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[5]),
    .coef_mix    (coef_mix[5]),
    .coef_slice  (coef_slice[5])
  );

  coef_shadow u_shadow_6 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[6]),
    .coef_mix    (coef_mix[6]),
    .coef_slice  (coef_slice[6])
  );

  coef_shadow u_shadow_7 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[7]),
    .coef_mix    (coef_mix[7]),
    .coef_slice  (coef_slice[7])
  );

  coef_shadow u_shadow_8 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[8]),
    .coef_mix    (coef_mix[8]),
    .coef_slice  (coef_slice[8])
  );

  coef_shadow u_shadow_9 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[9]),
    .coef_mix    (coef_mix[9]),
    .coef_slice  (coef_slice[9])
  );

  coef_shadow u_shadow_10 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[10]),
    .coef_mix    (coef_mix[10]),
    .coef_slice  (coef_slice[10])
  );

  coef_shadow u_shadow_11 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[11]),
    .coef_mix    (coef_mix[11]),
    .coef_slice  (coef_slice[11])
  );

  coef_shadow u_shadow_12 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[12]),
    .coef_mix    (coef_mix[12]),
    .coef_slice  (coef_slice[12])
  );

  coef_shadow u_shadow_13 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[13]),
    .coef_mix    (coef_mix[13]),
    .coef_slice  (coef_slice[13])
  );

  coef_shadow u_shadow_14 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[14]),
    .coef_mix    (coef_mix[14]),
    .coef_slice  (coef_slice[14])
  );

  coef_shadow u_shadow_15 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_ffe   (write_ffe),
    .write_mix   (write_mix),
    .write_slice (write_slice),
    .bus_ffe     (bus_ffe),
    .bus_mix     (bus_mix),
    .bus_slice   (bus_slice),
    .coef_ffe    (coef_ffe[15]),
    .coef_mix    (coef_mix[15]),
    .coef_slice  (coef_slice[15])
  );

  // equalizer tiles
  eq_tile u_tile_0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*0 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[0]),
    .coef_mix   (coef_mix[0]),
    .coef_slice (coef_slice[0]),
    .dec_data   (tile_dec[DEC_BITS*0 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  eq_tile u_tile_1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*1 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[1]),
    .coef_mix   (coef_mix[1]),
    .coef_slice (coef_slice[1]),
    .dec_data   (tile_dec[DEC_BITS*1 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  eq_tile u_tile_2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*2 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[2]),
    .coef_mix   (coef_mix[2]),
    .coef_slice (coef_slice[2]),
    .dec_data   (tile_dec[DEC_BITS*2 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  eq_tile u_tile_3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*3 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[3]),
    .coef_mix   (coef_mix[3]),
    .coef_slice (coef_slice[3]),
    .dec_data   (tile_dec[DEC_BITS*3 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  eq_tile u_tile_4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*4 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[4]),
    .coef_mix   (coef_mix[4]),
    .coef_slice (coef_slice[4]),
    .dec_data   (tile_dec[DEC_BITS*4 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  eq_tile u_tile_5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*5 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[5]),
    .coef_mix   (coef_mix[5]),
    .coef_slice (coef_slice[5]),
    .dec_data   (tile_dec[DEC_BITS*5 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  eq_tile u_tile_6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*6 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[6]),
    .coef_mix   (coef_mix[6]),
    .coef_slice (coef_slice[6]),
    .dec_data   (tile_dec[DEC_BITS*6 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  eq_tile u_tile_7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*7 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[7]),
    .coef_mix   (coef_mix[7]),
    .coef_slice (coef_slice[7]),
    .dec_data   (tile_dec[DEC_BITS*7 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  eq_tile u_tile_8 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*8 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[8]),
    .coef_mix   (coef_mix[8]),
    .coef_slice (coef_slice[8]),
    .dec_data   (tile_dec[DEC_BITS*8 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16])
  );

  eq_tile u_tile_9 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*9 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[9]),
    .coef_mix   (coef_mix[9]),
    .coef_slice (coef_slice[9]),
    .dec_data   (tile_dec[DEC_BITS*9 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[9]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:18]),
    .scan_out   (scan_out[19:18])
  );

  eq_tile u_tile_10 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*10 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[10]),
    .coef_mix   (coef_mix[10]),
    .coef_slice (coef_slice[10]),
    .dec_data   (tile_dec[DEC_BITS*10 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[10]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[21:20]),
    .scan_out   (scan_out[21:20])
  );

  eq_tile u_tile_11 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*11 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[11]),
    .coef_mix   (coef_mix[11]),
    .coef_slice (coef_slice[11]),
    .dec_data   (tile_dec[DEC_BITS*11 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[11]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:22]),
    .scan_out   (scan_out[23:22])
  );

  eq_tile u_tile_12 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*12 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[12]),
    .coef_mix   (coef_mix[12]),
    .coef_slice (coef_slice[12]),
    .dec_data   (tile_dec[DEC_BITS*12 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[25:24]),
    .scan_out   (scan_out[25:24])
  );

  eq_tile u_tile_13 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*13 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[13]),
    .coef_mix   (coef_mix[13]),
    .coef_slice (coef_slice[13]),
    .dec_data   (tile_dec[DEC_BITS*13 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[13]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:26]),
    .scan_out   (scan_out[27:26])
  );

  eq_tile u_tile_14 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*14 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[14]),
    .coef_mix   (coef_mix[14]),
    .coef_slice (coef_slice[14]),
    .dec_data   (tile_dec[DEC_BITS*14 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[14]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[29:28]),
    .scan_out   (scan_out[29:28])
  );

  eq_tile u_tile_15 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n),
    .smp_data   (smp_data[WINDOW_BITS*15 +: WINDOW_BITS]),
    .smp_valid  (smp_valid),
    .swap       (swap),
    .coef_ffe   (coef_ffe[15]),
    .coef_mix   (coef_mix[15]),
    .coef_slice (coef_slice[15]),
    .dec_data   (tile_dec[DEC_BITS*15 +: DEC_BITS]),
    .ffe_y      (tile_ffe_y[15]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:30]),
    .scan_out   (scan_out[31:30])
  );

  // output path
  fec_out u_fec_out (
    .dec_data    (tile_dec),
    .slice_valid (slice_valid),
    .fec_data    (fec_data),
    .fec_valid   (fec_valid)
  );

  // The top's own chains (32 to 47) are stitched in the layout, and only
  // tile 13 has a load on its FFE output.
  assign scan_out[47:32] = '0;

  logic unused_ports;
  always_comb begin
    unused_ports = ^scan_in[47:32];
    for (int k = 0; k < TILES; k++) begin
      if (k != RLS_TILE)
        unused_ports = unused_ports ^ (^tile_ffe_y[k]);
    end
  end

  // checks
  no_write_in_window: assert property (@(posedge core_clk) disable iff (!rst_n)
    swap_window |-> !(commit_land || engine_wr_grant));

  commit_beats_engine: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(engine_wr_grant && commit_land));

  grant_needs_request: assert property (@(posedge core_clk) disable iff (!rst_n)
    engine_wr_grant |-> engine_wr_req);

endmodule
