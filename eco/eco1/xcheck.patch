diff -ruN a/tests/xcheck/blackthorn_xcheck_tb.sv b/tests/xcheck/blackthorn_xcheck_tb.sv
--- a/tests/xcheck/blackthorn_xcheck_tb.sv
+++ b/tests/xcheck/blackthorn_xcheck_tb.sv
@@ -1,5 +1,7 @@
 // Four-state reset check: every control output is known after reset, and the
 // decisions of the first valid word are known with swaps stopped (R1).
+// Release 1.1: ID and ENGINE_STATUS read over the bus after reset, every bit
+// known, ID 0x42540002 and CLIPPED (ENGINE_STATUS[4]) 0.
 `timescale 1ns/1ps
 module blackthorn_xcheck_tb;
 
@@ -47,6 +49,39 @@
     end
   endtask
 
+  // one single read over AHB-Lite, HREADY following HREADYOUT in its data
+  // phase; inputs change on the falling edge of hclk
+  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
+    int waited = 0;
+    @(negedge hclk);
+    ahb_hsel = 1'b1;
+    ahb_haddr = addr;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = 3'd2;
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_haddr = 'x;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'bx;
+    ahb_hsize = 'x;
+    ahb_hready = ahb_hreadyout;
+    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
+      @(negedge hclk);
+      ahb_hready = ahb_hreadyout;
+      waited++;
+    end
+    data = ahb_hrdata;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      $error("read of 0x%03h did not end with OKAY (HREADYOUT %b, HRESP %b)", addr, ahb_hreadyout, ahb_hresp);
+      errors++;
+    end
+    @(posedge hclk);
+    #0.1 ahb_hready = 1'b1;
+  endtask
+
+  logic [31:0] read_data;
+
   initial begin
     // inputs start unknown apart from the resets and test pins
     core_rst_n = 1'b0;
@@ -96,6 +131,22 @@
       end
     end
 
+    // release 1.1: the revision and the engine's status after reset
+    ahb_read(12'h000, read_data);
+    if (read_data !== 32'h4254_0002) begin
+      $error("ID reads %h after reset", read_data);
+      errors++;
+    end
+    ahb_read(12'h048, read_data);
+    if ($isunknown(read_data)) begin
+      $error("ENGINE_STATUS has unknown bits after reset: %b", read_data);
+      errors++;
+    end
+    else if (read_data[4] !== 1'b0) begin
+      $error("CLIPPED set after reset");
+      errors++;
+    end
+
     if (valid_seen != 1) begin
       $error("expected one valid output word, saw %0d", valid_seen);
       errors++;
