diff -ru a/model/kumara_model_pkg.sv b/model/kumara_model_pkg.sv
--- a/model/kumara_model_pkg.sv
+++ b/model/kumara_model_pkg.sv
@@ -37,7 +37,7 @@
 
   // Identification
   localparam logic [15:0] ID_CHIP = 16'h4B53;
-  localparam logic [7:0] REVISION = 8'd3;
+  localparam logic [7:0] REVISION = 8'd4;
 
   // Lanes after rst_n: every lane disabled and its reset asserted (STATUS [11:8]) until the first enable
   localparam logic [3:0] LANE_ENABLE_RESET = 4'h0;
