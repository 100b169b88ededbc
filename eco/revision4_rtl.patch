diff -ru a/rtl/cal_arbiter.sv b/rtl/cal_arbiter.sv
--- a/rtl/cal_arbiter.sv
+++ b/rtl/cal_arbiter.sv
@@ -1,7 +1,9 @@
 // Calibration SRAM arbiter for two lanes and the SPI port.
-// The lanes share the SRAM round-robin and SPI takes any cycle they leave free. A lane asks at most
-// every other cycle, but two lanes can still fill every cycle, so an SPI request that has waited two
-// cycles takes the third. Read data and the done pulse come back three cycles after the grant.
+// SPI goes first, and the lanes alternate when both ask: only a cycle in which both ask moves the
+// preference, so the lane that lost the last such cycle wins the next. A lane may ask again in the
+// cycle it is granted. Read data and the done pulse come back three cycles after the grant.
+// Every register here, and every one that decides a write or gives its address and data, is reset
+// synchronously by the calibration reset, so the SRAM pins only change on timed paths.
 module cal_arbiter (
   input  logic        clk,
   input  logic        rst_n,
@@ -33,41 +35,32 @@
 );
 
   logic       spi_gnt;
-  logic       spi_waiting;
   logic       spi_busy;
-  logic [1:0] spi_wait;
   logic       prefer_a;
   logic [2:0] a_pipe;
   logic [2:0] b_pipe;
   logic [2:0] spi_pipe;
 
   // grants
-  assign spi_busy    = |spi_pipe;
-  assign spi_waiting = spi_req & ~spi_busy;
-  assign spi_gnt     = spi_waiting & (spi_wait[1] | ~(a_req | b_req));
-  assign a_gnt       = ~spi_gnt & a_req & (~b_req | prefer_a);
-  assign b_gnt       = ~spi_gnt & b_req & (~a_req | ~prefer_a);
+  // SPI asks at most once per transfer, and its grant must not depend on the lanes, whose
+  // requests the core reset clears at any time.
+  assign spi_busy = |spi_pipe;
+  assign spi_gnt  = spi_req & ~spi_busy;
+  assign a_gnt    = ~spi_gnt & a_req & (~b_req | prefer_a);
+  assign b_gnt    = ~spi_gnt & b_req & (~a_req | ~prefer_a);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
-      spi_wait <= '0;
       prefer_a <= 1'b1;
-    end else begin
-      if (spi_waiting && !spi_gnt) begin
-        spi_wait <= spi_wait + {1'b0, ~spi_wait[1]};
-      end else begin
-        spi_wait <= '0;
-      end
-      if (a_gnt) begin
-        prefer_a <= 1'b0;
-      end else if (b_gnt) begin
-        prefer_a <= 1'b1;
-      end
+    end else if (a_gnt && b_req) begin
+      prefer_a <= 1'b0;
+    end else if (b_gnt && a_req) begin
+      prefer_a <= 1'b1;
     end
   end
 
   // SRAM request registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       ram_en    <= 1'b0;
       ram_we    <= 1'b0;
@@ -90,7 +83,7 @@
   end
 
   // return pipes
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       a_pipe   <= '0;
       b_pipe   <= '0;
diff -ru a/rtl/kumara_core.sv b/rtl/kumara_core.sv
--- a/rtl/kumara_core.sv
+++ b/rtl/kumara_core.sv
@@ -36,6 +36,23 @@
     .rst_out_n(core_rst_n)
   );
 
+  // SPI access and calibration write reset
+  // Everything that decides a calibration SRAM write, from the SPI core side to the arbiters'
+  // request registers, is reset synchronously by this reset, which asserts and releases two
+  // rising core_clk edges after the core reset. The SRAM pins therefore change only on timed
+  // paths, and an access already granted completes, so rst_n cannot write any word but the one
+  // addressed. In test mode rst_n passes straight through, as in the other synchronizers.
+  logic cal_rst_n;
+
+  reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_cal_rst (
+    .clk      (core_clk),
+    .rst_in_n (core_rst_n),
+    .test_mode(test_mode),
+    .rst_out_n(cal_rst_n)
+  );
+
   // lane clocks and resets
   // Lane resets reach the asynchronous clears only outside test mode, so scan sees rst_n alone.
   logic [3:0] lane_reset;
