diff -ruN a/rtl/ahb_regfile.sv b/rtl/ahb_regfile.sv
--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -60,7 +60,7 @@
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = 32'h4254_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4254_0002;
   localparam int FFE_WORDS = (FFE_TAPS + 3) / 4;
   localparam int MIX_COEFS = TRIBUTARIES * COMPONENTS;
 
diff -ruN a/rtl/blackthorn.sv b/rtl/blackthorn.sv
--- a/rtl/blackthorn.sv
+++ b/rtl/blackthorn.sv
@@ -100,6 +100,7 @@
   logic                     engine_busy;
   logic                     engine_hold;
   logic                     engine_slot_req;
+  logic                     engine_clipped;
   logic [143:0]             engine_weights;
   logic [95:0]              engine_factor;
 
@@ -213,6 +214,7 @@
     .engine_busy     (engine_busy),
     .engine_hold     (engine_hold),
     .engine_slot_req (engine_slot_req),
+    .engine_clipped  (engine_clipped),
     .engine_weights  (engine_weights),
     .engine_factor   (engine_factor),
     .snap_req        (snap_req),
@@ -266,7 +268,8 @@
     .hold            (engine_hold),
     .slot_req        (engine_slot_req),
     .weights         (engine_weights),
-    .factor          (engine_factor)
+    .factor          (engine_factor),
+    .clipped         (engine_clipped)
   );
 
   // shadow copies, one beside each tile
diff -ruN a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -39,6 +39,7 @@
   input  logic                     engine_busy,
   input  logic                     engine_hold,
   input  logic                     engine_slot_req,
+  input  logic                     engine_clipped,
   input  logic [143:0]             engine_weights,
   input  logic [95:0]              engine_factor,
 
@@ -116,7 +117,7 @@
     end
     core_word[16] = {16'd0, update_count};
     core_word[17] = {16'd0, skip_count};
-    core_word[18] = {28'd0, core_engine_en, engine_slot_req, engine_hold, engine_busy};
+    core_word[18] = {27'd0, engine_clipped, core_engine_en, engine_slot_req, engine_hold, engine_busy};
     core_word[19] = {16'd0, core_period};
     for (int n = 0; n < 9; n++) begin
       core_word[20 + n] = 32'(signed'(engine_weights[16*n +: 16]));
diff -ruN a/rtl/rls_engine.sv b/rtl/rls_engine.sv
--- a/rtl/rls_engine.sv
+++ b/rtl/rls_engine.sv
@@ -29,7 +29,8 @@
   output logic         hold,
   output logic         slot_req,
   output logic [143:0] weights,
-  output logic [95:0]  factor
+  output logic [95:0]  factor,
+  output logic         clipped
 );
 
   import bt_pkg::*;
@@ -739,6 +740,29 @@
     end
   end
 
+  // A landed write whose inverse sat12 clipped sets the flag, which holds
+  // until an inverse commit or a core reset.
+  logic clip;
+
+  always_comb begin
+    clip = 1'b0;
+    for (int t = 0; t < 3; t++) begin
+      for (int c = 0; c < 3; c++) begin
+        if (wn[t][c][15:4] == 12'sh7ff && wn[t][c][3] && (wn[t][c][4] || (|wn[t][c][2:0]))) begin
+          clip = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || commit_cancel) begin
+      clipped <= 1'b0;
+    end else if (land && clip) begin
+      clipped <= 1'b1;
+    end
+  end
+
   // R12: every update ends, landed or discarded, within a slot of its capture.
   // The age counter is read only by the assertion, so synthesis removes it.
   logic [6:0] update_age;
