diff -ruN a/tb/kumara_tb_pkg.sv b/tb/kumara_tb_pkg.sv
--- a/tb/kumara_tb_pkg.sv
+++ b/tb/kumara_tb_pkg.sv
@@ -18,7 +18,9 @@
   localparam logic [14:0] ADDR_DROPPED = 15'h0806;
   localparam logic [14:0] ADDR_REFUSED = 15'h0807;
   localparam logic [14:0] ADDR_ID = 15'h0808;
-  localparam logic [31:0] ID_BASE = 32'h4B53_0000;
+  localparam logic [14:0] ADDR_RESTART = 15'h0809;
+  localparam logic [14:0] ADDR_UNMAPPED = 15'h080A;
+  localparam logic [31:0] RESTART_NOW = 32'h0000_0100;
 
   // Reset and crossing allowances in ns. A lane start inside WAKE_NS after a reset ends may be seen or
   // missed. A register write reaches the core within CROSSING_NS of its last SPI clock edge.
@@ -31,6 +33,16 @@
 
   typedef logic [9:0] lane_set_t [NUM_LANES][LANE_STRIPS];
 
+  // A RESTART write and the first event that it reaches. A request written with either set may be taken
+  // with that event or one of the next two, and the frames tell which.
+  typedef struct {
+    int          serial;
+    int          first;
+    int          hidden;
+    logic [31:0] data;
+    bit          either;
+  } restart_write_t;
+
   // Own generator, so that every simulator and every start state gives the same traffic
   class random_source;
     logic [63:0] state;
@@ -341,6 +353,14 @@
     // Overload: a trigger may be refused and a joined lane may overrun
     bit overload;
 
+    // RESTART writes not yet reached by a framed event. A test that writes RESTART while events are in
+    // flight names the first event that the write reaches in restart_from.
+    restart_write_t restart_writes [$];
+    int             restart_from;
+    bit             restart_either;
+    int             requests_taken [$];
+    int             mark_serials [$];
+
     // Statistics
     int frames;
     int refusals;
@@ -361,6 +381,8 @@
       matching = 1;
       num_engines = 2;
       overload = 0;
+      restart_from = -1;
+      restart_either = 0;
       withhold = 0;
       frames = 0;
       refusals = 0;
@@ -445,6 +467,9 @@
       dropped = 0;
       refused = 0;
       refused_extra = 0;
+      restart_writes.delete();
+      restart_from = -1;
+      restart_either = 0;
       assembler.reset();
       for (int e = 0; e < 3; e++)
         engines[e].reset();
