// Testbench traffic, prediction of chip events and the scoreboard
package kumara_tb_pkg;
  import kumara_model_pkg::*;

  // Dispatcher timing in core cycles
  localparam int WINDOW_CYCLES = 64;
  localparam int HOLDOFF_CYCLES = 277;
  localparam int EVENT_CYCLES = 341;

  // Register map
  localparam logic [14:0] ADDR_CONTEXT = 15'h0400;
  localparam logic [14:0] ADDR_LANE_ENABLE = 15'h0800;
  localparam logic [14:0] ADDR_CM_WINDOW = 15'h0801;
  localparam logic [14:0] ADDR_STATUS = 15'h0802;
  localparam logic [14:0] ADDR_EVENT_COUNT = 15'h0803;
  localparam logic [14:0] ADDR_FRAME_ERRORS = 15'h0804;
  localparam logic [14:0] ADDR_WINDOW_ERRORS = 15'h0805;
  localparam logic [14:0] ADDR_DROPPED = 15'h0806;
  localparam logic [14:0] ADDR_REFUSED = 15'h0807;
  localparam logic [14:0] ADDR_ID = 15'h0808;
  localparam logic [14:0] ADDR_RESTART = 15'h0809;
  localparam logic [14:0] ADDR_UNMAPPED = 15'h080A;
  localparam logic [31:0] RESTART_NOW = 32'h0000_0100;

  // Reset and crossing allowances in ns. A lane start inside WAKE_NS after a reset ends may be seen or
  // missed. A register write reaches the core within CROSSING_NS of its last SPI clock edge.
  localparam real WAKE_NS = 200.0;
  localparam real CROSSING_NS = 100.0;
  localparam real FOREVER_NS = 1.0e12;

  // An event is still being gathered this long after it opens: 128 samples, then two passes of 128 reads
  localparam real GATHER_MIN_NS = 4000.0;

  typedef logic [9:0] lane_set_t [NUM_LANES][LANE_STRIPS];
  typedef int int_queue_t [$];

  // Counts from probes that another bench may bind into the design: cycles in which an engine's packer
  // holds a word for its full output FIFO, cycles in which its coder waits for the packer while coding,
  // cycles in which the framer finds the output queue full, and the most words that the queue held. They stay 0 in this bench.
  bit probes_bound = 0;
  int engine_output_stalls [3] = '{0, 0, 0};
  int engine_coder_waits [3] = '{0, 0, 0};
  int queue_full_cycles = 0;
  int queue_most = 0;

  // A RESTART write and the first event that it reaches. A request written with either set may be taken
  // with that event or one of the next two, and the frames tell which.
  typedef struct {
    int          serial;
    int          first;
    int          hidden;
    logic [31:0] data;
    bit          either;
  } restart_write_t;

  // Own generator, so that every simulator and every start state gives the same traffic
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'd1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Calibration
  function automatic calibration_t make_calibration(input random_source rng, input int mask_percent,
                                                    input logic [3:0] masked_lanes);
    calibration_t table_words;
    bit mask;

    for (int strip = 0; strip < CHIP_STRIPS; strip++) begin
      mask = masked_lanes[strip / LANE_STRIPS] || rng.chance(mask_percent);
      table_words[strip] = calibration_word(10'(rng.range(20, 280)), 10'(rng.range(22, 34)),
                                            10'(rng.range(8, 14)), mask);
    end
    return table_words;
  endfunction

  // Samples of one lane event. Clusters are laid out left to right with quiet gaps, each with one strip
  // well above its seed threshold and the rest above the neighbor threshold.
  function automatic lane_samples_t make_samples(input random_source rng, input int lane,
                                                 input calibration_t calibration, input int clusters,
                                                 input int width_low, input int width_high, input int first_low,
                                                 input bit intense, input bit to_end = 0);
    lane_samples_t samples;
    int level [LANE_STRIPS];
    int widths [$];
    int used;
    int slack;
    int position;
    int peak;
    int offset = rng.range(-10, 10);
    logic [31:0] word;

    for (int strip = 0; strip < LANE_STRIPS; strip++)
      level[strip] = offset + rng.range(-2, 2);

    // Widths that fit
    used = first_low;
    for (int i = 0; i < clusters; i++) begin
      widths.push_back(rng.range(width_low, width_high));
      used += widths[i] + 2;
    end
    while (used > LANE_STRIPS && widths.size() > 0) begin
      used -= widths[widths.size() - 1] + 2;
      void'(widths.pop_back());
    end
    slack = LANE_STRIPS - used;

    // Placement and signal
    position = first_low;
    foreach (widths[i]) begin
      int gap = rng.range(0, slack / (widths.size() - i));
      slack -= gap;
      position += gap;
      if (to_end && i == widths.size() - 1)
        position = LANE_STRIPS - widths[i];
      peak = position + rng.range(0, widths[i] - 1);
      for (int strip = position; strip < position + widths[i]; strip++) begin
        word = calibration[lane * LANE_STRIPS + strip];
        if (intense)
          level[strip] += 150 + rng.range(0, 100);
        else if (strip == peak)
          level[strip] += int'(word[19:10]) + rng.range(12, 60);
        else
          level[strip] += int'(word[29:20]) + rng.range(5, 14);
      end
      position += widths[i] + 2;
    end

    for (int strip = 0; strip < LANE_STRIPS; strip++) begin
      word = calibration[lane * LANE_STRIPS + strip];
      level[strip] += int'(word[9:0]);
      level[strip] = (level[strip] < 0) ? 0 : (level[strip] > 1023) ? 1023 : level[strip];
      samples[strip] = 10'(level[strip]);
    end
    return samples;
  endfunction

  // Samples that give exactly the wanted number of clusters, where the generator can reach it
  function automatic lane_samples_t make_exact(input random_source rng, input int lane,
                                               input calibration_t calibration, input logic [9:0] cm_window,
                                               input int clusters, input int width_low, input int width_high,
                                               input int first_low = 0, input bit intense = 0,
                                               input bit to_end = 0);
    lane_samples_t samples;
    lane_result_t result;

    for (int attempt = 0; attempt < 8; attempt++) begin
      samples = make_samples(rng, lane, calibration, clusters, width_low, width_high, first_low, intense, to_end);
      result = lane_clusters(lane, samples, calibration, cm_window);
      if (result.clusters.size() + int'(result.drops) == clusters)
        break;
    end
    return samples;
  endfunction

  // Samples whose clusters sit exactly at the given strips of the lane. Every strip of a cluster is
  // well above its seed threshold and far outside the common-mode window.
  function automatic lane_samples_t make_placed(input random_source rng, input int lane,
                                                input calibration_t calibration, input int firsts[$],
                                                input int widths[$]);
    lane_samples_t samples;
    int level;
    int offset = rng.range(-10, 10);
    logic [31:0] word;

    for (int strip = 0; strip < LANE_STRIPS; strip++) begin
      word = calibration[lane * LANE_STRIPS + strip];
      level = int'(word[9:0]) + offset + rng.range(-2, 2);
      foreach (firsts[i])
        if (strip >= firsts[i] && strip < firsts[i] + widths[i])
          level += int'(word[19:10]) + rng.range(20, 40);
      samples[strip] = 10'((level < 0) ? 0 : (level > 1023) ? 1023 : level);
    end
    return samples;
  endfunction

  // Strips at their pedestal, three 740 above it and two 55 above it: the first mean is 18 and no strip
  // lies in a window of 16 around it. The two strips at 55 make clusters whose charge shows the common
  // mode, which the three saturated ones alone would not.
  function automatic lane_samples_t make_empty_window(input int lane, input calibration_t calibration);
    lane_samples_t samples;
    int level;

    for (int strip = 0; strip < LANE_STRIPS; strip++) begin
      level = int'(calibration[lane * LANE_STRIPS + strip][9:0]);
      if (strip == 30 || strip == 64 || strip == 100)
        level += 740;
      if (strip == 10 || strip == 90)
        level += 55;
      samples[strip] = 10'((level > 1023) ? 1023 : level);
    end
    return samples;
  endfunction

  typedef class chip_checker;
  chip_checker board;

  // Event builders on the current calibration and window
  class traffic_maker;
    random_source rng;
    int           end_percent;

    function new(input int seed);
      rng = new(seed);
      end_percent = 0;
    endfunction

    function lane_set_t build(input int counts [NUM_LANES], input int width_low, input int width_high,
                              input bit intense = 0);
      lane_set_t set;

      for (int lane = 0; lane < NUM_LANES; lane++)
        set[lane] = make_exact(rng, lane, board.calibration, board.cm_window, counts[lane], width_low, width_high,
                               0, intense, end_percent > 0 && rng.chance(end_percent));
      return set;
    endfunction

    function lane_set_t build_even(input int per_lane, input int width_low, input int width_high);
      int counts [NUM_LANES];

      for (int lane = 0; lane < NUM_LANES; lane++)
        counts[lane] = per_lane;
      return build(counts, width_low, width_high);
    endfunction

    // Exactly `wanted` clusters, spread evenly over the lanes
    function lane_set_t build_exact(input int wanted, input int width_low, input int width_high);
      lane_set_t set;
      lane_result_t result;
      int total;

      for (int attempt = 0; attempt < 20; attempt++) begin
        set = build_even(wanted / NUM_LANES, width_low, width_high);
        total = 0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          result = lane_clusters(lane, set[lane], board.calibration, board.cm_window);
          total += result.clusters.size() + int'(result.drops);
        end
        if (total == wanted)
          return set;
      end
      board.fail($sformatf("bench: no event with exactly %0d clusters", wanted));
      return set;
    endfunction

    function lane_samples_t lane(input int index, input int clusters, input int width_low, input int width_high,
                                 input int first_low = 0);
      return make_exact(rng, index, board.calibration, board.cm_window, clusters, width_low, width_high, first_low);
    endfunction
  endclass

  // One chip event as predicted from the link traffic
  class chip_event;
    int           serial;
    real          opened_at;
    logic [3:0]   mask;
    bit   [3:0]   allowed [NUM_LANES];
    bit           started [NUM_LANES];
    bit           pending [NUM_LANES];
    bit           unsure [NUM_LANES];
    bit           maybe_disabled [NUM_LANES];
    bit           timed_out [NUM_LANES];
    real          started_at [NUM_LANES];
    lane_result_t results [NUM_LANES];
    bit           overload;

    function new(input int number, input real now, input logic [3:0] enables, input bit congested);
      serial = number;
      opened_at = now;
      mask = enables;
      overload = congested;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        allowed[lane] = enables[lane] ? 4'(1 << LANE_ABSENT) : 4'(1 << LANE_DISABLED);
        started[lane] = 0;
        pending[lane] = 0;
        unsure[lane] = 0;
        maybe_disabled[lane] = 0;
        timed_out[lane] = 0;
        started_at[lane] = 0.0;
        results[lane].clusters = {};
        results[lane].drops = 8'd0;
      end
    endfunction

    // Codes that stay possible whatever the lane's own samples do
    function bit [3:0] doubt(input int lane);
      return (unsure[lane] ? 4'(1 << LANE_ABSENT) : 4'd0) | (maybe_disabled[lane] ? 4'(1 << LANE_DISABLED) : 4'd0);
    endfunction
  endclass

  class chip_checker;
    int          num_engines;
    real         core_period;
    int          errors;
    bit          matching;

    // Shadows of the chip's tables and registers
    calibration_t calibration;
    bit           calibration_open [CHIP_STRIPS];
    logic [31:0]  calibration_other [CHIP_STRIPS];
    logic [9:0]   cm_window;
    logic [3:0]   lane_enable;
    logic [3:0]   lane_enable_before;
    real          lane_enable_at;

    // Models. The engines mirror the chip's contexts, SPI writes included. The receiver decodes as the
    // interface specification tells a receiver to, and the stale contexts are those it held when it lost a
    // frame, kept to show what a receiver without the restart rule would decode.
    engine_model    engines [3];
    event_assembler assembler;
    link_framer     framers [NUM_LANES];
    frame_decoder   receiver;
    engine_model    stale [3];
    bit             stale_active [3];
    int             withhold;

    // Lanes
    bit            live [NUM_LANES];
    bit            release_at_open [NUM_LANES];
    real           wake_until [NUM_LANES];
    bit            receiving [NUM_LANES];
    chip_event     lane_event [NUM_LANES];
    int            lane_count [NUM_LANES];
    lane_samples_t lane_samples [NUM_LANES];
    calibration_t  lane_calibration [NUM_LANES];
    logic [9:0]    lane_window [NUM_LANES];

    // Dispatcher
    chip_event open_event;
    chip_event waiting [$];
    int        opened;

    // Expected counters
    int frame_errors_min [NUM_LANES];
    int frame_errors_max [NUM_LANES];
    int window_errors_min [NUM_LANES];
    int window_errors_max [NUM_LANES];
    int dropped;
    int refused;
    int refused_extra;

    // Overload: a trigger may be refused and a joined lane may overrun
    bit overload;

    // RESTART writes not yet reached by a framed event. A test that writes RESTART while events are in
    // flight names the first event that the write reaches in restart_from.
    restart_write_t restart_writes [$];
    int             restart_from;
    bit             restart_either;
    int             requests_taken [$];
    int             mark_serials [$];

    // An INTERVAL write that lands next to an event's end marker reaches that event or the next one, and
    // only the next frame's restart mark tells which. The event is first assembled as if the write came
    // after its end marker, and the other outcome is kept until then.
    int             interval_event;
    int             interval_engine;
    int             interval_position;
    logic [1:0]     interval_code;
    bit             interval_restarted;
    logic [31:0]    interval_contexts [CONTEXT_WORDS];
    int             interval_outcomes [$];

    // Statistics
    int frames;
    int refusals;
    int reset_marks;
    int restart_marks;
    int longest_frame;
    real longest_latency;
    int stale_wrong;
    frame_t last_frame;
    int events_measured;
    int clusters_clean;
    int statuses_seen [NUM_LANES][4];
    logic [1:0] last_status [NUM_LANES];
    int frame_engines [$];

    function new(input real period);
      core_period = period;
      errors = 0;
      matching = 1;
      num_engines = 2;
      overload = 0;
      restart_from = -1;
      restart_either = 0;
      interval_event = -1;
      withhold = 0;
      frames = 0;
      refusals = 0;
      reset_marks = 0;
      restart_marks = 0;
      longest_frame = 0;
      longest_latency = 0.0;
      stale_wrong = 0;
      receiver = new(num_engines);
      events_measured = 0;
      clusters_clean = 0;
      for (int e = 0; e < 3; e++) begin
        engines[e] = new();
        stale[e] = new();
        stale_active[e] = 0;
      end
      assembler = new(num_engines);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        framers[lane] = new();
        for (int s = 0; s < 4; s++)
          statuses_seen[lane][s] = 0;
      end
      for (int strip = 0; strip < CHIP_STRIPS; strip++) begin
        calibration[strip] = 32'd0;
        calibration_open[strip] = 1;
        calibration_other[strip] = 32'd0;
      end
      reset_asserted(0.0);
    endfunction

    function void fail(input string message);
      errors++;
      $error("%s", message);
    endfunction

    function void set_engines(input int count);
      num_engines = count;
      assembler = new(count);
      receiver = new(count);
    endfunction

    function real window_ns();
      return WINDOW_CYCLES * core_period;
    endfunction

    function real holdoff_ns();
      return HOLDOFF_CYCLES * core_period;
    endfunction

    function real timeout_ns();
      return EVENT_TIMEOUT * core_period;
    endfunction

    function real margin_ns();
      return 4.0 * core_period + 25.0;
    endfunction

    function bit quiet();
      return waiting.size() == 0;
    endfunction

    // Resets
    function void reset_asserted(input real now);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        live[lane] = 0;
        release_at_open[lane] = 0;
        wake_until[lane] = 0.0;
        receiving[lane] = 0;
        lane_event[lane] = null;
        frame_errors_min[lane] = 0;
        frame_errors_max[lane] = 0;
        window_errors_min[lane] = 0;
        window_errors_max[lane] = 0;
      end
      open_event = null;
      waiting.delete();
      opened = 0;
      cm_window = 10'(CM_WINDOW_RESET);
      lane_enable = 4'hF;
      lane_enable_before = 4'hF;
      lane_enable_at = -FOREVER_NS;
      dropped = 0;
      refused = 0;
      refused_extra = 0;
      restart_writes.delete();
      restart_from = -1;
      restart_either = 0;
      interval_event = -1;
      assembler.reset();
      for (int e = 0; e < 3; e++)
        engines[e].reset();
    endfunction

    function void reset_released(input real now);
      for (int lane = 0; lane < NUM_LANES; lane++)
        release_lane(lane, now, now + WAKE_NS);
    endfunction

    function void release_lane(input int lane, input real now, input real unsure_until);
      live[lane] = 1;
      framers[lane].reset();
      receiving[lane] = 0;
      lane_event[lane] = null;
      wake_until[lane] = unsure_until;
    endfunction

    // SPI writes, at the last clock edge of the transfer
    function void spi_write_done(input logic [14:0] address, input logic [31:0] data, input real now);
      int engine;

      if (address < 15'(CHIP_STRIPS)) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (receiving[lane] && lane == int'(address) / LANE_STRIPS && matching)
            fail($sformatf("bench: calibration of strip %0d written while lane %0d receives", address, lane));
        calibration[address] = data;
        calibration_open[address] = 0;
      end else if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 15'h300) begin
        engine = int'(address - ADDR_CONTEXT) >> 8;
        if (engine < num_engines) begin
          if (!quiet() && matching)
            fail("bench: context written while events are in flight");
          engines[engine].write_context(int'(address[7:0]), data);
          receiver.context_written(engine);
          stale_active[engine] = 0;
        end
      end else if (address == ADDR_LANE_ENABLE) begin
        lane_enable_written(data[3:0], now);
      end else if (address == ADDR_CM_WINDOW) begin
        cm_window = data[9:0];
      end else if (address == ADDR_RESTART) begin
        restart_written(data);
      end
    endfunction

    function void restart_written(input logic [31:0] data);
      restart_write_t entry;

      if (restart_from < 0 && !quiet() && matching)
        fail("bench: RESTART written while events are in flight, with no event named");
      entry.serial = (restart_from < 0) ? opened : restart_from;
      entry.first = entry.serial;
      entry.hidden = -1;
      entry.data = data;
      entry.either = restart_either;
      restart_writes.push_back(entry);
      restart_from = -1;
      restart_either = 0;
    endfunction

    // Writes that reach the event about to be assembled. A request whose event is open is taken with the
    // first frame that is marked where the schedule alone would not mark it. A frame that the schedule marks
    // anyway can hide it, which the next frame, unmarked, then shows.
    function void apply_restart_writes(input int serial, input frame_t frame);
      int engine = assembler.next_engine;
      bit marked = frame.restart_mark && frame.count != 0;

      if (interval_event >= 0 && serial == interval_event + 1)
        settle_interval_write(marked);

      while (restart_writes.size() > 0 && restart_writes[0].serial <= serial) begin
        if (restart_writes[0].either && !restart_writes[0].data[8] && restart_writes[0].serial == serial) begin
          interval_event = serial;
          interval_engine = engine;
          interval_position = assembler.position[engine];
          interval_code = restart_writes[0].data[1:0];
          restart_writes[0].serial++;
          restart_writes[0].either = 0;
          break;
        end
        if (restart_writes[0].either && restart_writes[0].serial == serial) begin
          if (!marked && restart_writes[0].hidden >= 0) begin
            requests_taken.push_back(restart_writes[0].hidden);
            void'(restart_writes.pop_front());
            continue;
          end
          if (!(marked && assembler.position[engine] != 0) && serial < restart_writes[0].first + 2) begin
            if (marked)
              restart_writes[0].hidden = serial;
            restart_writes[0].serial++;
            break;
          end
        end
        if (restart_writes[0].data[8])
          requests_taken.push_back(serial);
        assembler.write_restart(restart_writes[0].data);
        void'(restart_writes.pop_front());
      end
    endfunction

    // The frame after the event shows whether the write reached the event's end marker. If it did, the
    // event ends with the restart that the written interval gives, not the one assembled.
    function void settle_interval_write(input bit marked);
      int position = interval_position;
      bit restarted = position >= restart_interval(interval_code) - 1;

      if (marked == (assembler.position[interval_engine] == 0)) begin
        interval_outcomes.push_back(1);
      end else begin
        interval_outcomes.push_back(0);
        assembler.position[interval_engine] = restarted ? 0 : (position < POSITION_MAX) ? position + 1 : position;
        if (restarted && !interval_restarted)
          engines[interval_engine].restart();
        else if (!restarted && interval_restarted)
          engines[interval_engine].contexts = interval_contexts;
      end
      interval_event = -1;
    endfunction

    // RESTART as the chip holds it once every write has reached the core and every loaded event is framed
    function logic [31:0] restart_expected();
      logic [31:0] value = assembler.restart_word();

      foreach (restart_writes[i]) begin
        if (restart_writes[i].data[8])
          value[19:16] = 4'((1 << num_engines) - 1);
        else
          value[1:0] = restart_writes[i].data[1:0];
      end
      return value;
    endfunction

    // A write that a reset may have cut off: the next read settles it
    function void calibration_uncertain(input int strip, input logic [31:0] other);
      calibration_open[strip] = 1;
      calibration_other[strip] = other;
    endfunction

    function void lane_enable_written(input logic [3:0] value, input real now);
      logic [3:0] turned_on = value & ~lane_enable;
      bit gathering = 0;

      lane_enable_before = lane_enable;
      lane_enable = value;
      lane_enable_at = now;
      // A lane turned on while an event is gathered leaves reset when the next event opens. Between the
      // end of gathering and the frame the bench cannot tell which, so both stay possible.
      if (open_event != null)
        gathering = now < open_event.opened_at + GATHER_MIN_NS;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!turned_on[lane])
          continue;
        live[lane] = 0;
        receiving[lane] = 0;
        lane_event[lane] = null;
        if (gathering) begin
          release_at_open[lane] = 1;
        end else if (quiet()) begin
          release_lane(lane, now, now + WAKE_NS);
        end else begin
          release_lane(lane, now, FOREVER_NS);
          release_at_open[lane] = 1;
        end
      end
    endfunction

    // Link traffic, one call per link clock cycle with the symbol at its rising edge
    function void link_cycle(input int lane, input bit frame, input logic [9:0] sample, input real now);
      fifo_entry_t entry;
      bit done;

      expire(lane, now);
      if (!live[lane])
        return;
      if (!framers[lane].step(frame, sample, entry, done))
        return;
      if (entry.start)
        lane_start(lane, now);
      if (entry.abort)
        lane_abort(lane);
      else
        lane_sample(lane, entry.sample, now, done);
    endfunction

    function void open_new_event(input int lane, input real now, input bit unseen);
      chip_event created = new(opened, now, lane_enable, overload);
      logic [3:0] turned_on = 4'd0;

      // The core may still hold the previous LANE_ENABLE while the write crosses
      if (now < lane_enable_at + CROSSING_NS) begin
        turned_on = lane_enable & ~lane_enable_before;
        if ((lane_enable_before & ~lane_enable) != 0 && matching)
          fail($sformatf("bench: lane %0d opens an event at %0.1f ns while a lane is being disabled", lane, now));
      end

      opened++;
      waiting.push_back(created);
      open_event = created;
      for (int other = 0; other < NUM_LANES; other++) begin
        created.maybe_disabled[other] = turned_on[other];
        created.allowed[other] |= created.doubt(other);
        if (release_at_open[other]) begin
          release_at_open[other] = 0;
          release_lane(other, now, now + WAKE_NS);
        end
      end
      join_lane(created, lane, now, unseen);
    endfunction

    // A start that may have been missed still opens the event here. The tests then start another lane
    // inside the window, so the chip opens one event either way.
    function void join_lane(input chip_event target, input int lane, input real now, input bit unsure);
      target.started[lane] = 1;
      target.pending[lane] = 1;
      target.unsure[lane] = unsure || target.maybe_disabled[lane];
      target.started_at[lane] = now;
      target.allowed[lane] = 4'(1 << LANE_JOINED) | target.doubt(lane);
      if (target.overload)
        target.allowed[lane] |= 4'(1 << LANE_ERROR);
      lane_event[lane] = target;
    endfunction

    // Null checks stand apart from the member access, because the coverage build of the simulator
    // evaluates both sides of || and &&
    function bit waits_for(input chip_event target, input int lane);
      if (target == null)
        return 0;
      return target.pending[lane];
    endfunction

    function bit after_holdoff(input real now);
      if (open_event == null)
        return 1;
      return now > open_event.opened_at + holdoff_ns();
    endfunction

    function void lane_start(input int lane, input real now);
      bit unseen = now < wake_until[lane];
      bit near;

      receiving[lane] = 1;
      lane_count[lane] = 0;
      lane_event[lane] = null;
      lane_calibration[lane] = calibration;
      lane_window[lane] = cm_window;

      // Opening a new event
      if (after_holdoff(now)) begin
        if (!lane_enable[lane])
          return;
        if (open_event != null)
          if (now < open_event.opened_at + holdoff_ns() + margin_ns() && matching)
            fail($sformatf("bench: lane %0d starts at %0.1f ns, at the end of the holdoff", lane, now));
        open_new_event(lane, now, unseen);
        return;
      end

      // Inside the window
      if (!open_event.mask[lane])
        return;
      if (now <= open_event.opened_at + window_ns()) begin
        if (open_event.started[lane]) begin
          window_error(lane, unseen);
          return;
        end
        near = now > open_event.opened_at + window_ns() - margin_ns();
        join_lane(open_event, lane, now, unseen || near);
        if (near)
          window_errors_max[lane]++;
        return;
      end

      // Inside the holdoff
      near = now < open_event.opened_at + window_ns() + margin_ns();
      if (near && !open_event.started[lane]) begin
        join_lane(open_event, lane, now, 1);
        window_errors_max[lane]++;
        return;
      end
      window_error(lane, unseen);
    endfunction

    function void window_error(input int lane, input bit unsure);
      if (!unsure)
        window_errors_min[lane]++;
      window_errors_max[lane]++;
    endfunction

    function void lane_abort(input int lane);
      chip_event target = lane_event[lane];

      if (waits_for(target, lane)) begin
        target.pending[lane] = 0;
        target.allowed[lane] = 4'(1 << LANE_ERROR) | target.doubt(lane);
        if (!target.unsure[lane])
          frame_errors_min[lane]++;
      end
      frame_errors_max[lane]++;
      receiving[lane] = 0;
      lane_event[lane] = null;
    endfunction

    function void lane_sample(input int lane, input logic [9:0] sample, input real now, input bit done);
      chip_event target;
      real elapsed;

      if (!receiving[lane])
        return;
      lane_samples[lane][lane_count[lane]] = sample;
      lane_count[lane]++;
      if (!done)
        return;

      receiving[lane] = 0;
      target = lane_event[lane];
      lane_event[lane] = null;
      if (!waits_for(target, lane))
        return;
      target.pending[lane] = 0;
      elapsed = now - target.started_at[lane];
      if (elapsed > timeout_ns() + margin_ns()) begin
        timed_out(target, lane);
        return;
      end
      target.results[lane] = lane_clusters(lane, lane_samples[lane], lane_calibration[lane], lane_window[lane]);
      if (elapsed > timeout_ns() - margin_ns()) begin
        target.allowed[lane] |= 4'(1 << LANE_ERROR);
        frame_errors_max[lane]++;
      end
    endfunction

    // A joined lane that stops short of 128 samples times out
    function void expire(input int lane, input real now);
      chip_event target = lane_event[lane];

      if (!waits_for(target, lane))
        return;
      if (now < target.started_at[lane] + timeout_ns() + margin_ns())
        return;
      target.pending[lane] = 0;
      lane_event[lane] = null;
      timed_out(target, lane);
    endfunction

    function void timed_out(input chip_event target, input int lane);
      target.allowed[lane] = 4'(1 << LANE_ERROR) | target.doubt(lane);
      target.timed_out[lane] = 1;
      if (!target.unsure[lane])
        frame_errors_min[lane]++;
      frame_errors_max[lane]++;
    endfunction

    // A refused trigger: every lane that started in its window got a window error instead, and a lane
    // that timed out in it was never joined, so the timeout is not counted
    function void refused_event(input chip_event target, input string where);
      if (!target.overload)
        fail($sformatf("%s: event %0d refused without overload", where, target.serial));
      refusals++;
      assembler.refuse();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        target.pending[lane] = 0;
        if (lane_event[lane] == target)
          lane_event[lane] = null;
        if (!target.started[lane])
          continue;
        window_error(lane, target.unsure[lane]);
        if (target.timed_out[lane]) begin
          if (!target.unsure[lane])
            frame_errors_min[lane]--;
          frame_errors_max[lane]--;
        end
      end
    endfunction

    // Frames from the output link
    function void frame_received(input logic [29:0] words[$], input real now);
      frame_t frame = parse_frame(words);
      chip_event expected_event;
      event_t expected;
      event_t decoded;
      logic [1:0] status [NUM_LANES];
      int ahead;
      string where;

      frames++;
      if (frame.check != FRAME_OK) begin
        fail($sformatf("frame at %0.1f ns: check code %0d (length %0d, %0d words)", now, frame.check,
                       frame.length, words.size()));
        return;
      end
      last_frame = frame;
      frame_engines.push_back(int'(frame.engine));
      if (words.size() > longest_frame)
        longest_frame = words.size();
      if (frame.reset_mark)
        reset_marks++;
      if (frame.restart_mark)
        restart_marks++;
      if (!matching)
        return;
      if (waiting.size() == 0) begin
        fail($sformatf("frame at %0.1f ns: event %0d was never opened", now, frame.number));
        return;
      end

      // Triggers that the chip refused carry numbers that no frame shows
      ahead = int'(frame.number - 16'(waiting[0].serial));
      if (ahead > 0 && ahead < waiting.size())
        repeat (ahead)
          refused_event(waiting.pop_front(), $sformatf("frame at %0.1f ns", now));
      expected_event = waiting.pop_front();
      where = $sformatf("frame at %0.1f ns, event %0d opened at %0.1f ns", now, expected_event.serial,
                        expected_event.opened_at);
      if (now - expected_event.opened_at > longest_latency)
        longest_latency = now - expected_event.opened_at;

      // Lanes still waiting for samples
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!expected_event.pending[lane])
          continue;
        expected_event.pending[lane] = 0;
        if (lane_event[lane] == expected_event)
          lane_event[lane] = null;
        if (now < expected_event.started_at[lane] + timeout_ns() - margin_ns())
          fail($sformatf("%s: framed before lane %0d could finish", where, lane));
        timed_out(expected_event, lane);
      end

      // Header
      if (frame.number != 16'(expected_event.serial))
        fail($sformatf("%s: event number %0d, expected %0d", where, frame.number, 16'(expected_event.serial)));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        status[lane] = frame.lane_status[2 * lane +: 2];
        statuses_seen[lane][status[lane]]++;
        last_status[lane] = status[lane];
        if (!expected_event.allowed[lane][status[lane]])
          fail($sformatf("%s: lane %0d status %0d, expected one of %b (codes 3..0)", where, lane, status[lane],
                         expected_event.allowed[lane]));

        // An overrun under overload is known only from the frame
        if (status[lane] == LANE_ERROR && expected_event.overload && expected_event.started[lane]
            && !expected_event.timed_out[lane]) begin
          frame_errors_min[lane]++;
          frame_errors_max[lane]++;
        end
      end
      apply_restart_writes(expected_event.serial, frame);
      expected = assembler.assemble(status, expected_event.results);
      if (frame.restart_mark)
        mark_serials.push_back(expected_event.serial);
      if (frame.engine != expected.engine)
        fail($sformatf("%s: engine %0d, expected %0d", where, frame.engine, expected.engine));
      if (int'(frame.count) != expected.clusters.size())
        fail($sformatf("%s: %0d clusters, expected %0d", where, frame.count, expected.clusters.size()));
      if (frame.lane_drops != expected.lane_drops || frame.engine_drops != expected.engine_drops)
        fail($sformatf("%s: lane drop count %0d and engine drop count %0d, expected %0d and %0d", where,
                       frame.lane_drops, frame.engine_drops, expected.lane_drops, expected.engine_drops));
      if (frame.cut_flags != expected.cut_flags)
        fail($sformatf("%s: lane cut flags %b, expected %b", where, frame.cut_flags, expected.cut_flags));
      if (frame.skipped != expected.skipped)
        fail($sformatf("%s: %0d skipped events, expected %0d", where, frame.skipped, expected.skipped));
      if (frame.reset_mark != expected.reset_mark)
        fail($sformatf("%s: reset mark %0d, expected %0d", where, frame.reset_mark, expected.reset_mark));
      if (frame.restart_mark != expected.restart_mark)
        fail($sformatf("%s: restart mark %0d, expected %0d", where, frame.restart_mark, expected.restart_mark));

      // Payload, decoded with the contexts of the engine named in the header
      if (int'(frame.engine) >= num_engines) begin
        fail($sformatf("%s: engine index %0d with %0d engines", where, frame.engine, num_engines));
        return;
      end
      if (expected.restart_before)
        engines[frame.engine].restart();
      decoded = decode_frame(frame, engines[frame.engine]);
      compare_clusters(where, decoded.clusters, expected.clusters);
      if (expected_event.serial == interval_event) begin
        interval_contexts = engines[frame.engine].contexts;
        interval_restarted = expected.restart_after;
      end
      if (expected.restart_after)
        engines[frame.engine].restart();
      receive(frame, expected, where);

      dropped += int'(frame.lane_drops) + int'(frame.engine_drops);
      if (dropped > 65535)
        dropped = 65535;
      events_measured++;
      if (frame.lane_drops == 0 && frame.engine_drops == 0)
        clusters_clean += int'(frame.count);
    endfunction

    // The receiver of the interface specification, which the tests may make lose frames
    function void receive(input frame_t frame, input event_t expected, input string where);
      event_t received;
      cluster_t clusters[$];
      bit bits[$];
      int engine = int'(frame.engine);

      if (withhold > 0) begin
        withhold--;
        foreach (stale[e]) begin
          stale[e].contexts = receiver.engines[e].contexts;
          stale_active[e] = receiver.in_step[e];
        end
        return;
      end

      case (receiver.receive(frame, received))
        RECEIVED_DECODED: begin
          stale_active[engine] = 0;
          compare_clusters({where, ", at the receiver"}, received.clusters, expected.clusters);
        end
        RECEIVED_DROPPED: begin
          if (stale_active[engine]) begin
            unpack_payload(frame.payload, bits);
            stale[engine].decode_event(bits, int'(frame.count), clusters);
            foreach (clusters[i])
              clusters[i].charge = frame.charges[i];
            if (!same_clusters(clusters, expected.clusters))
              stale_wrong++;
          end
        end
        RECEIVED_BAD:
          fail($sformatf("%s: the receiver rejects the frame", where));
        default: ;
      endcase
    endfunction

    function bit same_clusters(input cluster_t seen[$], input cluster_t expected[$]);
      if (seen.size() != expected.size())
        return 0;
      foreach (seen[i])
        if (seen[i] != expected[i])
          return 0;
      return 1;
    endfunction

    function void compare_clusters(input string where, input cluster_t seen[$], input cluster_t expected[$]);
      int count = (seen.size() < expected.size()) ? seen.size() : expected.size();

      for (int i = 0; i < count; i++)
        if (seen[i] != expected[i]) begin
          fail($sformatf("%s: cluster %0d is strip %0d width %0d charge %0d, expected strip %0d width %0d charge %0d",
                         where, i, seen[i].first, seen[i].width, seen[i].charge, expected[i].first,
                         expected[i].width, expected[i].charge));
          return;
        end
    endfunction

    // Register reads. Counters and engine contexts are exact only while no event is in flight.
    function void check_read(input logic [14:0] address, input logic [31:0] value, input bit settled);
      logic [31:0] expected;
      int engine;
      string what = $sformatf("read of 0x%04h gave 0x%08h", address, value);

      if (address < 15'(CHIP_STRIPS)) begin
        if (calibration_open[address]) begin
          if (value != calibration[address] && value != calibration_other[address])
            fail($sformatf("%s, expected 0x%08h or 0x%08h", what, calibration[address],
                           calibration_other[address]));
          calibration[address] = value;
          calibration_open[address] = 0;
        end else if (value != calibration[address]) begin
          fail($sformatf("%s, expected 0x%08h", what, calibration[address]));
        end
        return;
      end

      if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 15'h300) begin
        engine = int'(address - ADDR_CONTEXT) >> 8;
        if (engine >= num_engines) begin
          refused_extra++;
          if (value != 0)
            fail($sformatf("%s, and engine %0d does not exist", what, engine));
        end else if (value == 0) begin
          refused++;
          if (settled)
            fail($sformatf("%s: refused while engine %0d is idle", what, engine));
        end else if (settled) begin
          expected = engines[engine].read_context(int'(address[7:0]));
          if (value != expected)
            fail($sformatf("%s, expected 0x%08h", what, expected));
        end else if (value[31:28] != 0 || value[7:0] < 8 || value[7:0] > 248) begin
          fail($sformatf("%s, which no context word can hold", what));
        end
        return;
      end

      case (address)
        ADDR_LANE_ENABLE: expect_value(what, value, {28'd0, lane_enable});
        ADDR_CM_WINDOW: expect_value(what, value, {22'd0, cm_window});
        ADDR_ID: expect_value(what, value, id_word(num_engines));
        ADDR_RESTART: begin
          expected = restart_expected();
          if (settled) begin
            expect_value(what, value, expected);
          end else begin
            expected[19:16] = value[19:16] & 4'((1 << num_engines) - 1);
            if (value[1:0] == assembler.interval_code)
              expected[1:0] = value[1:0];
            foreach (restart_writes[i])
              if (!restart_writes[i].data[8] && value[1:0] == restart_writes[i].data[1:0])
                expected[1:0] = value[1:0];
            expect_value(what, value, expected);
          end
        end
        ADDR_STATUS: begin
          for (int lane = 0; lane < NUM_LANES; lane++)
            if (value[12 + lane])
              fail($sformatf("%s: the link FIFO of lane %0d overflowed", what, lane));
          expected = {20'd0, settled ? ~lane_enable : value[11:8], 4'((1 << num_engines) - 1),
                      4'((1 << num_engines) - 1)};
          if (!settled)
            expected[7:4] = value[7:4] & 4'((1 << num_engines) - 1);
          expect_value(what, value, expected);
        end
        ADDR_EVENT_COUNT: begin
          if (settled)
            expect_value(what, value, 32'(16'(opened)));
        end
        ADDR_FRAME_ERRORS: expect_bytes(what, value, frame_errors_min, frame_errors_max, settled);
        ADDR_WINDOW_ERRORS: expect_bytes(what, value, window_errors_min, window_errors_max, settled);
        ADDR_DROPPED: begin
          if (settled)
            expect_value(what, value, 32'(dropped));
        end
        ADDR_REFUSED: begin
          if (settled && (value < 32'(refused) || value > 32'(refused + refused_extra)))
            fail($sformatf("%s, expected %0d to %0d refused accesses", what, refused, refused + refused_extra));
        end
        default: expect_value(what, value, 32'd0);
      endcase
    endfunction

    function void expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
      if (value !== expected)
        fail($sformatf("%s, expected 0x%08h", what, expected));
    endfunction

    function void expect_bytes(input string what, input logic [31:0] value, input int low [NUM_LANES],
                               input int high [NUM_LANES], input bit settled);
      int seen;
      int least;
      int most;

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        seen = int'(value[8 * lane +: 8]);
        least = settled ? ((low[lane] > 255) ? 255 : low[lane]) : 0;
        most = (high[lane] > 255) ? 255 : high[lane];
        if (seen < least || seen > most)
          fail($sformatf("%s: lane %0d counts %0d, expected %0d to %0d", what, lane, seen, least, most));
      end
    endfunction
  endclass

endpackage
