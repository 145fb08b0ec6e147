--- a/rtl/fxc_parser.sv
+++ b/rtl/fxc_parser.sv
@@ -38,6 +38,7 @@
   localparam logic [2:0] OP_CLEAR_STATUS = 3'd5;
   localparam logic [3:0] ALL_TILES = 4'd15;
   localparam logic [3:0] STEP_DEFAULT = 4'd12;
+  localparam logic [3:0] STEP_MIN = 4'd3;
 
   // Tap register, tile tap register, tile readback register
   localparam int READ_LATENCY = 3;
@@ -80,7 +81,11 @@
 
   always_comb begin
     case (opcode)
-      OP_STEP, OP_FREEZE, OP_READ_STATUS, OP_CLEAR_STATUS: begin
+      // Step exponents below STEP_MIN let the loop diverge.
+      OP_STEP: begin
+        legal = (one_tile | every_tile) && argument_q[3:0] >= STEP_MIN;
+      end
+      OP_FREEZE, OP_READ_STATUS, OP_CLEAR_STATUS: begin
         legal = one_tile | every_tile;
       end
       OP_READ_COEF: begin
