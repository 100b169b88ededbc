// Test sequences of the top-level testbench, chosen by +test= and +seed=
`timescale 1ns / 1ps

package kumara_tests_pkg;
  import kumara_model_pkg::*;
  import kumara_tb_pkg::*;
  import kumara_link_pkg::*;
  import kumara_spi_pkg::*;
  import kumara_monitor_pkg::*;

  // spi_cs_n falling to the last rising spi_sclk edge of a transfer, and to the edge that takes the last
  // address bit, after which a read goes to the core
  localparam real TRANSFER_NS = 5550.0;
  localparam real READ_REQUEST_NS = 1550.0;

  class kumara_test;
    virtual kumara_pins pins;
    virtual kumara_outputs outputs;
    link_driver         links;
    spi_driver          spi;
    frame_receiver      monitor;
    traffic_maker       maker;
    random_source       rng;
    random_source       side;
    real                core_period;
    string              test_name;
    int                 seed;
    int                 num_engines;
    real                trigger_ns;
    real                next_trigger;
    real                hold_until;
    bit                 background;
    bit                 background_running;
    logic [3:0]         background_lanes;
    bit                 after_reset;

    function new(input virtual kumara_pins bench_pins, input virtual kumara_outputs chip_outputs, input real period);
      pins = bench_pins;
      outputs = chip_outputs;
      core_period = period;
      links = new(pins);
      spi = new(pins, outputs);
      monitor = new(outputs, period);
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      // Traffic draws from one generator and everything that runs beside it from another, so that both
      // simulators give the same sequence whatever order they run parallel branches in
      maker = new(seed);
      rng = maker.rng;
      side = new(seed + 1000);
      num_engines = 2;
      trigger_ns = (EVENT_CYCLES * core_period + 2.5 > 2560.0) ? EVENT_CYCLES * core_period + 2.5 : 2560.0;
      next_trigger = 0.0;
      hold_until = 0.0;
      background = 0;
      background_running = 0;
      background_lanes = 4'hF;
      after_reset = 0;

      // Scan stays off in every run. rst_n starts high and falls at 80 ns, so that every asynchronous
      // reset, including those behind a reset synchronizer, sees an edge.
      pins.core_hold = 1'b0;
      pins.rst_n = 1'b1;
      pins.test_mode = 1'b0;
      pins.scan_en = 1'b0;
    endfunction

    task run();
      $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period);
      if (example_mismatches() != 0)
        board.fail("the model does not give the frames of the interface specification's examples");
      links.start();
      monitor.start();
      spi.power_up();
      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "overload": run_overload();
        "resets": run_resets();
        "reset_sweep": run_reset_sweep();
        "review": run_review();
        "review2": run_review2();
        "restart_intervals": run_restart_intervals();
        "restart_requests": run_restart_requests();
        "restart_register": run_restart_register();
        "restart_passes": run_restart_passes();
        default: board.fail({"unknown test ", test_name});
      endcase
      $display("%0d frames (%0d back to back, %0d with the reset mark, %0d with the restart mark), %0d events checked, %0d refused, %0d errors",
               board.frames, monitor.back_to_back, board.reset_marks, board.restart_marks, board.events_measured,
               board.refusals, board.errors);
      for (int lane = 0; lane < NUM_LANES; lane++)
        $display("lane %0d statuses: joined %0d, disabled %0d, error %0d, absent %0d", lane,
                 board.statuses_seen[lane][0], board.statuses_seen[lane][1], board.statuses_seen[lane][2],
                 board.statuses_seen[lane][3]);
    endtask

    // Resets and SPI
    // With clock_stopped, core_clk stops low before rst_n falls and runs again 2 ns after rst_n rises,
    // as at power-up
    task reset_chip(input real length, input bit clock_stopped = 0);
      if (clock_stopped) begin
        pins.core_hold = 1'b1;
        #(core_period);
      end
      pins.rst_n = 1'b0;
      hold_until = FOREVER_NS;
      board.reset_asserted($realtime);
      monitor.reset();
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.flush(lane);
      spi.abort_request = 1;
      #(length);
      while (spi.busy)
        #1;
      spi.abort_request = 0;

      // spi_cs_n stays high across the release, and the first transfer may start 10 ns after it
      spi.cs_rose_at = $realtime + 10.0 - spi.gap_ns;
      pins.rst_n = 1'b1;
      board.reset_released($realtime);
      after_reset = 1;
      hold_until = $realtime;
      if (clock_stopped) begin
        #2;
        pins.core_hold = 1'b0;
      end
    endtask

    task spi_write(input logic [14:0] address, input logic [31:0] data, input int bits = 56);
      logic [31:0] unused;
      bit completed;

      spi.transfer(1'b0, address, data, bits, unused, completed);
    endtask

    task check_register(input logic [14:0] address, input bit settled, input int bits = 56);
      logic [31:0] value;
      bit completed;

      spi.transfer(1'b1, address, 32'd0, bits, value, completed);
      if (completed)
        board.check_read(address, value, settled && board.quiet());
    endtask

    // The write lands at the given fraction of a trigger interval, on the grid of next_trigger
    task spi_write_landing(input logic [14:0] address, input logic [31:0] data, input real fraction);
      real ready = (spi.ready_at() > $realtime) ? spi.ready_at() : $realtime;
      real land = next_trigger + fraction * trigger_ns;

      while (land < ready + TRANSFER_NS)
        land += trigger_ns;
      while (land - trigger_ns >= ready + TRANSFER_NS)
        land -= trigger_ns;
      #(land - TRANSFER_NS - $realtime);
      spi_write(address, data);
    endtask

    task first_transfers();
      spi_write(ADDR_CM_WINDOW, 32'(side.range(16, 63)));
      check_register(ADDR_CM_WINDOW, 0);
    endtask

    task identify();
      logic [31:0] value;
      bit completed;

      spi.transfer(1'b1, ADDR_ID, 32'd0, 56, value, completed);
      if (value[31:8] != id_word(0)[31:8] || value[7:0] == 8'd0 || value[7:0] > 8'd3) begin
        board.fail($sformatf("ID register reads 0x%08h", value));
        return;
      end
      num_engines = int'(value[7:0]);
      board.set_engines(num_engines);
      $display("NUM_ENGINES %0d", num_engines);
    endtask

    // The link clocks stay stopped while the tables load, which only shortens the simulation
    task bring_up(input int mask_percent, input logic [3:0] masked_lanes);
      calibration_t table_words = make_calibration(rng, mask_percent, masked_lanes);

      #(80.0 - $realtime);
      pins.rst_n = 1'b0;
      board.reset_asserted($realtime);
      #100;
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.running[lane] = 0;
      pins.rst_n = 1'b1;
      board.reset_released($realtime);
      identify();
      for (int strip = 0; strip < CHIP_STRIPS; strip++)
        spi_write(15'(strip), table_words[strip]);
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.running[lane] = 1;
      #300;
      for (int i = 0; i < 3; i++)
        check_register(15'(side.range(0, CHIP_STRIPS - 1)), 1);
      check_register(ADDR_STATUS, 1);
      next_trigger = $realtime;
    endtask

    // Settled checks
    task check_counters();
      check_register(ADDR_STATUS, 1);
      check_register(ADDR_EVENT_COUNT, 1);
      check_register(ADDR_FRAME_ERRORS, 1);
      check_register(ADDR_WINDOW_ERRORS, 1);
      check_register(ADDR_DROPPED, 1);
      check_register(ADDR_REFUSED, 1);
      check_register(ADDR_LANE_ENABLE, 1);
      check_register(ADDR_RESTART, 1);
    endtask

    task check_contexts(input int count);
      int pool [$] = '{0, 1, 3, 4, 7, 10, 11, 14, 19, 20, 24, 27, 28, 31, 32, 200};

      for (int engine = 0; engine < num_engines; engine++)
        for (int i = 0; i < count; i++)
          check_register(ADDR_CONTEXT + 15'(256 * engine + pool[side.range(0, pool.size() - 1)]), 1);
    endtask

    // Waits for the links to run dry and for every opened event to be framed
    task settle();
      real give_up;

      for (int lane = 0; lane < NUM_LANES; lane++)
        while (links.backlog(lane) > 0)
          #100;
      #300;
      give_up = $realtime + 60000.0;
      while (!board.quiet() && $realtime < give_up)
        #200;
      if (!board.quiet())
        board.fail($sformatf("%0d events were never framed, the first opened at %0.1f ns", board.waiting.size(),
                             board.waiting[0].opened_at));
      #3000;
    endtask

    // Traffic
    task at_trigger();
      real start;

      forever begin
        start = (next_trigger > hold_until) ? next_trigger : hold_until;
        if (pins.rst_n === 1'b1 && $realtime >= start)
          break;
        #((pins.rst_n !== 1'b1 || start - $realtime > 50.0) ? 50.0 : start - $realtime);
      end
      next_trigger = $realtime + trigger_ns;
    endtask

    // After a reset the first lanes start inside the wake-up allowance and the highest lane 60 ns after it,
    // so the chip opens exactly one event whichever starts it sees. The next trigger then waits a whole
    // interval from the late lane, so that no lane sends events faster than one every 2.56 us.
    task send_after_reset(input lane_set_t set, input logic [3:0] lanes);
      int last = 3;

      while (last > 0 && !lanes[last])
        last--;
      for (int lane = 0; lane < last; lane++)
        if (lanes[lane])
          links.push_event(lane, set[lane]);
      #(WAKE_NS + 60.0);
      links.push_event(last, set[last]);
    endtask

    task traffic(input int count, input logic [3:0] lanes, input int per_lane, input int width_high);
      lane_set_t set;

      for (int k = 0; k < count; k++) begin
        set = maker.build_even(per_lane, 1, width_high);
        at_trigger();
        links.send(set, lanes);
      end
    endtask

    // Background traffic whose clusters do not depend on CM_WINDOW between 16 and 63
    task background_run();
      lane_set_t set;
      int counts [NUM_LANES];

      background_running = 1;
      while (background) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          counts[lane] = rng.range(0, 3);
        set = maker.build(counts, 1, 2, 1);
        at_trigger();
        if (!background)
          break;
        if (after_reset) begin
          after_reset = 0;
          send_after_reset(set, background_lanes);
          next_trigger = $realtime + trigger_ns;
        end else begin
          links.send(set, background_lanes);
        end
      end
      background_running = 0;
    endtask

    task background_start(input logic [3:0] lanes);
      background = 1;
      background_lanes = lanes;
      fork
        background_run();
      join_none
      #1;
    endtask

    task background_stop();
      background = 0;
      while (background_running)
        #100;
    endtask

    task wait_triggers(input int count);
      #(count * trigger_ns);
    endtask

    // Workload: back-to-back events with 8 clusters per engine and event
    task run_workload();
      lane_set_t set;
      int code;

      real started;

      bring_up(0, 4'h0);
      started = $realtime;
      for (int k = 0; k < 150; k++) begin
        set = maker.build_exact(8 * num_engines, 1, 6);
        at_trigger();
        links.send(set, 4'hF);

        // An INTERVAL written in mid traffic, which moves the restart marks from event 16 on when it is 16
        if (k == 10 && $value$plusargs("restart_interval=%d", code))
          fork
            begin
              board.restart_from = k + 2;
              spi_write(ADDR_RESTART, 32'(code));
            end
          join_none

        // Writes of INTERVAL 1 with NOW 0 in mid traffic, which must leave every frame as it is
        if ($test$plusargs("interval_writes") && k % 20 == 10)
          fork
            begin
              board.restart_from = board.opened;
              spi_write(ADDR_RESTART, 32'h1);
            end
          join_none

        // The receiver misses the next frame, about 66 frames in
        if (k == 70)
          board.withhold = 1;
      end
      settle();
      $display("FIGURE traffic_from_ns %0.0f", started);
      $display("FIGURE traffic_to_ns %0.0f", $realtime);
      check_counters();
      check_contexts(4);
      check_recovery(150);
      $display("FIGURE sustained_clusters_per_engine %0.2f",
               real'(board.clusters_clean) / real'(board.events_measured) / real'(num_engines));
    endtask

    // The receiver lost one frame of the workload. It must drop the frames up to the next restart mark, which
    // stale contexts decode wrongly, and decode every frame from the mark on. With one engine the marks fall
    // on frames 0, 64 and 128.
    task check_recovery(input int events);
      int marks = 0;
      int interval = restart_interval(board.assembler.interval_code);

      for (int e = 0; e < num_engines; e++)
        marks += (events / num_engines + ((e < events % num_engines) ? 1 : 0) + interval - 1) / interval;
      $display("receiver: %0d frames decoded, %0d dropped after the lost frame, %0d of them decoded wrongly without the restart rule",
               board.receiver.decoded, board.receiver.dropped, board.stale_wrong);
      if (board.restart_marks != marks || board.reset_marks != 1)
        board.fail($sformatf("%0d frames with the restart mark and %0d with the reset mark, expected %0d and 1",
                             board.restart_marks, board.reset_marks, marks));
      if (board.receiver.losses != 1 || board.receiver.dropped == 0 || board.stale_wrong == 0)
        board.fail($sformatf("receiver: %0d losses, %0d frames dropped, %0d decoded wrongly by stale contexts",
                             board.receiver.losses, board.receiver.dropped, board.stale_wrong));
      if (board.receiver.decoded + board.receiver.dropped != events - 1)
        board.fail($sformatf("receiver: %0d frames decoded and %0d dropped of %0d received", board.receiver.decoded,
                             board.receiver.dropped, events - 1));
    endtask

    // Random traffic: cluster counts, widths, gaps, lanes, noise on idle links and in the falling half
    task random_traffic(input int count);
      lane_set_t set;
      int counts [NUM_LANES];
      int width_low;
      int width_high;
      int pick;
      logic [3:0] lanes;

      for (int k = 0; k < count; k++) begin
        pick = rng.range(0, 99);
        width_low = (pick < 10) ? 5 : 1;
        width_high = (pick < 10) ? 30 : (pick < 30) ? 10 : 4;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          pick = rng.range(0, 99);
          counts[lane] = (pick < 4) ? rng.range(17, 20) : (pick < 15) ? 0 : rng.range(1, 5);
        end
        lanes = rng.chance(85) ? 4'hF : 4'(rng.range(1, 15));
        set = maker.build(counts, width_low, width_high);
        if (rng.chance(25))
          next_trigger += real'(rng.range(200, 8000));
        at_trigger();
        links.send(set, lanes);
      end
    endtask

    task run_random();
      bring_up(3, 4'h0);
      calibration_patterns();
      maker.end_percent = 20;
      spi_write(ADDR_CM_WINDOW, 32'(side.range(6, 40)));
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.noisy[lane] = 1;

      // Six bursts of 18 events, so that each engine also passes a context restart after SPI writes
      for (int block = 0; block < 6; block++) begin
        next_trigger = $realtime + 500.0;
        fork
          random_traffic(18);
          begin
            #(real'(side.range(3000, 9000)));
            check_register(ADDR_STATUS, 0);
            check_register(ADDR_CONTEXT + 15'(256 * side.range(0, num_engines - 1) + side.range(0, 31)), 0);
            check_register(ADDR_FRAME_ERRORS, 0);
          end
        join
        settle();
        check_counters();
        check_contexts(3);

        // Tables changed between bursts
        for (int engine = 0; engine < num_engines; engine++)
          spi_write(ADDR_CONTEXT + 15'(256 * engine + side.range(0, 27)), 32'(side.range(8, 248)));
        for (int i = 0; i < 4; i++)
          spi_write(15'(side.range(0, CHIP_STRIPS - 1)),
                    calibration_word(10'(side.range(20, 280)), 10'(side.range(22, 34)), 10'(side.range(8, 14)),
                                     side.chance(10)));
        spi_write(ADDR_CM_WINDOW, 32'(side.range(6, 40)));
      end
      check_register(15'h0200 + 15'(side.range(0, 511)), 1);
      check_register(ADDR_UNMAPPED + 15'(side.range(0, 100)), 1);
      check_register(ADDR_CONTEXT + 15'h0200 + 15'(side.range(0, 255)), 1);
    endtask

    // Two strips of each calibration memory take a random word and its complement, which are read back,
    // and then get their table word again
    task calibration_patterns();
      int strip;
      logic [31:0] word;
      logic [31:0] kept;

      for (int k = 0; k < 4; k++) begin
        strip = (k / 2) * 2 * LANE_STRIPS + side.range(0, 2 * LANE_STRIPS - 1);
        kept = board.calibration[strip];
        word = side.next();
        spi_write(15'(strip), word);
        check_register(15'(strip), 1);
        spi_write(15'(strip), ~word);
        check_register(15'(strip), 1);
        spi_write(15'(strip), kept);
      end
    endtask

    // Overload: lanes over 16 clusters, events over 8 per engine, worst-case binarization
    task run_overload();
      lane_set_t set;
      lane_result_t result;
      int counts [NUM_LANES];
      int crowded;

      bring_up(0, 4'h0);

      // 24 clusters of width 1 on lane 3, then single clusters on every lane
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          counts[lane] = (k == 0 && lane == 3) ? 24 : 1;
        set = maker.build(counts, 1, 1);
        at_trigger();
        links.send(set, 4'hF);
      end

      // 40 clusters on every lane: the lanes drop 96, which the header saturates at 63. The strips stand
      // far above their pedestals, so that the first mean lies between them and the quiet strips.
      for (int lane = 0; lane < NUM_LANES; lane++)
        counts[lane] = 40;
      set = maker.build(counts, 1, 1, 1);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
        if (int'(result.drops) < 16)
          board.fail($sformatf("bench: lane %0d drops %0d clusters, expected at least 16", lane, result.drops));
      end
      at_trigger();
      links.send(set, 4'hF);

      for (int k = 0; k < 32; k++) begin
        case (k % 4)
          0: begin
            crowded = rng.range(0, 3);
            for (int lane = 0; lane < NUM_LANES; lane++)
              counts[lane] = (lane == crowded) ? rng.range(17, 24) : rng.range(2, 4);
            set = maker.build(counts, 1, 1);
          end
          1: begin
            for (int lane = 0; lane < NUM_LANES; lane++)
              counts[lane] = rng.range(3 * num_engines, 4 * num_engines);
            set = maker.build(counts, 1, 3);
          end
          2: begin
            // Deltas of 256 and more need all nine prefix bins
            set[0] = maker.lane(0, 1, 5, 12);
            set[1] = maker.lane(1, 0, 1, 1);
            set[2] = maker.lane(2, 1, 5, 20, 24);
            set[3] = maker.lane(3, rng.range(1, 2), 5, 20);
          end
          default: begin
            for (int lane = 0; lane < NUM_LANES; lane++)
              counts[lane] = rng.range(1, 3);
            set = maker.build(counts, 5, 40);
          end
        endcase
        at_trigger();
        links.send(set, 4'hF);
      end
      settle();
      long_outstanding_run();
      settle();
      check_counters();
      check_contexts(3);
      longest_frames();
      worst_case_workload(4, 6, 64);
      worst_case_workload(1, 16, 8);
      check_counters();
      check_contexts(2);
    endtask

    // 8 x NUM_ENGINES clusters of width 5 (eleven width bins) spread evenly over the chip, so that every
    // position delta is as long as that many clusters allow
    task worst_case_set(output lane_set_t set, output cluster_t planned[$]);
      int per_lane = 2 * num_engines;
      int pitch = LANE_STRIPS / per_lane;
      int firsts [NUM_LANES][$];
      int widths [NUM_LANES][$];
      lane_result_t result;
      cluster_t placed;

      planned = {};
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int i = 0; i < per_lane; i++) begin
          firsts[lane].push_back(pitch * i + pitch / 2);
          widths[lane].push_back(5);
        end
        set[lane] = make_placed(rng, lane, board.calibration, firsts[lane], widths[lane]);
        result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
        foreach (result.clusters[i]) begin
          placed = result.clusters[i];
          placed.first += 9'(lane * LANE_STRIPS);
          planned.push_back(placed);
        end
      end
    endtask

    // Each context of every engine is written to `against`, or 256 less it, whichever the bins of the
    // set take less often
    task contexts_against(input cluster_t planned[$], input int against);
      bin_t decisions [$];
      int ones [28];
      int zeros [28];

      binarize(planned, decisions);
      foreach (ones[i]) begin
        ones[i] = 0;
        zeros[i] = 0;
      end
      foreach (decisions[i])
        if (decisions[i].value)
          ones[decisions[i].address]++;
        else
          zeros[decisions[i].address]++;
      for (int engine = 0; engine < num_engines; engine++)
        for (int address = 0; address < 28; address++)
          if (ones[address] + zeros[address] > 0)
            spi_write(ADDR_CONTEXT + 15'(256 * engine + address),
                      32'((ones[address] > zeros[address]) ? against : 256 - against));
    endtask

    // Bursts of events at the worst-case binarization, back to back at the trigger interval, each burst
    // from contexts written against the data at `against`. The bench fails on a refused trigger, since
    // traffic at the rated interval must never fill the output queue. The update moves a probability by at
    // most 32 per event, so the first events of each engine in a burst code above one bit per bin.
    task worst_case_workload(input int bursts, input int events, input int against);
      lane_set_t set;
      cluster_t planned [$];
      bin_t decisions [$];
      int stalls [3];
      int waits [3];
      int frames_before;
      int words = 0;
      int clusters_before;
      int events_before;
      int full_before;
      real started;

      settle();
      restart_write(32'h3);
      worst_case_set(set, planned);
      binarize(planned, decisions);
      if (planned.size() != 8 * num_engines)
        board.fail($sformatf("bench: %0d clusters at the worst-case binarization, expected %0d", planned.size(),
                             8 * num_engines));
      foreach (stalls[e]) begin
        stalls[e] = engine_output_stalls[e];
        waits[e] = engine_coder_waits[e];
      end
      full_before = queue_full_cycles;
      queue_most = 0;
      frames_before = board.frames;
      clusters_before = board.clusters_clean;
      events_before = board.events_measured;
      started = $realtime;
      board.longest_frame = 0;
      for (int burst = 0; burst < bursts; burst++) begin
        contexts_against(planned, against);
        next_trigger = $realtime;
        for (int k = 0; k < events; k++) begin
          at_trigger();
          links.send(set, 4'hF);
        end
        settle();
      end
      $display("worst case: %0d clusters and %0d bins per event, contexts at %0d against the data, %0d events, longest frame %0d words, %0d triggers refused",
               planned.size(), decisions.size(), against, bursts * events, board.longest_frame, board.refusals);
      $display("worst case: %0.2f clusters per engine and event",
               real'(board.clusters_clean - clusters_before) / real'(board.events_measured - events_before)
               / real'(num_engines));
      if (probes_bound) begin
        for (int e = 0; e < num_engines; e++)
          $display("worst case, engine %0d: %0d cycles stalled on a full output FIFO, %0d cycles of the coder waiting for the packer",
                   e, engine_output_stalls[e] - stalls[e], engine_coder_waits[e] - waits[e]);
        $display("worst case: output queue at most %0d words, full for %0d cycles", queue_most,
                 queue_full_cycles - full_before);
      end else begin
        $display("worst case: engine stalls not observed, no probe is bound in this bench");
      end
      if (board.events_measured - events_before != bursts * events)
        board.fail($sformatf("worst case: %0d of %0d events framed", board.events_measured - events_before,
                             bursts * events));
    endtask

    // Eight clusters of width 5, 59 strips apart, give 184 bins, and each context starts at the probability
    // that its bins do not take (8 or 248), so the first frame is about as long as legal traffic makes it.
    // The update moves each probability by at most 32 per event, so later frames shrink. A trigger may be
    // refused while the output is behind.
    task longest_frames();
      int firsts [NUM_LANES][$];
      int widths [NUM_LANES][$];
      lane_set_t set;
      cluster_t planned [$];
      cluster_t placed;
      lane_result_t result;
      bin_t decisions [$];
      int ones [28];
      int zeros [28];

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        firsts[lane] = '{59, 123};
        widths[lane] = '{5, 5};
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        set[lane] = make_placed(rng, lane, board.calibration, firsts[lane], widths[lane]);
        result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
        foreach (result.clusters[i]) begin
          placed = result.clusters[i];
          placed.first += 9'(lane * LANE_STRIPS);
          planned.push_back(placed);
        end
      end

      // Probabilities against the bins
      binarize(planned, decisions);
      foreach (ones[i]) begin
        ones[i] = 0;
        zeros[i] = 0;
      end
      foreach (decisions[i])
        if (decisions[i].value)
          ones[decisions[i].address]++;
        else
          zeros[decisions[i].address]++;
      if (planned.size() != 8 || decisions.size() != 184)
        board.fail($sformatf("bench: %0d clusters and %0d bins, expected 8 and 184", planned.size(), decisions.size()));
      for (int engine = 0; engine < num_engines; engine++)
        for (int address = 0; address < 28; address++)
          if (ones[address] + zeros[address] > 0)
            spi_write(ADDR_CONTEXT + 15'(256 * engine + address), (ones[address] > zeros[address]) ? 32'd8 : 32'd248);

      // Context reads while the engine codes, which it must refuse
      board.overload = 1;
      next_trigger = $realtime;
      fork
        for (int k = 0; k < 8 * num_engines; k++) begin
          at_trigger();
          links.send(set, 4'hF);
        end
        begin
          #(2.0 * trigger_ns);
          for (int k = 0; k < 3 * num_engines; k++)
            check_register(ADDR_CONTEXT + 15'(256 * (k % num_engines) + side.range(0, 27)), 0);
        end
      join
      board.overload = 0;
      settle();
      if (board.refused == 0)
        board.fail("bench: no context read was refused while the engine coded");
      $display("longest frame %0d words, longest time from an opening to its frame %0.0f ns, %0d triggers refused",
               board.longest_frame, board.longest_latency, board.refusals);
      check_counters();
    endtask

    // With these probabilities, eight clusters of width 8 placed 38 strips apart keep the coder's interval
    // around the middle of its range for over a hundred renormalizations up to the flush, so the packer
    // holds one run of outstanding bits of that length.
    task long_outstanding_run();
      int probability [28] = '{244, 244, 248, 240, 128, 155, 197, 12, 12, 8, 8, 240, 244, 240, 240, 244, 12, 240,
                               244, 240, 124, 64, 16, 65, 192, 219, 198, 240};
      int firsts [NUM_LANES][$];
      int widths [NUM_LANES][$];
      int first;
      int longest = 0;
      lane_set_t set;
      lane_result_t result;
      cluster_t planned [$];
      cluster_t placed;
      bin_t decisions [$];
      arith_encoder coder = new();

      for (int engine = 0; engine < num_engines; engine++)
        for (int address = 0; address < 28; address++)
          spi_write(ADDR_CONTEXT + 15'(256 * engine + address), 32'(probability[address]));

      for (int i = 0; i < 8; i++) begin
        first = 30 + 38 * i;
        firsts[first / LANE_STRIPS].push_back(first % LANE_STRIPS);
        widths[first / LANE_STRIPS].push_back(8);
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        set[lane] = make_placed(rng, lane, board.calibration, firsts[lane], widths[lane]);
        result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
        foreach (result.clusters[i]) begin
          placed = result.clusters[i];
          placed.first += 9'(lane * LANE_STRIPS);
          planned.push_back(placed);
        end
      end

      // The case holds only while the model agrees
      binarize(planned, decisions);
      foreach (decisions[i]) begin
        coder.encode(decisions[i].value, 8'(probability[decisions[i].address]));
        if (coder.outstanding > longest)
          longest = coder.outstanding;
      end
      if (planned.size() != 8 || longest < 60)
        board.fail($sformatf("bench: %0d clusters and a run of %0d outstanding bits, expected 8 and at least 60",
                             planned.size(), longest));

      next_trigger = $realtime;
      at_trigger();
      links.send(set, 4'hF);
    endtask

    // Resets, each alone in mid traffic and all together, with an access right after each
    task run_resets();
      real seen;

      bring_up(0, 4'h0);
      background_start(4'hF);

      // rst_n alone, at its minimum length, then a write and a read in the first transfers
      wait_triggers(2);
      #(real'(side.range(0, 2500)));
      reset_chip(60.0);
      first_transfers();
      check_register(ADDR_ID, 0);
      check_register(ADDR_RESTART, 0);
      wait_triggers(2);

      // rst_n with core_clk stopped, 50 samples into an event of lane 3, so that the core side of its link
      // FIFO last saw a write pointer other than 0
      seen = links.started_at[3];
      while (links.started_at[3] == seen)
        #10;
      #(links.started_at[3] + 50.0 * links.period[3] - $realtime);
      reset_chip(60.0, 1);
      first_transfers();
      wait_triggers(2);

      // Lane 0 disabled and enabled again in mid traffic
      spi_write_landing(ADDR_LANE_ENABLE, 32'hE, 0.5);
      wait_triggers(2);
      spi_write_landing(ADDR_LANE_ENABLE, 32'hF, 0.5);
      wait_triggers(3);

      // spi_cs_n raised inside transfers, then a write and a read after the shortest gap
      spi_write(ADDR_CM_WINDOW, 32'd40, 30);
      check_register(ADDR_CM_WINDOW, 0);
      spi_write(ADDR_CM_WINDOW, 32'd41, 55);
      check_register(ADDR_CM_WINDOW, 0, 45);
      first_transfers();
      background_stop();
      settle();
      check_counters();

      lane_wake_sweep();
      reset_in_flight();
      random_state_reset();
      settle();
      check_counters();
      check_contexts(2);
      test_mode_clock();
      traffic(2, 4'hF, 2, 4);
      settle();
      check_counters();
      check_contexts(1);
    endtask

    // rst_n at each stage of an event's way through the chip: lane processing, gathering, coding, framing
    // and sending. Nothing follows the reset, so the engines must be idle with fresh contexts.
    task reset_in_flight();
      lane_set_t set;

      for (int k = 0; k < 12; k++) begin
        set = maker.build_even(2, 5, 12);
        at_trigger();
        links.send(set, 4'hF);
        #(2700.0 + 450.0 * k);
        reset_chip(60.0);
        first_transfers();
        check_register(ADDR_STATUS, 1);
        for (int engine = 0; engine < num_engines; engine++)
          check_register(ADDR_CONTEXT + 15'(256 * engine + side.range(0, 31)), 1);
        next_trigger = $realtime;
      end
    endtask

    // In test mode out_clk shows core_clk, and only rst_n clears the chip, so registers keep their values.
    // The SPI shift logic runs on core_clk then as well, so test mode lasts less than the 56 bits of a
    // command, and a reset follows it.
    task test_mode_clock();
      real step = core_period / 4.0;
      logic previous;
      int rises = 0;

      // spi_cs_n clears the SPI shift logic only outside test mode, so its 200 ns lie on either side
      spi_write(ADDR_CM_WINDOW, 32'(side.range(17, 63)));
      #(spi.ready_at() - $realtime);
      monitor.paused = 1;
      pins.test_mode = 1'b1;
      #(real'($rtoi($realtime / core_period) + 4) * core_period + core_period / 8.0 - $realtime);
      previous = outputs.out_clk;
      for (int i = 0; i < 96; i++) begin
        #(step);
        if (outputs.out_clk === 1'b1 && previous !== 1'b1)
          rises++;
        previous = outputs.out_clk;
      end
      if (rises != 24)
        board.fail($sformatf("out_clk rose %0d times in 24 core clock cycles of test mode", rises));
      pins.test_mode = 1'b0;
      spi.cs_rose_at = $realtime;
      check_register(ADDR_CM_WINDOW, 1);
      check_register(ADDR_EVENT_COUNT, 1);
      reset_chip(60.0);
      monitor.paused = 0;
      first_transfers();
      next_trigger = $realtime;
    endtask

    // Lane 1 starts at a growing delay after the write that enables it again. Lane 0 follows 250 ns later
    // inside the window, so one event opens whether lane 1 is seen or not.
    task lane_wake_sweep();
      real offsets [$] = '{20.0, 60.0, 100.0, 140.0, 180.0, 220.0, 300.0};
      lane_set_t set;
      real landed;
      real target;

      foreach (offsets[i]) begin
        spi_write(ADDR_LANE_ENABLE, 32'hD);
        #2000;
        set = maker.build_even(2, 1, 3);
        landed = ((spi.ready_at() > $realtime) ? spi.ready_at() : $realtime) + TRANSFER_NS;
        fork
          spi_write(ADDR_LANE_ENABLE, 32'hF);
          begin
            target = landed + offsets[i];
            #(target - links.period[1] / 4.0 - $realtime);
            links.push_event(1, set[1]);
            #250;
            links.push_event(0, set[0]);
          end
        join
        #10;
        target = links.started_at[1] - landed;
        settle();
        $display("lane 1 starts %0.1f ns after the write that enables it: status %0d", target, board.last_status[1]);
      end
    endtask

    // Junk on every input, then rst_n cuts a transfer short while lanes are held in reset
    task random_state_reset();
      logic [127:0] frames;
      lane_set_t set;
      logic [14:0] address;

      board.matching = 0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        links.noisy[lane] = 1;
        for (int k = 0; k < 4; k++) begin
          frames = '0;
          for (int strip = 0; strip < LANE_STRIPS; strip++)
            frames[strip] = rng.chance(4);
          set[lane] = make_samples(rng, lane, board.calibration, rng.range(0, 8), 1, 6, 0, 0);
          links.push_framed(lane, set[lane], frames);
        end
      end
      for (int k = 0; k < 3; k++) begin
        address = side.chance(50) ? ADDR_LANE_ENABLE + 15'(side.range(0, 8)) : ADDR_CONTEXT + 15'(side.range(0, 767));
        spi_write(address, side.next(), side.range(20, 56));
      end
      spi_write(ADDR_LANE_ENABLE, 32'(side.range(0, 14)));
      fork
        spi_write(ADDR_CONTEXT + 15'(side.range(0, 255)), side.next());
        begin
          #(real'(side.range(100, 5000)));
          board.matching = 1;
          reset_chip(60.0);
        end
      join
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.noisy[lane] = 0;
      background_start(4'hF);
      first_transfers();
      wait_triggers(3);
      background_stop();
    endtask

    // rst_n swept across the clock crossings: link FIFO, SPI request, SPI answer and the output registers
    task run_reset_sweep();
      real seen;
      real edge_at;
      int strip;
      logic [31:0] old;
      logic [31:0] value;
      bit completed;

      bring_up(0, 4'h0);
      background_start(4'hF);
      wait_triggers(1);

      // Start entry of lane 0 crossing into the core
      for (int k = 0; k < 12; k++) begin
        seen = links.started_at[0];
        while (links.started_at[0] == seen)
          #1;
        edge_at = links.started_at[0];
        #(edge_at + 5.0 * k - 3.0 - $realtime);
        reset_chip(60.0);
        first_transfers();
      end

      // Calibration write crossing from SPI, with lane 3 idle so its table may change under the reset
      background_stop();
      settle();
      background_start(4'h7);
      for (int k = 0; k < 12; k++) begin
        strip = 3 * LANE_STRIPS + side.range(0, LANE_STRIPS - 1);
        old = board.calibration[strip];
        while (spi.busy || $realtime < spi.ready_at())
          #1;
        fork
          spi_write(15'(strip), calibration_word(10'(side.range(20, 280)), 10'(side.range(22, 34)),
                                                10'(side.range(8, 14)), 1'b0));
          begin
            #(TRANSFER_NS + 5.0 * (k - 2));
            reset_chip(60.0);
          end
        join
        board.calibration_uncertain(strip, old);
        check_register(15'(strip), 0);
        first_transfers();
      end
      background_stop();
      background_start(4'hF);

      // Read answer crossing back into the SPI clock
      for (int k = 0; k < 8; k++) begin
        while (spi.busy || $realtime < spi.ready_at())
          #1;
        fork
          spi.transfer(1'b1, ADDR_EVENT_COUNT, 32'd0, 56, value, completed);
          begin
            #(1550.0 + 37.0 + 100.0 * k);
            reset_chip(60.0);
          end
        join
        first_transfers();
      end

      // Output registers on the divided clock, in the middle of a frame
      for (int k = 0; k < 4; k++) begin
        while (!monitor.in_frame)
          #5;
        @(posedge outputs.out_clk);
        #(core_period * k / 2.0);
        reset_chip(60.0);
        first_transfers();
      end

      background_stop();
      settle();
      check_counters();
    endtask

    // Design review cases R1 to R6
    task run_review();
      lane_set_t set;
      logic [127:0] frames;
      int counts [NUM_LANES];

      bring_up(0, 4'h0);

      // Lanes enabled one by one in mid traffic
      spi_write(ADDR_LANE_ENABLE, 32'h0);
      next_trigger = $realtime + 500.0;
      fork
        traffic(18, 4'hF, 3, 4);
        begin
          spi_write_landing(ADDR_LANE_ENABLE, 32'h1, 0.5);
          spi_write_landing(ADDR_LANE_ENABLE, 32'h3, 0.5);
          spi_write_landing(ADDR_LANE_ENABLE, 32'h7, 0.5);
          spi_write_landing(ADDR_LANE_ENABLE, 32'hF, 0.5);
        end
      join
      settle();

      // A lane disabled in mid traffic and enabled again
      next_trigger = $realtime + 500.0;
      fork
        traffic(10, 4'hF, 3, 4);
        begin
          spi_write_landing(ADDR_LANE_ENABLE, 32'hD, 0.5);
          spi_write_landing(ADDR_LANE_ENABLE, 32'hF, 0.5);
        end
      join
      settle();
      check_counters();

      // A link clock stopped 60 samples into an event, restarted three events later
      next_trigger = $realtime + 500.0;
      fork
        traffic(9, 4'hF, 2, 4);
        begin
          #(2.0 * trigger_ns + 500.0 + 60.0 * 20.0);
          links.running[2] = 0;
          links.flush(2);
          #(3.0 * trigger_ns);
          links.running[2] = 1;
        end
      join
      settle();

      // Extra and missing frame bits
      for (int k = 0; k < 6; k++) begin
        set = maker.build_even(2, 1, 4);
        at_trigger();
        frames = 128'd1;
        case (k)
          0: frames[77] = 1'b1;
          1: frames[0] = 1'b0;
          2: frames[1] = 1'b1;
          3: frames[127] = 1'b1;
          default: ;
        endcase
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (lane == k % NUM_LANES)
            links.push_framed(lane, set[lane], frames);
          else
            links.push_event(lane, set[lane]);
      end
      settle();
      check_counters();

      // First event and first transfer after a reset in mid traffic
      background_start(4'hF);
      wait_triggers(2);
      #(real'(side.range(0, 2500)));
      reset_chip(60.0);
      first_transfers();
      wait_triggers(2);
      background_stop();
      settle();

      // Sparse events (one cluster of width 1), then sparse and full events back to back
      for (int k = 0; k < 22; k++) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          counts[lane] = 0;
        if (k < 10 || k % 2 == 0) begin
          counts[rng.range(0, 3)] = 1;
          set = maker.build(counts, 1, 1);
        end else begin
          set = maker.build_even(2 * num_engines, 1, 6);
        end
        at_trigger();
        links.send(set, 4'hF);
      end
      settle();
      for (int address = 0; address < 32; address++)
        check_register(ADDR_CONTEXT + 15'(address), 1);

      // Long idle gaps, then back-to-back events on every lane
      #40000;
      next_trigger = $realtime;
      traffic(8, 4'hF, num_engines, 5);
      #30000;
      traffic(3, 4'h1, 2, 3);
      settle();
      check_counters();
      cut_in_lane_order();
    endtask

    // 4, 4, 0 and 3 clusters on lanes 0 to 3. The engine's limit keeps the first clusters in lane order, so
    // with one engine lane 3 loses its three, keeps status 0 and gets its cut flag.
    task cut_in_lane_order();
      int counts [NUM_LANES] = '{4, 4, 0, 3};
      int limit = 8 * num_engines;
      int kept = (limit < 11) ? limit : 11;
      lane_set_t set;
      lane_result_t result;
      frame_t frame;

      set = maker.build(counts, 1, 4);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
        if (result.clusters.size() != counts[lane] || result.drops != 0)
          board.fail($sformatf("bench: lane %0d has %0d clusters, expected %0d", lane, result.clusters.size(),
                               counts[lane]));
      end
      next_trigger = $realtime;
      at_trigger();
      links.send(set, 4'hF);
      settle();
      frame = board.last_frame;
      if (frame.count != 8'(kept) || frame.lane_drops != 0 || frame.engine_drops != 6'(11 - kept)
          || frame.cut_flags != ((kept < 11) ? 4'b1000 : 4'b0000) || frame.lane_status != 8'h00)
        board.fail($sformatf("4, 4, 0 and 3 clusters: count %0d, lane drops %0d, engine drops %0d, cut flags %b, lane status 0x%02h",
                             frame.count, frame.lane_drops, frame.engine_drops, frame.cut_flags, frame.lane_status));
      check_register(ADDR_DROPPED, 1);
    endtask

    // Second review cases
    task run_review2();
      lane_set_t set;
      logic [127:0] frames;
      int counts [NUM_LANES];
      real saved;
      int window_errors;
      int first_frame;

      bring_up(2, 4'b1000);

      // Truncated mean with no strip in its window, and a fully masked lane
      for (int k = 0; k < 2; k++) begin
        set = maker.build_even(2, 1, 4);
        set[k] = make_empty_window(k, board.calibration);
        at_trigger();
        links.send(set, 4'hF);
      end
      settle();

      // Lane 3 starts at least 72 cycles after the others, with events 341 cycles apart. Each late start is
      // a window error and opens no event, so the engines keep alternating.
      settle();
      check_register(ADDR_WINDOW_ERRORS, 1);
      window_errors = board.window_errors_min[3];
      first_frame = board.frame_engines.size();
      saved = trigger_ns;
      trigger_ns = EVENT_CYCLES * core_period;
      for (int k = 0; k < 10; k++) begin
        set = maker.build_even(2, 1, 4);
        at_trigger();
        links.send(set, 4'h7);
        fork
          begin
            #(70.0 * core_period + 40.0);
            links.push_event(3, set[3]);
          end
        join_none
      end
      trigger_ns = saved;
      settle();
      check_counters();
      if (board.window_errors_min[3] - window_errors != 10 || board.frame_engines.size() - first_frame != 10)
        board.fail($sformatf("late lane 3: %0d window errors and %0d frames, expected 10 and 10",
                             board.window_errors_min[3] - window_errors, board.frame_engines.size() - first_frame));
      for (int i = first_frame + 1; i < board.frame_engines.size(); i++)
        if (board.frame_engines[i] != (board.frame_engines[i - 1] + 1) % num_engines)
          board.fail($sformatf("late lane 3: frame %0d on engine %0d after engine %0d", i - first_frame,
                               board.frame_engines[i], board.frame_engines[i - 1]));

      // One false frame bit on a lane that searches after a misplaced one
      for (int k = 0; k < 4; k++) begin
        set = maker.build_even(2, 1, 4);
        at_trigger();
        links.send(set, 4'b1101);
        frames = 128'd1;
        if (k == 0) begin
          frames[40] = 1'b1;
          frames[90] = 1'b1;
        end
        links.push_framed(1, set[1], frames);
      end
      settle();
      check_counters();

      // Lane 2 disabled just after the last sample of an event it joined, while it still processes it
      set = maker.build_even(3, 1, 4);
      next_trigger = $realtime + TRANSFER_NS;
      fork
        begin
          at_trigger();
          links.send(set, 4'hF);
        end
        begin
          #(next_trigger + 128.0 * 20.0 + 40.0 - TRANSFER_NS - $realtime);
          spi_write(ADDR_LANE_ENABLE, 32'hB);
        end
      join
      next_trigger = $realtime + 4000.0;
      traffic(3, 4'hF, 2, 4);
      settle();
      spi_write(ADDR_LANE_ENABLE, 32'hF);
      check_counters();

      // Prefix contexts written to P = 8 make every one bin cost about five bits, so a heavy event on
      // lanes 0 and 1 gives a long frame. A light event on lanes 2 and 3, opened just after the holdoff,
      // is then framed before that frame has left the chip.
      for (int engine = 0; engine < num_engines; engine++)
        for (int address = 0; address < 20; address++)
          if (address < W_SUFFIX || address >= D_PREFIX)
            spi_write(ADDR_CONTEXT + 15'(256 * engine + address), 32'd8);
      next_trigger = $realtime;
      for (int k = 0; k < num_engines; k++) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          counts[lane] = (lane < 2) ? 4 * num_engines : 0;
        set = maker.build(counts, 5, 12);
        at_trigger();
        links.send(set, 4'b0011);
        #((HOLDOFF_CYCLES + 16) * core_period);
        for (int lane = 0; lane < NUM_LANES; lane++)
          counts[lane] = int'(lane == 2);
        set = maker.build(counts, 1, 1);
        links.send(set, 4'b1100);
        next_trigger = $realtime + 2.0 * trigger_ns;
      end
      settle();
      if (monitor.back_to_back == 0)
        board.fail("no two frames left the chip back to back");

      // Engine choice through empty events and a reset, decoded with the engine named in each header
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 9; k++) begin
          for (int lane = 0; lane < NUM_LANES; lane++)
            counts[lane] = (k % 3 == 1) ? 0 : rng.range(1, 3);
          set = maker.build(counts, 1, 6);
          at_trigger();
          links.send(set, 4'hF);
        end
        settle();
        check_contexts(2);
        if (pass == 0) begin
          reset_chip(60.0);
          first_transfers();
          next_trigger = $realtime;
        end
      end
      check_counters();
    endtask

    // Context restart schedule and requests
    function string serial_list(input int serials[$]);
      string text = "";

      foreach (serials[i])
        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", serials[i])};
      return text;
    endfunction

    // Marks of one engine's schedule, on the events of every engine. The restart cases send num_engines
    // times as many events as with one engine, so each engine sees the one-engine sequence on its own.
    function automatic int_queue_t every_engine(input int marks[$]);
      int_queue_t serials;

      foreach (marks[i])
        for (int e = 0; e < num_engines; e++)
          serials.push_back(marks[i] * num_engines + e);
      return serials;
    endfunction

    task expect_marks(input int one_engine[$]);
      int expected [$] = every_engine(one_engine);

      if (board.mark_serials != expected)
        board.fail($sformatf("restart marks on events %s, expected %s", serial_list(board.mark_serials),
                             serial_list(expected)));
    endtask

    // Lane 0 alone carries the restart cases' events, which keeps their runs short
    task restart_traffic(input int count);
      traffic(count * num_engines, 4'h1, 2, 3);
      settle();
    endtask

    // Only lane 0 is enabled and calibrated, and the other link clocks stay stopped
    task restart_bring_up();
      calibration_t table_words = make_calibration(rng, 0, 4'h0);

      #(80.0 - $realtime);
      pins.rst_n = 1'b0;
      board.reset_asserted($realtime);
      #100;
      for (int lane = 0; lane < NUM_LANES; lane++)
        links.running[lane] = 0;
      pins.rst_n = 1'b1;
      board.reset_released($realtime);
      identify();
      spi_write(ADDR_LANE_ENABLE, 32'h1);
      for (int strip = 0; strip < LANE_STRIPS; strip++)
        spi_write(15'(strip), table_words[strip]);
      links.running[0] = 1;
      #300;
      check_register(15'(side.range(0, LANE_STRIPS - 1)), 1);
      check_register(ADDR_STATUS, 1);
      next_trigger = $realtime;
    endtask

    task restart_write(input logic [31:0] data);
      spi_write(ADDR_RESTART, data);
      check_register(ADDR_RESTART, 1);
    endtask

    // Every interval, each written while the chip is idle. 64 to 16 comes with the position past 15, so the
    // next event ends with a restart. 16 to 256, 256 to 16 below position 15, and 16 to 1,024 keep the
    // position counting.
    task run_restart_intervals();
      restart_bring_up();
      restart_write(32'h1);
      restart_traffic(20);
      restart_write(32'h0);
      restart_traffic(40);
      restart_write(32'h2);
      restart_traffic(262);
      restart_write(32'h0);
      restart_traffic(6);
      restart_write(32'hFFFF_FE03);
      restart_traffic(1024);
      expect_marks('{0, 21, 37, 53, 309, 325, 1349});
      check_counters();
      $display("restart marks on events %s", serial_list(board.mark_serials));
    endtask

    // Requests: NOW while idle and written twice, NOW taken with an event without clusters, then sweeps of
    // the request's arrival over one event. Last, contexts written over SPI and then NOW.
    //
    // With lane 0 alone on a 2,580 ns grid, the dispatcher leaves its wait for the engine about 2,340 ns after
    // the event's trigger, sends its end marker at 4,901 ns and the engine runs the update pass from 4,991 to
    // 5,231 ns. A write lands 28.8 ns after the last rising spi_sclk edge. These times were taken once from
    // the dispatcher and engine states. The sweeps span four cycles either side of the take and of the end
    // marker, and six points of the update pass.
    localparam real SWEEP_TRIGGER_NS = 2580.0;
    localparam real SWEEP_TAKE_NS = 2311.2;
    localparam real SWEEP_END_MARKER_NS = 4872.4;
    localparam real SWEEP_UPDATE_NS = 4962.4;

    task run_restart_requests();
      lane_set_t set;
      int empty [NUM_LANES] = '{0, 0, 0, 0};
      int decoded;
      int dropped;

      restart_bring_up();
      restart_traffic(5);
      restart_write(RESTART_NOW | 32'h2);
      restart_write(RESTART_NOW);
      restart_traffic(3);
      restart_write(RESTART_NOW);

      // One event without clusters for each engine, which then runs its restart pass on its own
      set = maker.build(empty, 1, 1);
      for (int e = 0; e < num_engines; e++) begin
        at_trigger();
        links.send(set, 4'h1);
      end
      settle();
      restart_traffic(2);
      expect_marks('{0, 5, 9});

      // The end marker with the scheduled restart bit, the take of the flag, and the update pass. The
      // sweep times were taken with one engine, where every event goes to engine 0.
      restart_write(32'h0);
      if (num_engines == 1) begin
        request_sweep(15, SWEEP_END_MARKER_NS - 4.0 * core_period, core_period, 9, 1, 0);
        request_sweep(7, SWEEP_TAKE_NS - 4.0 * core_period, core_period, 9, 0, 1);
        request_sweep(7, SWEEP_UPDATE_NS, 4.0 * core_period, 6, 1, 0);
      end else begin
        $display("request sweeps left out with %0d engines", num_engines);
      end
      check_counters();

      // Contexts of every engine written, frames coded with them, then the request
      restart_write(32'h3);
      decoded = board.receiver.decoded;
      dropped = board.receiver.dropped;
      for (int engine = 0; engine < num_engines; engine++)
        for (int address = 0; address < 32; address += 5)
          spi_write(ADDR_CONTEXT + 15'(256 * engine + address), 32'(side.range(8, 248)));
      restart_traffic(3);
      restart_write(RESTART_NOW);
      restart_traffic(4);
      if (board.receiver.dropped - dropped != 3 * num_engines || board.receiver.decoded - decoded != 4 * num_engines)
        board.fail($sformatf("receiver: %0d frames dropped after the context writes and %0d decoded from the mark, expected %0d and %0d",
                             board.receiver.dropped - dropped, board.receiver.decoded - decoded, 3 * num_engines,
                             4 * num_engines));
      check_counters();
      check_contexts(2);
      $display("restart marks on events %s", serial_list(board.mark_serials));
    endtask

    // One request per step, with its last spi_sclk edge offset + step x pitch after the trigger of the event
    // at the given position. Identical events on a 2,580 ns grid, which the core and link 0 clocks divide,
    // keep every step in the same phase. The grid starts on a multiple of 60 ns, as the times above do. Each
    // request must be taken with the event `lowest` or one later, and no step may take it earlier than the
    // step before. With spanned, the steps must go from `lowest` to the event after it.
    task request_sweep(input int position, input real offset, input real pitch, input int steps, input int lowest,
                       input bit spanned);
      int counts [NUM_LANES] = '{8, 0, 0, 0};
      lane_set_t set = maker.build(counts, 1, 4);
      real grid;
      int serial;
      int target;
      int late [$];
      bit sweeping = 1;

      settle();
      trigger_ns = SWEEP_TRIGGER_NS;
      next_trigger = 60.0 * $ceil(($realtime + 500.0) / 60.0);
      grid = next_trigger;
      serial = board.opened;
      target = serial + (position - board.assembler.position[0] + 16) % 16;
      if (target - serial < 4)
        target += 16;
      $display("request sweep at position %0d from %0.1f ns, event %0d", position, grid, serial);
      fork
        while (sweeping) begin
          at_trigger();
          links.send(set, 4'h1);
        end
        begin
          for (int step = 0; step < steps; step++) begin
            board.restart_from = target;
            board.restart_either = 1;
            if (grid + real'(target - serial) * SWEEP_TRIGGER_NS + offset - TRANSFER_NS < $realtime) begin
              board.fail($sformatf("bench: request sweep step %0d comes too late for event %0d", step, target));
              break;
            end
            #(grid + real'(target - serial) * SWEEP_TRIGGER_NS + offset + real'(step) * pitch - TRANSFER_NS
              - $realtime);
            spi_write(ADDR_RESTART, RESTART_NOW);
            while (board.requests_taken.size() == 0 || board.requests_taken[$] < target)
              #500;
            late.push_back(board.requests_taken[$] - target);
            $display("request sweep step %0d: event %0d, taken with %0d", step, target, board.requests_taken[$]);
            target = board.requests_taken[$] + position;
          end
          sweeping = 0;
        end
      join
      foreach (late[i])
        if (late[i] < lowest || late[i] > lowest + 1 || (i > 0 && late[i] < late[i - 1]))
          board.fail($sformatf("request sweep at position %0d, step %0d: taken %0d events after its target",
                               position, i, late[i]));
      if (spanned && (late[0] != lowest || late[$] != lowest + 1))
        board.fail($sformatf("request sweep at position %0d: the steps do not span the take of the flag", position));
      settle();
      trigger_ns = (EVENT_CYCLES * core_period + 2.5 > 2560.0) ? EVENT_CYCLES * core_period + 2.5 : 2560.0;
    endtask

    // ID and RESTART after reset, INTERVAL readback, NOW and PENDING, unmapped addresses, and a request
    // that reaches the core while the engines initialize after reset
    task run_restart_register();
      restart_bring_up();
      check_register(ADDR_ID, 1);
      check_register(ADDR_RESTART, 1);
      for (int code = 0; code < 4; code++)
        restart_write(32'hFFFF_FE00 | 32'(code));
      restart_write(32'h1);
      restart_traffic(3);
      restart_write(RESTART_NOW | 32'h3);
      spi_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
      check_register(ADDR_UNMAPPED, 1);
      check_register(ADDR_UNMAPPED + 15'(side.range(1, 100)), 1);
      check_register(ADDR_RESTART, 1);
      restart_traffic(3);
      check_register(ADDR_RESTART, 1);
      expect_marks('{0, 3});

      // core_clk is held low for the length of the transfer, 20 cycles into the initialization, so that the
      // write lands while it runs. A transfer at 10 MHz is too slow to do so otherwise.
      reset_chip(60.0);
      board.mark_serials.delete();
      fork
        spi_write(ADDR_RESTART, RESTART_NOW);
        begin
          #(20.0 * core_period);
          monitor.paused = 1;
          pins.core_hold = 1'b1;
          #(TRANSFER_NS + 300.0);
          pins.core_hold = 1'b0;
          #(20.0 * core_period);
          monitor.paused = 0;
        end
      join
      check_register(ADDR_RESTART, 1);
      restart_traffic(3);
      check_register(ADDR_RESTART, 1);
      expect_marks('{0});
      check_counters();
    endtask

    // Restart passes: INTERVAL written next to an end marker, a context read and STATUS swept over the
    // restart pass of an event without clusters, and the restart command taken during an update pass
    task run_restart_passes();
      int refused_span [2];
      int busy_span [2];

      restart_bring_up();
      restart_traffic(3);
      if (num_engines != 1) begin
        $display("restart pass sweeps left out with %0d engines", num_engines);
        restart_traffic(2);
        check_counters();
        check_contexts(2);
        return;
      end
      interval_marker_sweep();
      empty_pass_sweep(ADDR_CONTEXT + 15'(PASS_CONTEXT), refused_span);
      empty_pass_sweep(ADDR_STATUS, busy_span);
      if (refused_span[0] < busy_span[0] - 1 || refused_span[0] > busy_span[0] + 1
          || refused_span[1] < busy_span[1] - 1 || refused_span[1] > busy_span[1] + 1)
        board.fail($sformatf("pass sweep: context reads refused in steps %0d to %0d, STATUS busy in steps %0d to %0d",
                             refused_span[0], refused_span[1], busy_span[0], busy_span[1]));
      update_command_sweep();
      restart_traffic(2);
      check_counters();
      check_contexts(2);
      $display("restart marks on events %s", serial_list(board.mark_serials));
    endtask

    // The event at position 15 of an interval of 16, with INTERVAL 64 written in single-cycle steps around
    // its end marker. Before the marker the event does not restart, from the marker on it does, and the
    // steps must go over once from the one to the other. A step that lands between the end marker and the
    // description must keep the restart that the marker carries, so the next frame is marked and decoded
    // from the initial words.
    task interval_marker_sweep();
      int counts [NUM_LANES] = '{8, 0, 0, 0};
      lane_set_t set = maker.build(counts, 1, 4);
      int serial;
      int target;
      int position;
      real grid;
      bit sweeping;

      board.interval_outcomes.delete();
      for (int step = 0; step < 9; step++) begin
        settle();
        restart_write(32'h0);
        trigger_ns = SWEEP_TRIGGER_NS;
        next_trigger = 60.0 * $ceil(($realtime + 500.0) / 60.0);
        grid = next_trigger;
        serial = board.opened;
        position = board.assembler.position[0];
        target = serial + ((position >= 15) ? 16 : 15 - position);
        if (target - serial < 4)
          target += 16;
        sweeping = 1;
        fork
          while (sweeping) begin
            at_trigger();
            links.send(set, 4'h1);
          end
          begin
            board.restart_from = target;
            board.restart_either = 1;
            #(grid + real'(target - serial) * SWEEP_TRIGGER_NS + SWEEP_END_MARKER_NS + real'(step - 4) * core_period
              - TRANSFER_NS - $realtime);
            spi_write(ADDR_RESTART, 32'h1);
            while (board.opened < target + 2)
              #500;
            sweeping = 0;
          end
        join
        settle();
        trigger_ns = (EVENT_CYCLES * core_period + 2.5 > 2560.0) ? EVENT_CYCLES * core_period + 2.5 : 2560.0;
        $display("interval sweep step %0d: event %0d %s", step, target,
                 (board.interval_outcomes.size() > step && board.interval_outcomes[step] == 1)
                 ? "restarts as the old interval gives" : "takes the new interval");
      end
      if (board.interval_outcomes.size() != 9) begin
        board.fail($sformatf("interval sweep: %0d of 9 steps decided", board.interval_outcomes.size()));
        return;
      end
      foreach (board.interval_outcomes[i])
        if (i > 0 && board.interval_outcomes[i] < board.interval_outcomes[i - 1])
          board.fail($sformatf("interval sweep: step %0d reaches the end marker, which step %0d missed", i, i - 1));
      if (board.interval_outcomes[0] != 0 || board.interval_outcomes[8] != 1)
        board.fail("interval sweep: the steps do not span the end marker");
    endtask

    // One event without clusters per step, which takes a request written while the chip is idle, so that
    // the engine runs the restart pass on its own. The read reaches the core PASS_OFFSET_NS + step x 2
    // cycles after the trigger, which spans the pass with some steps to spare on either side. A context
    // read gives the written word before the restart command, 0 while the engine is busy and the initial
    // word after the pass. STATUS shows the engine busy for the same steps.
    localparam int          PASS_CONTEXT = 3;
    localparam logic [31:0] PASS_WORD = 32'h0000_0042;
    localparam real         PASS_OFFSET_NS = 510.0;
    localparam int          PASS_STEPS = 26;

    // A pass writes 32 contexts, one per cycle, and waits for the drains on either side
    localparam int PASS_CYCLES_MIN = 32;
    localparam int PASS_CYCLES_MAX = 48;

    task empty_pass_sweep(input logic [14:0] address, output int span [2]);
      int empty [NUM_LANES] = '{0, 0, 0, 0};
      lane_set_t set = maker.build(empty, 1, 1);
      bit context_read = address != ADDR_STATUS;
      string what = context_read ? "context read" : "STATUS";
      int outcomes [$];
      int last;
      logic [31:0] value;
      bit completed;
      real grid;

      settle();
      for (int step = 0; step < PASS_STEPS; step++) begin
        while (links.backlog(0) > 0 || !board.quiet())
          #100;
        if (context_read)
          spi_write(address, PASS_WORD);
        spi_write(ADDR_RESTART, RESTART_NOW);
        next_trigger = 60.0 * $ceil((spi.ready_at() + READ_REQUEST_NS - PASS_OFFSET_NS + 100.0) / 60.0);
        grid = next_trigger;
        fork
          begin
            at_trigger();
            links.send(set, 4'h1);
          end
          begin
            #(grid + PASS_OFFSET_NS + real'(2 * step) * core_period - READ_REQUEST_NS - $realtime);
            spi.transfer(1'b1, address, 32'd0, 56, value, completed);
          end
        join

        // 0 before the restart command, 1 while the engine is busy, 2 after the pass
        if (context_read) begin
          if (value == 32'd0)
            board.refused++;
          if (value != PASS_WORD && value != 32'd0 && value != CONTEXT_INIT)
            board.fail($sformatf("pass sweep step %0d: context read gave 0x%08h, expected 0x%08h, 0 or 0x%08h", step,
                                 value, PASS_WORD, CONTEXT_INIT));
          outcomes.push_back((value == PASS_WORD) ? 0 : (value == 32'd0) ? 1 : 2);
        end else begin
          outcomes.push_back(value[4] ? ((outcomes.size() > 0 && outcomes[$] != 0) ? 2 : 0) : 1);
        end
      end
      settle();
      $display("pass sweep, %s from %0.1f ns in steps of 2 cycles: %s", what, PASS_OFFSET_NS, serial_list(outcomes));

      span = '{-1, -1};
      last = 0;
      foreach (outcomes[i]) begin
        if (outcomes[i] < last)
          board.fail($sformatf("pass sweep, %s: step %0d goes back to %0d", what, i, outcomes[i]));
        last = outcomes[i];
        if (outcomes[i] == 1) begin
          if (span[0] < 0)
            span[0] = i;
          span[1] = i;
        end
      end
      if (outcomes[0] != 0 || outcomes[$] != 2 || span[0] < 0) begin
        board.fail($sformatf("pass sweep, %s: the steps do not span the restart pass", what));
        return;
      end
      if (2 * (span[1] - span[0] + 1) < PASS_CYCLES_MIN || 2 * (span[1] - span[0] - 1) > PASS_CYCLES_MAX)
        board.fail($sformatf("pass sweep, %s: the engine is busy for %0d to %0d cycles, expected %0d to %0d", what,
                             2 * (span[1] - span[0] - 1), 2 * (span[1] - span[0] + 1), PASS_CYCLES_MIN,
                             PASS_CYCLES_MAX));
    endtask

    // A request that reaches the core while the engine codes event k, taken with event k + 1, whose
    // trigger steps by 60 ns from 2,580 ns after event k's. Its take, about 2,340 ns after its trigger,
    // then moves from the end of coding across the update pass of event k (4,991 to 5,231 ns). Event k
    // must be coded and updated as usual, and event k + 1 marked and coded from the initial words.
    localparam real UPDATE_REQUEST_NS = 3000.0;

    task update_command_sweep();
      int counts [NUM_LANES] = '{8, 0, 0, 0};
      lane_set_t set = maker.build(counts, 1, 4);
      int serial;
      real grid;

      restart_write(32'h3);
      for (int step = 0; step < 8; step++) begin
        settle();
        grid = 60.0 * $ceil(($realtime + TRANSFER_NS - UPDATE_REQUEST_NS + 500.0) / 60.0);
        serial = board.opened;
        fork
          begin
            next_trigger = grid;
            at_trigger();
            links.send(set, 4'h1);
            next_trigger = grid + SWEEP_TRIGGER_NS + real'(step) * 60.0;
            at_trigger();
            links.send(set, 4'h1);
            next_trigger = grid + 2.0 * SWEEP_TRIGGER_NS + real'(step) * 60.0;
            at_trigger();
            links.send(set, 4'h1);
          end
          begin
            board.restart_from = serial + 1;
            #(grid + UPDATE_REQUEST_NS - TRANSFER_NS - $realtime);
            spi_write(ADDR_RESTART, RESTART_NOW);
          end
        join
        settle();
        if (board.mark_serials.size() == 0 || board.mark_serials[$] != serial + 1)
          board.fail($sformatf("update sweep step %0d: the last restart mark is not on event %0d", step, serial + 1));
      end
    endtask

  endclass

endpackage
