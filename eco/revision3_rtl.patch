diff -ru a/rtl/dispatcher.sv b/rtl/dispatcher.sv
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -174,8 +174,9 @@
   logic [3:0][3:0] reset_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
+    // Every lane stays in reset from rst_n until it is first enabled.
     if (!rst_n) begin
-      lane_reset  <= '0;
+      lane_reset  <= '1;
       reset_count <= '0;
     end else begin
       for (int l = 0; l < 4; l++) begin
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -54,7 +54,7 @@
   localparam logic [14:0] ADDR_SPI_REFUSED   = 15'h0807;
   localparam logic [14:0] ADDR_ID            = 15'h0808;
   localparam logic [14:0] ADDR_RESTART       = 15'h0809;
-  localparam logic [7:0]  REVISION           = 8'd2;
+  localparam logic [7:0]  REVISION           = 8'd3;
 
   // status counters
   logic [3:0][7:0] frame_errors;
@@ -174,7 +174,7 @@
       ctx_pending <= '0;
       done        <= 1'b0;
       rdata       <= '0;
-      lane_enable <= 4'hF;
+      lane_enable <= 4'h0;
       cm_window   <= 10'd16;
       restart_interval <= 2'd1;
       restart_request  <= 1'b0;
