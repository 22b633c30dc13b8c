// The adc stage: the sample word straight from the pins, the history of the
// previous valid word and the valid bit. Each tile's window is plain wiring
// from these registers, and the flow copies the registers beside each tile.
// Samples 25 to 31 have a reset because they become the history, which must
// be zero for the first valid word after a core reset.
module adc_capture
  import bt_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [COMPONENTS*SAMPLES*SAMPLE_BITS-1:0] pin_data,
  input  logic                                      pin_valid,
  output logic [TILES*WINDOW_BITS-1:0]              smp_data,
  output logic                                      smp_valid
);

  localparam int HEAD = SAMPLES - HISTORY;

  // The library's flip-flops have only an inverted output, so the samples are
  // kept inverted. Their inverted output then drives the tile directly and the
  // load enable folds into one inverting gate in front of each register.
  logic [SAMPLE_BITS-1:0] adc_head_n [COMPONENTS][HEAD];
  logic [SAMPLE_BITS-1:0] adc_tail_n [COMPONENTS][HISTORY];
  logic [SAMPLE_BITS-1:0] adc_history_n [COMPONENTS][HISTORY];
  logic                   adc_valid;

  // samples without reset
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        for (int j = 0; j < HEAD; j++) begin
          adc_head_n[c][j] <= ~pin_data[SAMPLE_BITS*(SAMPLES*c + j) +: SAMPLE_BITS];
        end
      end
    end
  end

  // last samples and history, zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        for (int h = 0; h < HISTORY; h++) begin
          adc_tail_n[c][h] <= '1;
          adc_history_n[c][h] <= '1;
        end
      end
    end else if (pin_valid) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        for (int h = 0; h < HISTORY; h++) begin
          adc_tail_n[c][h] <= ~pin_data[SAMPLE_BITS*(SAMPLES*c + HEAD + h) +: SAMPLE_BITS];
          adc_history_n[c][h] <= adc_tail_n[c][HISTORY-1-h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      adc_valid <= 1'b0;
    else
      adc_valid <= pin_valid;
  end

  // tile windows: tap i of component c takes sample 2k + 1 - i, and
  // adc_history_n[c][h] holds sample -(h + 1)
  for (genvar k = 0; k < TILES; k++) begin : g_window
    for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
      for (genvar i = 0; i < FFE_TAPS; i++) begin : g_tap
        localparam int J = 2 * k + 1 - i;
        localparam int BASE = k * WINDOW_BITS + SAMPLE_BITS * (FFE_TAPS * c + i);
        if (J >= HEAD) begin : g_tail
          assign smp_data[BASE +: SAMPLE_BITS] = ~adc_tail_n[c][J-HEAD];
        end else if (J >= 0) begin : g_head
          assign smp_data[BASE +: SAMPLE_BITS] = ~adc_head_n[c][J];
        end else begin : g_history
          assign smp_data[BASE +: SAMPLE_BITS] = ~adc_history_n[c][-J-1];
        end
      end
    end
  end

  assign smp_valid = adc_valid;

endmodule
