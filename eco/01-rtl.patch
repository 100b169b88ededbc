diff --git a/rtl/coder_engine.sv b/rtl/coder_engine.sv
index df5c06d..384c3f9 100644
--- a/rtl/coder_engine.sv
+++ b/rtl/coder_engine.sv
@@ -4,7 +4,8 @@
 // read (or from a write still in flight) and writes the incremented count back on port A. After the
 // event's last count write the update pass reads contexts 0 to 31 and writes the new probabilities,
 // or the initial word where the event's end marker asks for a restart, and the next event starts
-// once those writes have retired. Port A also serves the initialization after reset and SPI accesses
+// once those writes have retired. A restart command from the dispatcher runs the same pass with the
+// initial word before the next event. Port A also serves the initialization after reset and SPI accesses
 // while the engine is idle.
 module coder_engine #(
   parameter int ENGINE      = 0,
@@ -14,6 +15,7 @@ module coder_engine #(
   input  logic        clk_free,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        restart_cmd,
   input  logic        in_valid,
   input  logic        in_last,
   input  logic [23:0] in_data,
@@ -62,6 +64,8 @@ module coder_engine #(
   state_t state;
   logic   gclk;
   logic   gate_enable;
+  logic   restart_pending;
+  logic   restart_start;
 
   clock_gate u_cg (
     .clk    (clk),
@@ -162,7 +166,7 @@ module coder_engine #(
 
   assign in_flight = 3'(s0_bin_op || s0_end_op) + 3'(s1_bin_op || s1_end_op)
                    + 3'(s2_bin_op || s2_end_op) + 3'(s3_bin_op || s3_end_op) + 3'(sym_push);
-  assign issue_allowed = state == CODE || state == IDLE
+  assign issue_allowed = state == CODE || (state == IDLE && !restart_pending)
                        ? 4'(sym_count) + 4'(in_flight) < 4'(SYM_DEPTH)
                        : 1'b0;
 
@@ -174,11 +178,24 @@ module coder_engine #(
   logic       spi_allowed;
 
   assign spi_take    = spi_req && !spi_busy && !spi_done;
-  assign spi_allowed = state == IDLE && in_empty && !event_busy;
+  assign spi_allowed = state == IDLE && in_empty && !event_busy && !restart_pending;
 
-  assign start_allowed = state == IDLE && !spi_busy && !packer_pending;
+  // A pending restart pass goes ahead of the next event, whatever the input FIFO holds.
+  assign start_allowed = state == IDLE && !spi_busy && !packer_pending && !restart_pending;
+  assign restart_start = state == IDLE && restart_pending && !spi_busy && !event_busy;
 
-  // update sequence, or the restart that the end marker's bit 0 asks for
+  // restart command, on the free clock so that it opens the gate
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_pending <= 1'b0;
+    end else if (restart_cmd) begin
+      restart_pending <= 1'b1;
+    end else if (restart_start) begin
+      restart_pending <= 1'b0;
+    end
+  end
+
+  // update sequence, or the restart that the end marker's bit 0 or a command asks for
   logic       restart;
   logic [4:0] update_addr;
   logic       update_issue;
@@ -192,6 +209,8 @@ module coder_engine #(
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       restart <= 1'b0;
+    end else if (restart_start) begin
+      restart <= 1'b1;
     end else if (fifo_pop && fifo_last) begin
       restart <= fifo_data[0];
     end
@@ -219,7 +238,10 @@ module coder_engine #(
           end
         end
         IDLE: begin
-          if (event_busy) begin
+          if (restart_start) begin
+            state       <= UPDATE;
+            update_addr <= 5'd0;
+          end else if (event_busy) begin
             state <= CODE;
           end
         end
@@ -523,11 +545,12 @@ module coder_engine #(
     end
   end
 
-  assign idle = state == IDLE && in_empty && !event_busy;
+  assign idle = state == IDLE && in_empty && !event_busy && !restart_pending;
 
   // The gate opens for anything that can start work and stays open until all work has drained,
   // so the ports see the same as with a free clock.
   assign gate_enable = state != IDLE || !in_empty || event_busy || spi_req || spi_busy
-                    || spi_done || a_en_q || h1_valid || h2_valid || !packer_quiet;
+                    || spi_done || a_en_q || h1_valid || h2_valid || !packer_quiet
+                    || restart_pending;
 
 endmodule
diff --git a/rtl/dispatcher.sv b/rtl/dispatcher.sv
index 9774a5c..404aa84 100644
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -29,13 +29,16 @@ module dispatcher #(
   output logic [15:0]            event_count,
   output logic [3:0]             window_error,
   output logic                   drop_valid,
-  output logic [7:0]             drop_count
+  output logic [7:0]             drop_count,
+  input  logic [1:0]             restart_interval,
+  input  logic                   restart_request,
+  output logic [NUM_ENGINES-1:0] restart_pending,
+  output logic [NUM_ENGINES-1:0] eng_restart
 );
 
   localparam int WINDOW       = 64;
   localparam int HOLDOFF      = 277;
   localparam int MAX_CLUSTERS = 8 * NUM_ENGINES;
