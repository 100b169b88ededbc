diff -ru a/tb/kumara_tb_pkg.sv b/tb/kumara_tb_pkg.sv
--- a/tb/kumara_tb_pkg.sv
+++ b/tb/kumara_tb_pkg.sv
@@ -323,6 +323,7 @@
     logic [3:0]   lane_enable;
     logic [3:0]   lane_enable_before;
     real          lane_enable_at;
+    bit           lanes_held;
 
     // Models. The engines mirror the chip's contexts, SPI writes included. The receiver decodes as the
     // interface specification tells a receiver to, and the stale contexts are those it held when it lost a
@@ -484,9 +485,10 @@
       waiting.delete();
       opened = 0;
       cm_window = 10'(CM_WINDOW_RESET);
-      lane_enable = 4'hF;
-      lane_enable_before = 4'hF;
+      lane_enable = LANE_ENABLE_RESET;
+      lane_enable_before = LANE_ENABLE_RESET;
       lane_enable_at = -FOREVER_NS;
+      lanes_held = 1;
       dropped = 0;
       refused = 0;
       refused_extra = 0;
@@ -501,7 +503,8 @@
 
     function void reset_released(input real now);
       for (int lane = 0; lane < NUM_LANES; lane++)
-        release_lane(lane, now, now + WAKE_NS);
+        if (lane_enable[lane])
+          release_lane(lane, now, now + WAKE_NS);
     endfunction
 
     function void release_lane(input int lane, input real now, input real unsure_until);
@@ -640,6 +643,8 @@
       lane_enable_before = lane_enable;
       lane_enable = value;
       lane_enable_at = now;
+      if (value != 0)
+        lanes_held = 0;
       // A lane turned on while an event is gathered leaves reset when the next event opens. Between the
       // end of gathering and the frame the bench cannot tell which, so both stay possible.
       if (open_event != null)
