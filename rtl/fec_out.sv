// Output path: the tiles' decisions in the fec_data packing, and the valid
// bit from the last stage of the valid line
module fec_out
  import bt_pkg::*;
(
  input  logic [TILES*2*TRIBUTARIES-1:0] dec_data,
  input  logic                           slice_valid,
  output logic [TRIBUTARIES*TILES*2-1:0] fec_data,
  output logic                           fec_valid
);

  // tile k drives dec_data[6k +: 6], tributary t at [2t +: 2]
  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_tributary
    for (genvar k = 0; k < TILES; k++) begin : g_tile
      assign fec_data[2*TILES*t + 2*k +: 2] = dec_data[2*TRIBUTARIES*k + 2*t +: 2];
    end
  end

  assign fec_valid = slice_valid;

endmodule