@@ -479,16 +504,74 @@
           if (!quiet() && matching)
             fail("bench: context written while events are in flight");
           engines[engine].write_context(int'(address[7:0]), data);
-          receiver.in_step[engine] = 0;
+          receiver.context_written(engine);
           stale_active[engine] = 0;
         end
       end else if (address == ADDR_LANE_ENABLE) begin
         lane_enable_written(data[3:0], now);
       end else if (address == ADDR_CM_WINDOW) begin
         cm_window = data[9:0];
+      end else if (address == ADDR_RESTART) begin
+        restart_written(data);
+      end
+    endfunction
+
+    function void restart_written(input logic [31:0] data);
+      restart_write_t entry;
+
+      if (restart_from < 0 && !quiet() && matching)
+        fail("bench: RESTART written while events are in flight, with no event named");
+      entry.serial = (restart_from < 0) ? opened : restart_from;
+      entry.first = entry.serial;
+      entry.hidden = -1;
+      entry.data = data;
+      entry.either = restart_either;
+      restart_writes.push_back(entry);
+      restart_from = -1;
+      restart_either = 0;
+    endfunction
+
+    // Writes that reach the event about to be assembled. A request whose event is open is taken with the
+    // first frame that is marked where the schedule alone would not mark it. A frame that the schedule marks
+    // anyway can hide it, which the next frame, unmarked, then shows.
+    function void apply_restart_writes(input int serial, input frame_t frame);
+      int engine = assembler.next_engine;
+      bit marked = frame.restart_mark && frame.count != 0;
+
+      while (restart_writes.size() > 0 && restart_writes[0].serial <= serial) begin
+        if (restart_writes[0].either && restart_writes[0].serial == serial) begin
+          if (!marked && restart_writes[0].hidden >= 0) begin
+            requests_taken.push_back(restart_writes[0].hidden);
+            void'(restart_writes.pop_front());
+            continue;
+          end
+          if (!(marked && assembler.position[engine] != 0) && serial < restart_writes[0].first + 2) begin
+            if (marked)
+              restart_writes[0].hidden = serial;
+            restart_writes[0].serial++;
+            break;
+          end
+        end
+        if (restart_writes[0].data[8])
+          requests_taken.push_back(serial);
+        assembler.write_restart(restart_writes[0].data);
+        void'(restart_writes.pop_front());
       end
     endfunction
 
+    // RESTART as the chip holds it once every write has reached the core and every loaded event is framed
+    function logic [31:0] restart_expected();
+      logic [31:0] value = assembler.restart_word();
+
+      foreach (restart_writes[i]) begin
+        if (restart_writes[i].data[8])
+          value[19:16] = 4'((1 << num_engines) - 1);
+        else
+          value[1:0] = restart_writes[i].data[1:0];
+      end
+      return value;
+    endfunction
+
     // A write that a reset may have cut off: the next read settles it
     function void calibration_uncertain(input int strip, input logic [31:0] other);
       calibration_open[strip] = 1;
@@ -787,7 +870,10 @@
           frame_errors_max[lane]++;
         end
       end
+      apply_restart_writes(expected_event.serial, frame);
       expected = assembler.assemble(status, expected_event.results);
+      if (frame.restart_mark)
+        mark_serials.push_back(expected_event.serial);
       if (frame.engine != expected.engine)
         fail($sformatf("%s: engine %0d, expected %0d", where, frame.engine, expected.engine));
       if (int'(frame.count) != expected.clusters.size())
@@ -809,6 +895,8 @@
         fail($sformatf("%s: engine index %0d with %0d engines", where, frame.engine, num_engines));
         return;
       end
+      if (expected.restart_before)
+        engines[frame.engine].restart();
       decoded = decode_frame(frame, engines[frame.engine]);
       compare_clusters(where, decoded.clusters, expected.clusters);
       if (expected.restart_after)
@@ -923,7 +1011,21 @@
       case (address)
         ADDR_LANE_ENABLE: expect_value(what, value, {28'd0, lane_enable});
         ADDR_CM_WINDOW: expect_value(what, value, {22'd0, cm_window});
-        ADDR_ID: expect_value(what, value, ID_BASE | 32'(num_engines));
+        ADDR_ID: expect_value(what, value, id_word(num_engines));
+        ADDR_RESTART: begin
+          expected = restart_expected();
+          if (settled) begin
+            expect_value(what, value, expected);
+          end else begin
+            expected[19:16] = value[19:16] & 4'((1 << num_engines) - 1);
+            if (value[1:0] == assembler.interval_code)
+              expected[1:0] = value[1:0];
+            foreach (restart_writes[i])
+              if (!restart_writes[i].data[8] && value[1:0] == restart_writes[i].data[1:0])
+                expected[1:0] = value[1:0];
+            expect_value(what, value, expected);
+          end
+        end
         ADDR_STATUS: begin
           for (int lane = 0; lane < NUM_LANES; lane++)
             if (value[12 + lane])
diff -ruN a/tb/kumara_tests_pkg.sv b/tb/kumara_tests_pkg.sv
--- a/tb/kumara_tests_pkg.sv
+++ b/tb/kumara_tests_pkg.sv
@@ -80,6 +80,9 @@
         "reset_sweep": run_reset_sweep();
         "review": run_review();
         "review2": run_review2();
+        "restart_intervals": run_restart_intervals();
+        "restart_requests": run_restart_requests();
+        "restart_register": run_restart_register();
         default: board.fail({"unknown test ", test_name});
       endcase
       $display("%0d frames (%0d back to back, %0d with the reset mark, %0d with the restart mark), %0d events checked, %0d refused, %0d errors",
@@ -162,11 +165,11 @@
       bit completed;
 
       spi.transfer(1'b1, ADDR_ID, 32'd0, 56, value, completed);
-      if (value[31:2] != ID_BASE[31:2] || value[1:0] == 2'd0) begin
+      if (value[31:8] != id_word(0)[31:8] || value[7:0] == 8'd0 || value[7:0] > 8'd3) begin
         board.fail($sformatf("ID register reads 0x%08h", value));
         return;
       end
-      num_engines = int'(value[1:0]);
+      num_engines = int'(value[7:0]);
       board.set_engines(num_engines);
       $display("NUM_ENGINES %0d", num_engines);
     endtask
@@ -204,6 +207,7 @@
       check_register(ADDR_DROPPED, 1);
       check_register(ADDR_REFUSED, 1);
       check_register(ADDR_LANE_ENABLE, 1);
+      check_register(ADDR_RESTART, 1);
     endtask
 
     task check_contexts(input int count);
@@ -315,6 +319,7 @@
     // Workload: back-to-back events with 8 clusters per engine and event
     task run_workload();
       lane_set_t set;
+      int code;
 
       real started;
 
@@ -325,6 +330,24 @@
         at_trigger();
         links.send(set, 4'hF);
 
+        // An INTERVAL written in mid traffic, which moves the restart marks from event 16 on when it is 16
+        if (k == 10 && $value$plusargs("restart_interval=%d", code))
+          fork
+            begin
+              board.restart_from = k + 2;
+              spi_write(ADDR_RESTART, 32'(code));
+            end
+          join_none
+
+        // Writes of INTERVAL 1 with NOW 0 in mid traffic, which must leave every frame as it is
+        if ($test$plusargs("interval_writes") && k % 20 == 10)
+          fork
+            begin
+              board.restart_from = board.opened;
+              spi_write(ADDR_RESTART, 32'h1);
+            end
+          join_none
+
         // The receiver misses the next frame, about 66 frames in
         if (k == 70)
           board.withhold = 1;
@@ -344,9 +367,10 @@
     // on frames 0, 64 and 128.
     task check_recovery(input int events);
       int marks = 0;
+      int interval = restart_interval(board.assembler.interval_code);
 
       for (int e = 0; e < num_engines; e++)
-        marks += (events / num_engines + ((e < events % num_engines) ? 1 : 0) + 63) / 64;
+        marks += (events / num_engines + ((e < events % num_engines) ? 1 : 0) + interval - 1) / interval;
       $display("receiver: %0d frames decoded, %0d dropped after the lost frame, %0d of them decoded wrongly without the restart rule",
                board.receiver.decoded, board.receiver.dropped, board.stale_wrong);
       if (board.restart_marks != marks || board.reset_marks != 1)
@@ -420,7 +444,7 @@
         spi_write(ADDR_CM_WINDOW, 32'(side.range(6, 40)));
       end
       check_register(15'h0200 + 15'(side.range(0, 511)), 1);
-      check_register(15'h0809 + 15'(side.range(0, 100)), 1);
+      check_register(ADDR_UNMAPPED + 15'(side.range(0, 100)), 1);
       check_register(ADDR_CONTEXT + 15'h0200 + 15'(side.range(0, 255)), 1);
     endtask
 
@@ -646,6 +670,7 @@
       reset_chip(60.0);
       first_transfers();
       check_register(ADDR_ID, 0);
+      check_register(ADDR_RESTART, 0);
       wait_triggers(2);
 
       // rst_n with core_clk stopped, 50 samples into an event of lane 3, so that the core side of its link
@@ -1134,6 +1159,244 @@
       end
       check_counters();
     endtask
+
+    // Context restart schedule and requests
+    function string serial_list(input int serials[$]);
+      string text = "";
+
+      foreach (serials[i])
+        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", serials[i])};
+      return text;
+    endfunction
+
+    task expect_marks(input int expected[$]);
+      if (board.mark_serials != expected)
+        board.fail($sformatf("restart marks on events %s, expected %s", serial_list(board.mark_serials),
+                             serial_list(expected)));
+    endtask
+
+    // Lane 0 alone carries the restart cases' events, which keeps their runs short
+    task restart_traffic(input int count);
+      traffic(count, 4'h1, 2, 3);
+      settle();
+    endtask
+
+    // Only lane 0 is enabled and calibrated, and the other link clocks stay stopped
+    task restart_bring_up();
+      calibration_t table_words = make_calibration(rng, 0, 4'h0);
+
+      #(80.0 - $realtime);
+      pins.rst_n = 1'b0;
+      board.reset_asserted($realtime);
+      #100;
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        links.running[lane] = 0;
+      pins.rst_n = 1'b1;
+      board.reset_released($realtime);
+      identify();
+      spi_write(ADDR_LANE_ENABLE, 32'h1);
+      for (int strip = 0; strip < LANE_STRIPS; strip++)
+        spi_write(15'(strip), table_words[strip]);
+      links.running[0] = 1;
+      #300;
+      check_register(15'(side.range(0, LANE_STRIPS - 1)), 1);
+      check_register(ADDR_STATUS, 1);
+      next_trigger = $realtime;
+    endtask
+
+    task restart_write(input logic [31:0] data);
+      spi_write(ADDR_RESTART, data);
+      check_register(ADDR_RESTART, 1);
+    endtask
+
+    // Every interval, each written while the chip is idle. 64 to 16 comes with the position past 15, so the
+    // next event ends with a restart. 16 to 256, 256 to 16 below position 15, and 16 to 1,024 keep the
+    // position counting.
+    task run_restart_intervals();
+      restart_bring_up();
+      if (num_engines != 1) begin
+        board.fail($sformatf("the restart interval case is written for one engine, the chip has %0d", num_engines));
+        return;
+      end
+      restart_write(32'h1);
+      restart_traffic(20);
+      restart_write(32'h0);
+      restart_traffic(40);
+      restart_write(32'h2);
+      restart_traffic(262);
+      restart_write(32'h0);
+      restart_traffic(6);
+      if ($test$plusargs("interval_long")) begin
+        restart_write(32'hFFFF_FE03);
+        restart_traffic(1024);
+        expect_marks('{0, 21, 37, 53, 309, 325, 1349});
+      end else begin
+        expect_marks('{0, 21, 37, 53, 309, 325});
+      end
+      check_counters();
+      $display("restart marks on events %s", serial_list(board.mark_serials));
+    endtask
+
+    // Requests: NOW while idle and written twice, NOW taken with an event without clusters, then sweeps of
+    // the request's arrival over one event. Last, contexts written over SPI and then NOW.
+    //
+    // With lane 0 alone on a 2,580 ns grid, the dispatcher leaves its wait for the engine about 2,340 ns after
+    // the event's trigger, sends its end marker at 4,901 ns and the engine runs the update pass from 4,991 to
+    // 5,231 ns. A write lands 28.8 ns after the last rising spi_sclk edge. These times were taken once from
+    // the dispatcher and engine states. The sweeps span four cycles either side of the take and of the end
+    // marker, and six points of the update pass.
+    localparam real SWEEP_TRIGGER_NS = 2580.0;
+    localparam real SWEEP_TAKE_NS = 2311.2;
+    localparam real SWEEP_END_MARKER_NS = 4872.4;
+    localparam real SWEEP_UPDATE_NS = 4962.4;
+
+    task run_restart_requests();
+      lane_set_t set;
+      int empty [NUM_LANES] = '{0, 0, 0, 0};
+      int decoded;
+      int dropped;
+
+      restart_bring_up();
+      if (num_engines != 1) begin
+        board.fail($sformatf("the restart request case is written for one engine, the chip has %0d", num_engines));
+        return;
+      end
+      restart_traffic(5);
+      restart_write(RESTART_NOW | 32'h2);
+      restart_write(RESTART_NOW);
+      restart_traffic(3);
+      restart_write(RESTART_NOW);
+      set = maker.build(empty, 1, 1);
+      at_trigger();
+      links.send(set, 4'h1);
+      settle();
+      restart_traffic(2);
+      expect_marks('{0, 5, 9});
+
+      // The end marker with the scheduled restart bit, the take of the flag, and the update pass
+      restart_write(32'h0);
+      request_sweep(15, SWEEP_END_MARKER_NS - 4.0 * core_period, core_period, 9, 1, 0);
+      request_sweep(7, SWEEP_TAKE_NS - 4.0 * core_period, core_period, 9, 0, 1);
+      request_sweep(7, SWEEP_UPDATE_NS, 4.0 * core_period, 6, 1, 0);
+      check_counters();
+
+      // Contexts written, frames coded with them, then the request
+      restart_write(32'h3);
+      decoded = board.receiver.decoded;
+      dropped = board.receiver.dropped;
+      for (int address = 0; address < 32; address += 5)
+        spi_write(ADDR_CONTEXT + 15'(address), 32'(side.range(8, 248)));
+      restart_traffic(3);
+      restart_write(RESTART_NOW);
+      restart_traffic(4);
+      if (board.receiver.dropped - dropped != 3 || board.receiver.decoded - decoded != 4)
+        board.fail($sformatf("receiver: %0d frames dropped after the context writes and %0d decoded from the mark, expected 3 and 4",
+                             board.receiver.dropped - dropped, board.receiver.decoded - decoded));
+      check_counters();
+      check_contexts(2);
+      $display("restart marks on events %s", serial_list(board.mark_serials));
+    endtask
+
+    // One request per step, with its last spi_sclk edge offset + step x pitch after the trigger of the event
+    // at the given position. Identical events on a 2,580 ns grid, which the core and link 0 clocks divide,
+    // keep every step in the same phase. The grid starts on a multiple of 60 ns, as the times above do. Each
+    // request must be taken with the event `lowest` or one later, and no step may take it earlier than the
+    // step before. With spanned, the steps must go from `lowest` to the event after it.
+    task request_sweep(input int position, input real offset, input real pitch, input int steps, input int lowest,
+                       input bit spanned);
+      int counts [NUM_LANES] = '{8, 0, 0, 0};
+      lane_set_t set = maker.build(counts, 1, 4);
+      real grid;
+      int serial;
+      int target;
+      int late [$];
+      bit sweeping = 1;
+
+      settle();
+      trigger_ns = SWEEP_TRIGGER_NS;
+      next_trigger = 60.0 * $ceil(($realtime + 500.0) / 60.0);
+      grid = next_trigger;
+      serial = board.opened;
+      target = serial + (position - board.assembler.position[0] + 16) % 16;
+      if (target - serial < 4)
+        target += 16;
+      $display("request sweep at position %0d from %0.1f ns, event %0d", position, grid, serial);
+      fork
+        while (sweeping) begin
+          at_trigger();
+          links.send(set, 4'h1);
+        end
+        begin
+          for (int step = 0; step < steps; step++) begin
+            board.restart_from = target;
+            board.restart_either = 1;
+            if (grid + real'(target - serial) * SWEEP_TRIGGER_NS + offset - TRANSFER_NS < $realtime) begin
+              board.fail($sformatf("bench: request sweep step %0d comes too late for event %0d", step, target));
+              break;
+            end
+            #(grid + real'(target - serial) * SWEEP_TRIGGER_NS + offset + real'(step) * pitch - TRANSFER_NS
+              - $realtime);
+            spi_write(ADDR_RESTART, RESTART_NOW);
+            while (board.requests_taken.size() == 0 || board.requests_taken[$] < target)
+              #500;
+            late.push_back(board.requests_taken[$] - target);
+            $display("request sweep step %0d: event %0d, taken with %0d", step, target, board.requests_taken[$]);
+            target = board.requests_taken[$] + position;
+          end
+          sweeping = 0;
+        end
+      join
+      foreach (late[i])
+        if (late[i] < lowest || late[i] > lowest + 1 || (i > 0 && late[i] < late[i - 1]))
+          board.fail($sformatf("request sweep at position %0d, step %0d: taken %0d events after its target",
+                               position, i, late[i]));
+      if (spanned && (late[0] != lowest || late[$] != lowest + 1))
+        board.fail($sformatf("request sweep at position %0d: the steps do not span the take of the flag", position));
+      settle();
+      trigger_ns = (EVENT_CYCLES * core_period + 2.5 > 2560.0) ? EVENT_CYCLES * core_period + 2.5 : 2560.0;
+    endtask
+
+    // ID and RESTART after reset, INTERVAL readback, NOW and PENDING, unmapped addresses, and a request
+    // that reaches the core while the engines initialize after reset
+    task run_restart_register();
+      restart_bring_up();
+      check_register(ADDR_ID, 1);
+      check_register(ADDR_RESTART, 1);
+      for (int code = 0; code < 4; code++)
+        restart_write(32'hFFFF_FE00 | 32'(code));
+      restart_write(32'h1);
+      restart_traffic(3);
+      restart_write(RESTART_NOW | 32'h3);
+      spi_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
+      check_register(ADDR_UNMAPPED, 1);
+      check_register(ADDR_UNMAPPED + 15'(side.range(1, 100)), 1);
+      check_register(ADDR_RESTART, 1);
+      restart_traffic(3);
+      check_register(ADDR_RESTART, 1);
+      expect_marks('{0, 3});
+
+      // core_clk is held low for the length of the transfer, 20 cycles into the initialization, so that the
+      // write lands while it runs. A transfer at 10 MHz is too slow to do so otherwise.
+      reset_chip(60.0);
+      board.mark_serials.delete();
+      fork
+        spi_write(ADDR_RESTART, RESTART_NOW);
+        begin
+          #(20.0 * core_period);
+          monitor.paused = 1;
+          pins.core_hold = 1'b1;
+          #(TRANSFER_NS + 300.0);
+          pins.core_hold = 1'b0;
+          #(20.0 * core_period);
+          monitor.paused = 0;
+        end
+      join
+      check_register(ADDR_RESTART, 1);
+      restart_traffic(3);
+      check_register(ADDR_RESTART, 1);
+      expect_marks('{0});
+      check_counters();
+    endtask
   endclass
 
 endpackage