@@ -1107,6 +1112,8 @@
               fail($sformatf("%s: the link FIFO of lane %0d overflowed", what, lane));
           expected = {20'd0, settled ? ~lane_enable : value[11:8], 4'((1 << num_engines) - 1),
                       4'((1 << num_engines) - 1)};
+          if (lanes_held)
+            expected[11:8] = LANE_RESETS_AFTER_RESET;
           if (!settled)
             expected[7:4] = value[7:4] & 4'((1 << num_engines) - 1);
           expect_value(what, value, expected);
diff -ru a/tb/kumara_tests_pkg.sv b/tb/kumara_tests_pkg.sv
--- a/tb/kumara_tests_pkg.sv
+++ b/tb/kumara_tests_pkg.sv
@@ -32,7 +32,7 @@
     bit                 background;
     bit                 background_running;
     logic [3:0]         background_lanes;
-    bit                 after_reset;
+    logic [3:0]         lanes_used;
 
     function new(input virtual kumara_pins bench_pins, input virtual kumara_outputs chip_outputs, input real period);
       pins = bench_pins;
@@ -57,10 +57,10 @@
       background = 0;
       background_running = 0;
       background_lanes = 4'hF;
-      after_reset = 0;
+      lanes_used = 4'hF;
 
-      // Scan stays off in every run. rst_n starts high and falls at 80 ns, so that every asynchronous
-      // reset, including those behind a reset synchronizer, sees an edge.
+      // Scan stays off in every run. rst_n starts high and falls later (at 80 ns in a bring-up), so that
+      // every asynchronous reset, including those behind a reset synchronizer, sees an edge.
       pins.core_hold = 1'b0;
       pins.rst_n = 1'b1;
       pins.test_mode = 1'b0;
@@ -86,6 +86,7 @@
         "restart_requests": run_restart_requests();
         "restart_register": run_restart_register();
         "restart_passes": run_restart_passes();
+        "power_up": run_power_up();
         default: board.fail({"unknown test ", test_name});
       endcase
       $display("%0d frames (%0d back to back, %0d with the reset mark, %0d with the restart mark), %0d events checked, %0d refused, %0d errors",
@@ -121,7 +122,6 @@
       spi.cs_rose_at = $realtime + 10.0 - spi.gap_ns;
       pins.rst_n = 1'b1;
       board.reset_released($realtime);
-      after_reset = 1;
       hold_until = $realtime;
       if (clock_stopped) begin
         #2;
@@ -163,21 +163,38 @@
       check_register(ADDR_CM_WINDOW, 0);
     endtask
 
+    // Every lane is held in reset after rst_n and the tables are kept, so the lanes in use are enabled again.
+    // With traffic running, the write lands half a trigger interval away from the starts, clear of the
+    // wake-up allowance.
+    task enable_lanes();
+      check_register(ADDR_STATUS, 0);
+      if (background)
+        spi_write_landing(ADDR_LANE_ENABLE, 32'(lanes_used), 0.5);
+      else
+        spi_write(ADDR_LANE_ENABLE, 32'(lanes_used));
+      #(WAKE_NS);
+    endtask
+
     task identify();
       logic [31:0] value;
       bit completed;
 
       spi.transfer(1'b1, ADDR_ID, 32'd0, 56, value, completed);
-      if (value[31:8] != id_word(0)[31:8] || value[7:0] == 8'd0 || value[7:0] > 8'd3) begin
+      if (value[31:16] != ID_CHIP || value[7:0] == 8'd0 || value[7:0] > 8'd3) begin
         board.fail($sformatf("ID register reads 0x%08h", value));
         return;
       end
+
+      // A chip of another revision is still run, so that its other differences show too
+      if (value[15:8] != REVISION)
+        board.fail($sformatf("ID register reads 0x%08h, revision %0d, expected %0d", value, value[15:8], REVISION));
       num_engines = int'(value[7:0]);
       board.set_engines(num_engines);
       $display("NUM_ENGINES %0d", num_engines);
     endtask
 
-    // The link clocks stay stopped while the tables load, which only shortens the simulation
+    // Power-up in the host's order: tables first, then the lanes. The link clocks stay stopped while the
+    // tables load, which only shortens the simulation.
     task bring_up(input int mask_percent, input logic [3:0] masked_lanes);
       calibration_t table_words = make_calibration(rng, mask_percent, masked_lanes);
 
@@ -195,6 +212,8 @@
       for (int lane = 0; lane < NUM_LANES; lane++)
         links.running[lane] = 1;
       #300;
+      check_register(ADDR_STATUS, 1);
+      spi_write(ADDR_LANE_ENABLE, 32'(lanes_used));
       for (int i = 0; i < 3; i++)
         check_register(15'(side.range(0, CHIP_STRIPS - 1)), 1);
       check_register(ADDR_STATUS, 1);
@@ -251,21 +270,6 @@
       next_trigger = $realtime + trigger_ns;
     endtask
 
-    // After a reset the first lanes start inside the wake-up allowance and the highest lane 60 ns after it,
-    // so the chip opens exactly one event whichever starts it sees. The next trigger then waits a whole
-    // interval from the late lane, so that no lane sends events faster than one every 2.56 us.
-    task send_after_reset(input lane_set_t set, input logic [3:0] lanes);
-      int last = 3;
-
-      while (last > 0 && !lanes[last])
-        last--;
-      for (int lane = 0; lane < last; lane++)
-        if (lanes[lane])
-          links.push_event(lane, set[lane]);
-      #(WAKE_NS + 60.0);
-      links.push_event(last, set[last]);
-    endtask
-
     task traffic(input int count, input logic [3:0] lanes, input int per_lane, input int width_high);
       lane_set_t set;
 
@@ -289,13 +293,7 @@
         at_trigger();
         if (!background)
           break;
-        if (after_reset) begin
-          after_reset = 0;
-          send_after_reset(set, background_lanes);
-          next_trigger = $realtime + trigger_ns;
-        end else begin
-          links.send(set, background_lanes);
-        end
+        links.send(set, background_lanes);
       end
       background_running = 0;
     endtask
@@ -789,6 +787,7 @@
       #(real'(side.range(0, 2500)));
       reset_chip(60.0);
       first_transfers();
+      enable_lanes();
       check_register(ADDR_ID, 0);
       check_register(ADDR_RESTART, 0);
       wait_triggers(2);
@@ -801,6 +800,7 @@
       #(links.started_at[3] + 50.0 * links.period[3] - $realtime);
       reset_chip(60.0, 1);
       first_transfers();
+      enable_lanes();
       wait_triggers(2);
 
       // Lane 0 disabled and enabled again in mid traffic
@@ -844,6 +844,7 @@
         #(2700.0 + 450.0 * k);
         reset_chip(60.0);
         first_transfers();
+        enable_lanes();
         check_register(ADDR_STATUS, 1);
         for (int engine = 0; engine < num_engines; engine++)
           check_register(ADDR_CONTEXT + 15'(256 * engine + side.range(0, 31)), 1);
@@ -881,6 +882,7 @@
       reset_chip(60.0);
       monitor.paused = 0;
       first_transfers();
+      enable_lanes();
       next_trigger = $realtime;
     endtask
 
@@ -948,6 +950,7 @@
         links.noisy[lane] = 0;
       background_start(4'hF);
       first_transfers();
+      enable_lanes();
       wait_triggers(3);
       background_stop();
     endtask
@@ -974,6 +977,7 @@
         #(edge_at + 5.0 * k - 3.0 - $realtime);
         reset_chip(60.0);
         first_transfers();
+        enable_lanes();
       end
 
       // Calibration write crossing from SPI, with lane 3 idle so its table may change under the reset
@@ -996,6 +1000,7 @@
         board.calibration_uncertain(strip, old);
         check_register(15'(strip), 0);
         first_transfers();
+        enable_lanes();
       end
       background_stop();
       background_start(4'hF);
@@ -1012,6 +1017,7 @@
           end
         join
         first_transfers();
+        enable_lanes();
       end
 
       // Output registers on the divided clock, in the middle of a frame
@@ -1022,6 +1028,7 @@
         #(core_period * k / 2.0);
         reset_chip(60.0);
         first_transfers();
+        enable_lanes();
       end
 
       background_stop();
@@ -1104,6 +1111,7 @@
       #(real'(side.range(0, 2500)));
       reset_chip(60.0);
       first_transfers();
+      enable_lanes();
       wait_triggers(2);
       background_stop();
       settle();
@@ -1288,6 +1296,7 @@
         if (pass == 0) begin
           reset_chip(60.0);
           first_transfers();
+          enable_lanes();
           next_trigger = $realtime;
         end
       end
@@ -1328,7 +1337,7 @@
       settle();
     endtask
 
-    // Only lane 0 is enabled and calibrated, and the other link clocks stay stopped
+    // Only lane 0 is calibrated and enabled, and the other link clocks stay stopped
     task restart_bring_up();
       calibration_t table_words = make_calibration(rng, 0, 4'h0);
 
@@ -1341,11 +1350,12 @@
       pins.rst_n = 1'b1;
       board.reset_released($realtime);
       identify();
-      spi_write(ADDR_LANE_ENABLE, 32'h1);
+      lanes_used = 4'h1;
       for (int strip = 0; strip < LANE_STRIPS; strip++)
         spi_write(15'(strip), table_words[strip]);
       links.running[0] = 1;
       #300;
+      spi_write(ADDR_LANE_ENABLE, 32'(lanes_used));
       check_register(15'(side.range(0, LANE_STRIPS - 1)), 1);
       check_register(ADDR_STATUS, 1);
       next_trigger = $realtime;
@@ -1538,6 +1548,7 @@
         end
       join
       check_register(ADDR_RESTART, 1);
+      enable_lanes();
       restart_traffic(3);
       check_register(ADDR_RESTART, 1);
       expect_marks('{0});
@@ -1756,6 +1767,174 @@
       end
     endtask
 
+    // Lanes from rst_n to their first enable
+    task read_word(input logic [14:0] address, output logic [31:0] value);
+      bit completed;
+
+      spi.transfer(1'b1, address, 32'd0, 56, value, completed);
+    endtask
+
+    // A STATUS read in the first transfer after rst_n reaches the core while the engines still initialize,
+    // so only the lane fields are known
+    task check_first_status();
+      logic [31:0] value;
+
+      read_word(ADDR_STATUS, value);
+      if (value[31:8] != {16'd0, 4'd0, LANE_RESETS_AFTER_RESET})
+        board.fail($sformatf("STATUS reads 0x%08h in the first transfer after rst_n, expected [15:8] 0x%02h",
+                             value, {4'd0, LANE_RESETS_AFTER_RESET}));
+    endtask
+
+    // No frame may leave the chip while every lane is disabled
+    task check_no_frames(input int frames_before, input string when);
+      if (board.frames != frames_before)
+        board.fail($sformatf("%0d frames sent %s, before any lane was enabled", board.frames - frames_before, when));
+      check_register(ADDR_EVENT_COUNT, 1);
+      check_register(ADDR_FRAME_ERRORS, 1);
+      check_register(ADDR_WINDOW_ERRORS, 1);
+      check_register(ADDR_STATUS, 1);
+      check_register(ADDR_LANE_ENABLE, 1);
+    endtask
+
+    // Enables the lanes half a trigger interval after a trigger, and waits for the first frame. It must be
+    // event 0 with the reset mark, and the lanes that are still disabled show status 1.
+    task first_frame_after_enable(input logic [3:0] lanes);
+      int frames_before = board.frames;
+      real enabled_at;
+      frame_t frame;
+      logic [7:0] status = '0;
+
+      spi_write_landing(ADDR_LANE_ENABLE, 32'(lanes), 0.5);
+      enabled_at = $realtime;
+      while (board.frames == frames_before && $realtime < enabled_at + 20000.0)
+        #100;
+      if (board.frames == frames_before) begin
+        board.fail($sformatf("no frame within 20 us of enabling lanes %b", lanes));
+        return;
+      end
+      frame = board.last_frame;
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        status[2 * lane +: 2] = lanes[lane] ? LANE_JOINED : LANE_DISABLED;
+      if (frame.number != 16'd0 || !frame.reset_mark || frame.skipped != 0 || frame.lane_status != status)
+        board.fail($sformatf("first frame after enabling lanes %b: event %0d, reset mark %0d, %0d skipped, lane status 0x%02h, expected event 0 with the reset mark and lane status 0x%02h",
+                             lanes, frame.number, frame.reset_mark, frame.skipped, frame.lane_status, status));
+      $display("first frame after enabling lanes %b: event %0d, reset mark %0d, lane status 0x%02h, %0d clusters",
+               lanes, frame.number, frame.reset_mark, frame.lane_status, frame.count);
+    endtask
+
+    // Power-up in the host's order after junk on every input, then rst_n in mid traffic. Lanes 2 and 3 get
+    // no table and stay disabled while their links send.
+    task run_power_up();
+      calibration_t table_words = make_calibration(rng, 0, 4'h0);
+      lane_set_t set;
+      logic [127:0] frames;
+      logic [31:0] junk;
+      int joined;
+      int frames_at_reset;
+      bit loading;
+
+      // Junk before the first reset
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        links.noisy[lane] = 1;
+        for (int k = 0; k < 2; k++) begin
+          frames = '0;
+          for (int strip = 0; strip < LANE_STRIPS; strip++)
+            frames[strip] = rng.chance(4);
+          links.push_framed(lane, make_samples(rng, lane, board.calibration, rng.range(0, 8), 1, 6, 0, 0), frames);
+        end
+      end
+      #(real'(side.range(500, 3000)));
+      junk = side.next();
+      pins.spi_cs_n = 1'b0;
+      for (int i = 0; i < 8 + int'(junk[5:0]); i++) begin
+        pins.spi_mosi = junk[i % 32];
+        #50;
+        pins.spi_sclk = 1'b1;
+        #50;
+        pins.spi_sclk = 1'b0;
+      end
+      fork
+        reset_chip(60.0);
+        begin
+          #20;
+          pins.spi_cs_n = 1'b1;
+          pins.spi_mosi = 1'b0;
+        end
+      join
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        links.noisy[lane] = 0;
+
+      // First transfers
+      check_register(ADDR_LANE_ENABLE, 1);
+      identify();
+      check_register(ADDR_STATUS, 1);
+
+      // Tables of lanes 0 and 1. Every link sends events through the first 16 writes, with a misplaced frame
+      // bit on one lane in each, and the link clocks stop for the rest of the load, which only shortens the
+      // simulation.
+      loading = 1;
+      next_trigger = $realtime;
+      fork
+        begin
+          for (int strip = 0; strip < 16; strip++)
+            spi_write(15'(strip), table_words[strip]);
+          loading = 0;
+        end
+        for (int k = 0; loading; k++) begin
+          set = maker.build_even(2, 1, 4);
+          at_trigger();
+          frames = 128'd1;
+          frames[side.range(1, LANE_STRIPS - 1)] = 1'b1;
+          for (int lane = 0; lane < NUM_LANES; lane++)
+            if (lane == k % NUM_LANES)
+              links.push_framed(lane, set[lane], frames);
+            else
+              links.push_event(lane, set[lane]);
+        end
+      join
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        links.running[lane] = 0;
+        links.flush(lane);
+      end
+      for (int strip = 16; strip < 2 * LANE_STRIPS; strip++)
+        spi_write(15'(strip), table_words[strip]);
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        links.running[lane] = 1;
+      check_no_frames(0, "while the tables loaded");
+
+      // Lane 0 on an empty event table, then lane 1 while lane 0 runs. Lane 1 leaves reset at the next
+      // opening and joins from the event after it.
+      background_start(4'hF);
+      first_frame_after_enable(4'h1);
+      joined = board.statuses_seen[1][LANE_JOINED];
+      spi_write_landing(ADDR_LANE_ENABLE, 32'h3, 0.5);
+      wait_triggers(5);
+      if (board.statuses_seen[1][LANE_JOINED] - joined < 2 || board.last_status[1] != LANE_JOINED)
+        board.fail($sformatf("lane 1 enabled while lane 0 runs: %0d events joined in five triggers, last status %0d",
+                             board.statuses_seen[1][LANE_JOINED] - joined, board.last_status[1]));
+      check_register(ADDR_ID, 1);
+
+      // rst_n in mid traffic, cutting a LANE_ENABLE write or just after it
+      wait_triggers(1);
+      fork
+        spi_write(ADDR_LANE_ENABLE, 32'hF);
+        begin
+          #(real'(side.range(100, 5600)));
+          reset_chip(60.0);
+        end
+      join
+      frames_at_reset = board.frames;
+      check_first_status();
+      check_register(ADDR_LANE_ENABLE, 1);
+      wait_triggers(2);
+      check_no_frames(frames_at_reset, "after rst_n in mid traffic");
+      first_frame_after_enable(4'h3);
+      wait_triggers(2);
+      background_stop();
+      settle();
+      check_counters();
+    endtask
+
   endclass
 
 endpackage
