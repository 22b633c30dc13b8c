// Four-state reset check: every control output is known after reset, and the
// decisions of the first valid word are known with swaps stopped (R1).
// Release 1.1: ID and ENGINE_STATUS read over the bus after reset, every bit
// known, ID 0x42540002 and CLIPPED (ENGINE_STATUS[4]) 0.
`timescale 1ns/1ps
module blackthorn_xcheck_tb;

  import bt_pkg::*;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;
  logic [575:0] adc_data;
  logic adc_valid;
  logic [95:0] fec_data;
  logic fec_valid;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  int errors = 0;
  int valid_seen = 0;

  always #0.444 core_clk = ~core_clk;
  always #1.0 hclk = ~hclk;

  blackthorn dut (.*);

  // control outputs, from the end of both resets on
  task automatic check_known(input string when);
    if ($isunknown(fec_valid)) begin
      $error("fec_valid unknown %s", when);
      errors++;
    end
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
      $error("AHB response unknown %s", when);
      errors++;
    end
  endtask

  // one single read over AHB-Lite, HREADY following HREADYOUT in its data
  // phase; inputs change on the falling edge of hclk
  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hready = ahb_hreadyout;
    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
      @(negedge hclk);
      ahb_hready = ahb_hreadyout;
      waited++;
    end
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("read of 0x%03h did not end with OKAY (HREADYOUT %b, HRESP %b)", addr, ahb_hreadyout, ahb_hresp);
      errors++;
    end
    @(posedge hclk);
    #0.1 ahb_hready = 1'b1;
  endtask

  logic [31:0] read_data;

  initial begin
    // inputs start unknown apart from the resets and test pins
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    adc_data = 'x;
    adc_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;

    // minimum lengths: 8 core cycles, 6 fabric cycles
    repeat (8) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;

    repeat (4) @(posedge core_clk);
    check_known("after reset");

    // one valid word, then known decisions five edges after its capture
    @(negedge core_clk);
    for (int bit_index = 0; bit_index < 576; bit_index++) begin
      adc_data[bit_index] = $urandom_range(1, 0);
    end
    adc_valid = 1'b1;
    @(negedge core_clk);
    adc_valid = 1'b0;
    adc_data = 'x;

    repeat (40) begin
      @(posedge core_clk);
      #0.1;
      check_known("in traffic");
      if (fec_valid === 1'b1) begin
        valid_seen++;
        if ($isunknown(fec_data)) begin
          $error("decisions unknown after reset: %h", fec_data);
          errors++;
        end
      end
    end

    // release 1.1: the revision and the engine's status after reset
    ahb_read(12'h000, read_data);
    if (read_data !== 32'h4254_0002) begin
      $error("ID reads %h after reset", read_data);
      errors++;
    end
    ahb_read(12'h048, read_data);
    if ($isunknown(read_data)) begin
      $error("ENGINE_STATUS has unknown bits after reset: %b", read_data);
      errors++;
    end
    else if (read_data[4] !== 1'b0) begin
      $error("CLIPPED set after reset");
      errors++;
    end

    if (valid_seen != 1) begin
      $error("expected one valid output word, saw %0d", valid_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL (%0d)", errors);
    end
    $finish;
  end

endmodule