-  localparam int RESTART_LAST = 63;
 
   typedef enum logic [2:0] {
     G_IDLE,
@@ -211,7 +214,10 @@ module dispatcher #(
   logic        record_take;
   logic        engine_ready;
   logic [8:0]  lane_drops_sum;
-  logic [5:0]  restart_count;
+  logic [9:0]  restart_count;
+  logic [9:0]  restart_last;
+  logic        restart_sent;
+  logic        restart_take;
 
   assign head_ready   = entry_valid[head_index] && ((head_index != newest_index) || !joining);
   assign head_joined  = entry_joined[head_index][lane_index];
@@ -228,8 +234,40 @@ module dispatcher #(
     rec_ready[lane_index] = (gather == G_LANES) && head_joined && out_free;
   end
 
-  // restart schedule: events with clusters loaded into each engine, modulo 64
-  logic [NUM_ENGINES-1:0][5:0] coded_events;
+  // restart schedule: events with clusters loaded into each engine since its last restart
+  logic [NUM_ENGINES-1:0][9:0] coded_events;
+
+  always_comb begin
+    case (restart_interval)
+      2'd0:    restart_last = 10'd15;
+      2'd1:    restart_last = 10'd63;
+      2'd2:    restart_last = 10'd255;
+      default: restart_last = 10'd1023;
+    endcase
+  end
+
+  // restart requests
+  // A request that arrives in the cycle its flag is taken stays for the following event.
+  assign restart_take = (gather == G_ENGINE) && engine_ready;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_pending <= '0;
+      eng_restart     <= '0;
+    end else begin
+      eng_restart <= '0;
+      for (int e = 0; e < NUM_ENGINES; e++) begin
+        if (restart_request) begin
+          restart_pending[e] <= 1'b1;
+        end else if (restart_take && engine == 2'(e)) begin
+          restart_pending[e] <= 1'b0;
+        end
+        if (restart_take && engine == 2'(e) && restart_pending[e]) begin
+          eng_restart[e] <= 1'b1;
+        end
+      end
+    end
+  end
 
   // engine select
   always_comb begin
@@ -261,6 +299,7 @@ module dispatcher #(
       cut          <= '0;
       status       <= '0;
       coded_events <= '0;
+      restart_sent <= 1'b0;
       out_valid    <= 1'b0;
       eng_last     <= 1'b0;
       eng_data     <= '0;
@@ -290,6 +329,11 @@ module dispatcher #(
         G_ENGINE: begin
           if (engine_ready) begin
             gather <= G_LANES;
+            for (int e = 0; e < NUM_ENGINES; e++) begin
+              if (engine == 2'(e) && restart_pending[e]) begin
+                coded_events[e] <= '0;
+              end
+            end
           end
         end
 
@@ -346,15 +390,16 @@ module dispatcher #(
           end else if (out_free) begin
             out_valid <= 1'b1;
             eng_last  <= 1'b1;
-            eng_data  <= {23'd0, restart_count == 6'(RESTART_LAST)};
-            gather    <= G_DESC;
+            eng_data     <= {23'd0, restart_count >= restart_last};
+            restart_sent <= restart_count >= restart_last;
+            gather       <= G_DESC;
           end
         end
 
         G_DESC: begin
           if (!out_valid) begin
             desc_valid <= 1'b1;
-            desc_data  <= {engine, entry_event[head_index], status, restart_count == 6'd0, clusters,
+            desc_data  <= {engine, entry_event[head_index], status, restart_count == 10'd0, clusters,
                            lane_drops, engine_drops, cut, entry_skipped[head_index]};
             gather     <= G_PUSH;
           end
@@ -369,7 +414,7 @@ module dispatcher #(
             gather     <= G_IDLE;
             for (int e = 0; e < NUM_ENGINES; e++) begin
               if (engine == 2'(e) && clusters != 8'd0) begin
-                coded_events[e] <= coded_events[e] + 6'd1;
+                coded_events[e] <= restart_sent ? 10'd0 : coded_events[e] + 10'd1;
               end
             end
           end
diff --git a/rtl/kumara_core.sv b/rtl/kumara_core.sv
index bba5a61..4fc3601 100644
--- a/rtl/kumara_core.sv
+++ b/rtl/kumara_core.sv
@@ -519,6 +519,10 @@ module kumara_core #(
   logic                   drop_valid;
   logic [7:0]             drop_count;
   logic [3:0]             lane_enable;
+  logic [1:0]             restart_interval;
+  logic                   restart_request;
+  logic [NUM_ENGINES-1:0] restart_pending;
+  logic [NUM_ENGINES-1:0] eng_restart;
 
   dispatcher #(
     .NUM_ENGINES(NUM_ENGINES)
@@ -546,7 +550,11 @@ module kumara_core #(
     .event_count  (event_count),
     .window_error (window_error),
     .drop_valid   (drop_valid),
-    .drop_count   (drop_count)
+    .drop_count   (drop_count),
+    .restart_interval(restart_interval),
+    .restart_request (restart_request),
+    .restart_pending (restart_pending),
+    .eng_restart     (eng_restart)
   );
 
   // coder engines and their context memories
@@ -580,6 +588,7 @@ module kumara_core #(
       .clk_free   (core_clk),
       .rst_n      (core_rst_n),
       .scan_en    (scan_en),
+      .restart_cmd(eng_restart[e]),
       .in_valid   (eng_in_valid[e]),
       .in_last    (eng_in_last),
       .in_data    (eng_in_data),
@@ -824,7 +833,10 @@ module kumara_core #(
     .overrun      (overrun),
     .window_error (window_error),
     .drop_valid   (drop_valid),
-    .drop_count   (drop_count)
+    .drop_count   (drop_count),
+    .restart_interval(restart_interval),
+    .restart_request (restart_request),
+    .restart_pending (restart_pending)
   );
 
 endmodule
diff --git a/rtl/reg_bank.sv b/rtl/reg_bank.sv
index 06271f3..67d96e5 100644
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -38,7 +38,10 @@ module reg_bank #(
   input  logic [3:0]                overrun,
   input  logic [3:0]                window_error,
   input  logic                      drop_valid,
-  input  logic [7:0]                drop_count
+  input  logic [7:0]                drop_count,
+  output logic [1:0]                restart_interval,
+  output logic                      restart_request,
+  input  logic [NUM_ENGINES-1:0]    restart_pending
 );
 
   localparam logic [14:0] ADDR_LANE_ENABLE   = 15'h0800;
@@ -50,6 +53,8 @@ module reg_bank #(
   localparam logic [14:0] ADDR_DROPPED       = 15'h0806;
   localparam logic [14:0] ADDR_SPI_REFUSED   = 15'h0807;
   localparam logic [14:0] ADDR_ID            = 15'h0808;
+  localparam logic [14:0] ADDR_RESTART       = 15'h0809;
+  localparam logic [7:0]  REVISION           = 8'd1;
 
   // status counters
   logic [3:0][7:0] frame_errors;
@@ -133,6 +138,13 @@ module reg_bank #(
     status[15:12]             = fifo_overflow;
   end
 
+  logic [3:0] pending_bits;
+
+  always_comb begin
+    pending_bits = '0;
+    pending_bits[NUM_ENGINES-1:0] = restart_pending;
+  end
+
   always_comb begin
     case (addr)
       ADDR_LANE_ENABLE:   register_value = {28'd0, lane_enable};
@@ -143,7 +155,8 @@ module reg_bank #(
       ADDR_WINDOW_ERRORS: register_value = window_errors;
       ADDR_DROPPED:       register_value = {16'd0, dropped};
       ADDR_SPI_REFUSED:   register_value = {16'd0, refused};
-      ADDR_ID:            register_value = 32'h4B53_0000 | 32'(NUM_ENGINES);
+      ADDR_ID:            register_value = {16'h4B53, REVISION, 8'(NUM_ENGINES)};
+      ADDR_RESTART:       register_value = {12'd0, pending_bits, 14'd0, restart_interval};
       default:            register_value = '0;
     endcase
   end
@@ -163,8 +176,11 @@ module reg_bank #(
       rdata       <= '0;
       lane_enable <= 4'hF;
       cm_window   <= 10'd16;
+      restart_interval <= 2'd1;
+      restart_request  <= 1'b0;
     end else begin
       done <= 1'b0;
+      restart_request <= 1'b0;
       if (req) begin
         if (is_cal) begin
           cal_pending[addr[8]] <= 1'b1;
@@ -179,6 +195,14 @@ module reg_bank #(
           if (we && addr == ADDR_CM_WINDOW) begin
             cm_window <= wdata[9:0];
           end
+          // A request leaves the interval alone, so a restart never changes the schedule.
+          if (we && addr == ADDR_RESTART) begin
+            if (wdata[8]) begin
+              restart_request <= 1'b1;
+            end else begin
+              restart_interval <= wdata[1:0];
+            end
+          end
         end
       end
       for (int k = 0; k < 2; k++) begin