@@ -433,7 +450,7 @@
 
   cal_arbiter u_cal0 (
     .clk      (core_clk),
-    .rst_n    (core_rst_n),
+    .rst_n    (cal_rst_n),
     .a_req    (cal_req[0]),
     .a_strip  (cal_strip[0]),
     .a_gnt    (cal_gnt[0]),
@@ -459,7 +476,7 @@
 
   cal_arbiter u_cal1 (
     .clk      (core_clk),
-    .rst_n    (core_rst_n),
+    .rst_n    (cal_rst_n),
     .a_req    (cal_req[2]),
     .a_strip  (cal_strip[2]),
     .a_gnt    (cal_gnt[2]),
@@ -786,7 +803,7 @@
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clk       (core_clk),
-    .core_rst_n(core_rst_n),
+    .core_rst_n(cal_rst_n),
     .core_req  (reg_req),
     .core_we   (reg_we),
     .core_addr (reg_addr),
@@ -809,6 +826,7 @@
   ) u_regs (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .cal_rst_n    (cal_rst_n),
     .scan_en      (scan_en),
     .req          (reg_req),
     .we           (reg_we),
diff -ru a/rtl/lane_processor.sv b/rtl/lane_processor.sv
--- a/rtl/lane_processor.sv
+++ b/rtl/lane_processor.sv
@@ -198,7 +198,7 @@
             abandon    = 1'b1;
           end else if (head_start && popped != 8'd0) begin
             abandon = 1'b1;
-          end else if (!cal_req && held_count != 2'd3) begin
+          end else if ((!cal_req || cal_gnt) && held_count != 2'd3) begin
             fifo_rd_en  = 1'b1;
             take_sample = 1'b1;
           end
@@ -239,7 +239,6 @@
           if (joined) begin
             wstate <= W_WRITE;
           end else if (overrun) begin
-            err_pulse     <= 1'b1;
             overrun_pulse <= 1'b1;
             wstate        <= W_IDLE;
           end else if (join_valid) begin
@@ -271,6 +270,7 @@
   end
 
   // calibration requests, one per popped sample, held until granted
+  // The next sample is taken in the cycle of the grant, so a lane can ask in every cycle.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       cal_req   <= 1'b0;
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      cal_rst_n,
   input  logic                      scan_en,
   input  logic                      req,
   input  logic                      we,
@@ -54,7 +55,7 @@
   localparam logic [14:0] ADDR_SPI_REFUSED   = 15'h0807;
   localparam logic [14:0] ADDR_ID            = 15'h0808;
   localparam logic [14:0] ADDR_RESTART       = 15'h0809;
-  localparam logic [7:0]  REVISION           = 8'd3;
+  localparam logic [7:0]  REVISION           = 8'd4;
 
   // status counters
   logic [3:0][7:0] frame_errors;
@@ -73,9 +74,7 @@
       window_errors <= '0;
     end else begin
       for (int l = 0; l < 4; l++) begin
-        if (frame_error[l] && overrun[l] && frame_errors[l] < 8'hFE) begin
-          frame_errors[l] <= frame_errors[l] + 8'd2;
-        end else if ((frame_error[l] || overrun[l]) && frame_errors[l] != 8'hFF) begin
+        if ((frame_error[l] || overrun[l]) && frame_errors[l] != 8'hFF) begin
           frame_errors[l] <= frame_errors[l] + 8'd1;
         end
         if (window_error[l] && window_errors[l] != 8'hFF) begin
@@ -168,9 +167,25 @@
   assign ctx_req  = ctx_pending & ~ctx_done;
 
   // access sequence
+  // Calibration requests are reset synchronously by the calibration reset, on the free clock, so
+  // that rst_n can neither start nor tear a calibration write.
+  always_ff @(posedge clk) begin
+    if (!cal_rst_n) begin
+      cal_pending <= '0;
+    end else begin
+      if (req && is_cal) begin
+        cal_pending[addr[8]] <= 1'b1;
+      end
+      for (int k = 0; k < 2; k++) begin
+        if (cal_pending[k] && cal_done[k]) begin
+          cal_pending[k] <= 1'b0;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
-      cal_pending <= '0;
       ctx_pending <= '0;
       done        <= 1'b0;
       rdata       <= '0;
@@ -181,10 +196,8 @@
     end else begin
       done <= 1'b0;
       restart_request <= 1'b0;
-      if (req) begin
-        if (is_cal) begin
-          cal_pending[addr[8]] <= 1'b1;
-        end else if (|engine_hit) begin
+      if (req && !is_cal) begin
+        if (|engine_hit) begin
           ctx_pending <= engine_hit;
         end else begin
           done  <= 1'b1;
@@ -207,9 +220,8 @@
       end
       for (int k = 0; k < 2; k++) begin
         if (cal_pending[k] && cal_done[k]) begin
-          cal_pending[k] <= 1'b0;
-          done           <= 1'b1;
-          rdata          <= cal_rdata[k*32 +: 32];
+          done  <= 1'b1;
+          rdata <= cal_rdata[k*32 +: 32];
         end
       end
       for (int e = 0; e < NUM_ENGINES; e++) begin
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,6 +1,9 @@
-// Reset synchronizer, asynchronous assertion and synchronous release.
+// Reset synchronizer, asynchronous assertion and synchronous release, or with SYNC_ASSERT both
+// edges synchronous, so that the clears it drives only ever change just after a clock edge.
 // In test mode the raw reset passes straight through, so scan controls every clear.
-module reset_sync (
+module reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -10,14 +13,21 @@
   logic meta;
   logic synced;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      meta   <= 1'b0;
-      synced <= 1'b0;
-    end else begin
-      meta   <= 1'b1;
+  if (SYNC_ASSERT) begin : g_sync_assert
+    always_ff @(posedge clk) begin
+      meta   <= rst_in_n;
       synced <= meta;
     end
+  end else begin : g_async_assert
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        meta   <= 1'b0;
+        synced <= 1'b0;
+      end else begin
+        meta   <= 1'b1;
+        synced <= meta;
+      end
+    end
   end
 
   // kit mux, so that synthesis adds no glitch cover that lets the raw reset through in functional mode
diff -ru a/rtl/spi_slave.sv b/rtl/spi_slave.sv
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -55,23 +55,24 @@
   always_ff @(posedge sclk or negedge rst_n) begin
     if (!rst_n) begin
       req_toggle <= 1'b0;
-      held_we    <= 1'b0;
-      held_addr  <= '0;
-      held_wdata <= '0;
-    end else begin
-      if (bit_count == 6'd15) begin
-        held_addr <= {shift_in[13:0], mosi};
-        if (is_read) begin
-          held_we    <= 1'b0;
-          req_toggle <= ~req_toggle;
-        end
-      end
-      if (bit_count == 6'd55 && !is_read) begin
-        held_we    <= 1'b1;
-        held_wdata <= {shift_in, mosi};
-        req_toggle <= ~req_toggle;
+    end else if ((bit_count == 6'd15 && is_read) || (bit_count == 6'd55 && !is_read)) begin
+      req_toggle <= ~req_toggle;
+    end
+  end
+
+  // The held words have no reset. rst_n may fall while the core copies them, and a clear then
+  // could hand the core a torn calibration address; they are only read behind a new toggle.
+  always_ff @(posedge sclk) begin
+    if (bit_count == 6'd15) begin
+      held_addr <= {shift_in[13:0], mosi};
+      if (is_read) begin
+        held_we <= 1'b0;
       end
     end
+    if (bit_count == 6'd55 && !is_read) begin
+      held_we    <= 1'b1;
+      held_wdata <= {shift_in, mosi};
+    end
   end
 
   // transmit side
@@ -117,7 +118,8 @@
     .q    (req_synced)
   );
 
-  always_ff @(posedge clk or negedge core_rst_n) begin
+  // The core side is reset synchronously, since it decides calibration writes.
+  always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       req_seen   <= 1'b0;
       busy       <= 1'b0;
