diff -ru a/tb/kumara_tests_pkg.sv b/tb/kumara_tests_pkg.sv
--- a/tb/kumara_tests_pkg.sv
+++ b/tb/kumara_tests_pkg.sv
@@ -87,6 +87,8 @@
         "restart_register": run_restart_register();
         "restart_passes": run_restart_passes();
         "power_up": run_power_up();
+        "cal_sharing": run_cal_sharing();
+        "overrun_count": run_overrun_count();
         default: board.fail({"unknown test ", test_name});
       endcase
       $display("%0d frames (%0d back to back, %0d with the reset mark, %0d with the restart mark), %0d events checked, %0d refused, %0d errors",
@@ -1935,6 +1937,131 @@
       check_counters();
     endtask
 
+    // Calibration SRAM sharing, first with the two lanes of each SRAM at different link rates, then with lanes
+    // 0 and 1 at one rate and their phase swept
+    task run_cal_sharing();
+      bring_up(0, 4'h0);
+      mixed_rate_events();
+      shifted_lanes();
+    endtask
+
+    // Every event since the counts in `joined` must be framed with each lane of `lanes` joined
+    task check_joined(input string what, input int events, input logic [3:0] lanes, input int joined [NUM_LANES],
+                      input int frames_before);
+      int count [NUM_LANES];
+      bit missing = (board.frames - frames_before) != events;
+
+      foreach (count[lane]) begin
+        count[lane] = board.statuses_seen[lane][LANE_JOINED] - joined[lane];
+        if (lanes[lane] && count[lane] != events)
+          missing = 1;
+      end
+      $display("%s: %0d frames, lanes joined in %0d, %0d, %0d and %0d of %0d events", what, board.frames - frames_before,
+               count[0], count[1], count[2], count[3], events);
+      if (missing)
+        board.fail($sformatf("%s: lanes %b did not join every one of %0d events", what, lanes, events));
+    endtask
+
+    // Lanes 0 and 2 at the fastest link clock and lanes 1 and 3 at 22 ns, so that one lane of each SRAM asks
+    // more often than the other. The triggers come every 3,200 ns, longer than an event at 22 ns (2,816 ns),
+    // so that every lane starts each event within a link cycle of the others.
+    task mixed_rate_events();
+      real periods [NUM_LANES] = links.period;
+      real interval = trigger_ns;
+      int joined [NUM_LANES];
+      int frames_before = board.frames;
+
+      foreach (joined[lane])
+        joined[lane] = board.statuses_seen[lane][LANE_JOINED];
+      links.period = '{20.0, 22.0, 20.0, 22.0};
+      trigger_ns = 3200.0;
+      next_trigger = $realtime;
+      traffic(8, 4'hF, 2, 4);
+      settle();
+      trigger_ns = interval;
+      links.period = periods;
+      check_joined("link clocks at 20 and 22 ns", 8, 4'hF, joined, frames_before);
+      check_counters();
+    endtask
+
+    // Lanes 0 and 1 at 20 ns with their events back to back, one every 2.56 us. Idle link cycles before an
+    // event of one lane move lane 1 against lane 0 from 16 link cycles ahead to 16 behind, one cycle at a
+    // time, which stays inside the window. Each offset holds for three events, 1,024 core cycles, so that
+    // the links meet the core clock in each of their three phases at every offset.
+    localparam int SHIFT_MOST = 16;
+    localparam int SHIFT_HOLD = 3;
+
+    task shifted_lanes();
+      real periods [NUM_LANES] = links.period;
+      int events = (2 * SHIFT_MOST + 1) * SHIFT_HOLD;
+      int joined [NUM_LANES];
+      int frames_before;
+      int offset = 0;
+      int target;
+      lane_set_t set;
+
+      // Lanes 0 and 1 alone, out of a lane reset, which clears the overflow flags
+      spi_write(ADDR_LANE_ENABLE, 32'h0);
+      check_register(ADDR_STATUS, 1);
+      spi_write(ADDR_LANE_ENABLE, 32'h3);
+      #(WAKE_NS);
+      foreach (joined[lane])
+        joined[lane] = board.statuses_seen[lane][LANE_JOINED];
+      frames_before = board.frames;
+      links.period[0] = 20.0;
+      links.period[1] = 20.0;
+
+      for (int k = 0; k < events; k++) begin
+        target = k / SHIFT_HOLD - SHIFT_MOST;
+        repeat ((target > offset) ? target - offset : 0)
+          links.symbols[1].push_back(11'd0);
+        repeat ((offset > target) ? offset - target : 0)
+          links.symbols[0].push_back(11'd0);
+        offset = target;
+        set = maker.build_even(2, 1, 4);
+        links.push_event(0, set[0]);
+        links.push_event(1, set[1]);
+      end
+      settle();
+      links.period = periods;
+      check_joined("lanes 0 and 1 back to back, shifted", events, 4'h3, joined, frames_before);
+      check_counters();
+    endtask
+
+    // Lane 1 alone with its link clock at 17 ns, faster than a link may run, which is the only way to make a
+    // lane overrun with one or two engines. Its events come every 290 core cycles, and every third finds both
+    // buffers of its store in use. Each overrun must add exactly one to FRAME_ERRORS.
+    task run_overrun_count();
+      lane_set_t set;
+      logic [31:0] value;
+      int overruns;
+      int earlier;
+
+      lanes_used = 4'h2;
+      links.period[1] = 17.0;
+      bring_up(0, 4'h0);
+      earlier = board.statuses_seen[1][LANE_ERROR];
+
+      // Under overload the checker accepts status 2 for a joined lane and expects one count of it
+      board.overload = 1;
+      for (int k = 0; k < 24; k++) begin
+        set = maker.build_even(2, 1, 4);
+        links.push_event(1, set[1]);
+      end
+      settle();
+      board.overload = 0;
+
+      overruns = board.statuses_seen[1][LANE_ERROR] - earlier;
+      read_word(ADDR_FRAME_ERRORS, value);
+      $display("lane 1 at 17 ns: %0d overruns in 24 events, FRAME_ERRORS 0x%08h", overruns, value);
+      if (overruns == 0)
+        board.fail("lane 1 at 17 ns: no event overran");
+      if (int'(value[15:8]) != overruns)
+        board.fail($sformatf("FRAME_ERRORS of lane 1 reads %0d after %0d overruns, expected %0d", value[15:8], overruns,
+                             overruns));
+      check_counters();
+    endtask
+
   endclass
 
 endpackage
