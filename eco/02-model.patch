diff -ruN a/model/kumara_model_pkg.sv b/model/kumara_model_pkg.sv
--- a/model/kumara_model_pkg.sv
+++ b/model/kumara_model_pkg.sv
@@ -32,7 +32,12 @@
 
   // Header limits and the context restart schedule
   localparam int HEADER_COUNT_MAX = 63;
-  localparam int RESTART_PERIOD = 64;
+  localparam logic [1:0] RESTART_INTERVAL_RESET = 2'd1;
+  localparam int POSITION_MAX = 1023;
+
+  // Identification
+  localparam logic [15:0] ID_CHIP = 16'h4B53;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Frame check results
   localparam int FRAME_OK = 0;
@@ -82,6 +87,7 @@
     bit          reset_mark;
     bit          restart_mark;
     bit          restart_count;
+    bit          restart_before;
     bit          restart_after;
     logic [5:0]  lane_drops;
     logic [5:0]  engine_drops;
@@ -125,6 +131,15 @@
     return {mask, neighbor, seed, diff};
   endfunction
 
+  function automatic logic [31:0] id_word(input int engines);
+    return {ID_CHIP, REVISION, 8'(engines)};
+  endfunction
+
+  // Coded events from one restart to the next, for an INTERVAL code
+  function automatic int restart_interval(input logic [1:0] code);
+    return 16 << (2 * code);
+  endfunction
+
   function automatic logic [24:0] lane_cluster_entry(input cluster_t cluster);
     return {1'b0, cluster.first[6:0], 7'(cluster.width - 8'd1), 2'b00, cluster.charge};
   endfunction
@@ -309,15 +324,18 @@
     return result;
   endfunction
 
-  // Event assembly. A refused trigger takes a number and is counted in the next frame. Each engine counts its
-  // events with clusters modulo 64; the event at count 0 is coded from the initial contexts, and the one at
-  // count 63 restarts them in its update.
+  // Event assembly. A refused trigger takes a number and is counted in the next frame. Each engine keeps its
+  // position in the restart schedule, the events with clusters since its last restart. The event at position
+  // 0 is coded from the initial contexts, and one at position N - 1 or more restarts them in its update. A
+  // restart request is taken with the next event assembled for the engine, which gets a restart pass first.
   class event_assembler;
     int          num_engines;
     logic [15:0] next_number;
     int          next_engine;
     int          refused;
-    int          coded [3];
+    int          position [3];
+    bit          requested [3];
+    logic [1:0]  interval_code;
     bit          after_reset;
 
     function new(int engines_fitted = 2);
@@ -330,8 +348,32 @@
       next_engine = 0;
       refused = 0;
       after_reset = 1;
-      foreach (coded[e])
-        coded[e] = 0;
+      interval_code = RESTART_INTERVAL_RESET;
+      foreach (position[e]) begin
+        position[e] = 0;
+        requested[e] = 0;
+      end
+    endfunction
+
+    // RESTART writes, applied before the first event that they reach
+    function void write_restart(input logic [31:0] data);
+      if (data[8]) begin
+        for (int e = 0; e < num_engines; e++)
+          requested[e] = 1;
+      end else begin
+        interval_code = data[1:0];
+      end
+    endfunction
+
+    function logic [3:0] pending();
+      logic [3:0] flags = '0;
+      for (int e = 0; e < num_engines; e++)
+        flags[e] = requested[e];
+      return flags;
+    endfunction
+
+    function logic [31:0] restart_word();
+      return {12'd0, pending(), 14'd0, interval_code};
     endfunction
 
     function void refuse();
@@ -375,15 +417,23 @@
       event_data.skipped = saturate6(refused);
       event_data.reset_mark = after_reset;
 
-      // Restart schedule of the chosen engine. The descriptor's restart bit stands for count 0 with or
+      // Restart schedule of the chosen engine. The descriptor's restart bit stands for position 0 with or
       // without clusters, and only a frame with clusters shows it.
-      event_data.restart_count = coded[next_engine] == 0;
+      event_data.restart_before = requested[next_engine];
+      if (requested[next_engine]) begin
+        requested[next_engine] = 0;
+        position[next_engine] = 0;
+      end
+      event_data.restart_count = position[next_engine] == 0;
       event_data.restart_mark = 0;
       event_data.restart_after = 0;
       if (event_data.clusters.size() > 0) begin
-        event_data.restart_mark = coded[next_engine] == 0;
-        event_data.restart_after = coded[next_engine] == RESTART_PERIOD - 1;
-        coded[next_engine] = (coded[next_engine] + 1) % RESTART_PERIOD;
+        event_data.restart_mark = position[next_engine] == 0;
+        event_data.restart_after = position[next_engine] >= restart_interval(interval_code) - 1;
+        if (event_data.restart_after)
+          position[next_engine] = 0;
+        else if (position[next_engine] < POSITION_MAX)
+          position[next_engine]++;
       end
 
       refused = 0;
@@ -885,6 +935,7 @@
     event_data.reset_mark = frame.reset_mark;
     event_data.restart_mark = frame.restart_mark;
     event_data.restart_count = frame.restart_mark;
+    event_data.restart_before = 0;
     event_data.restart_after = 0;
     event_data.lane_drops = frame.lane_drops;
     event_data.engine_drops = frame.engine_drops;
@@ -994,6 +1045,8 @@
       bit bits[$];
 
       event_data = assembler.assemble(status, results);
+      if (event_data.restart_before)
+        engines[event_data.engine].restart();
       engines[event_data.engine].encode_event(event_data.clusters, bits);
       if (event_data.restart_after)
         engines[event_data.engine].restart();
@@ -1040,6 +1093,11 @@
         in_step[e] = 0;
     endfunction
 
+    // A context written over SPI acts as a lost frame of its engine until that engine's next restart mark
+    function void context_written(input int engine);
+      in_step[engine] = 0;
+    endfunction
+
     function int receive(input frame_t frame, output event_t event_data);
       event_data.clusters = {};
       if (frame.check != FRAME_OK || int'(frame.engine) >= num_engines) begin
@@ -1144,6 +1202,7 @@
     event_data.reset_mark = 0;
     event_data.restart_mark = 0;
     event_data.restart_count = 0;
+    event_data.restart_before = 0;
     event_data.restart_after = 0;
     event_data.lane_drops = '0;
     event_data.engine_drops = '0;
