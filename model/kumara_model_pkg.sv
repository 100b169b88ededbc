// Bit-exact reference model of the Kumara-SCC data path
package kumara_model_pkg;

  // Sizes
  localparam int NUM_LANES = 4;
  localparam int LANE_STRIPS = 128;
  localparam int CHIP_STRIPS = NUM_LANES * LANE_STRIPS;
  localparam int LANE_CLUSTER_LIMIT = 16;
  localparam int EVENT_TIMEOUT = 400;
  localparam int CM_WINDOW_RESET = 16;

  // Contexts
  localparam int CONTEXT_WORDS = 256;
  localparam int UPDATE_WORDS = 32;
  localparam logic [31:0] CONTEXT_INIT = 32'h0000_0080;
  localparam int COUNT_MAX = 1023;
  localparam int W_PREFIX = 0;
  localparam int W_SUFFIX = 4;
  localparam int D_PREFIX = 11;
  localparam int D_SUFFIX = 20;

  // Lane status codes
  localparam logic [1:0] LANE_JOINED = 2'd0;
  localparam logic [1:0] LANE_DISABLED = 2'd1;
  localparam logic [1:0] LANE_ERROR = 2'd2;
  localparam logic [1:0] LANE_ABSENT = 2'd3;

  // Output link
  localparam logic [5:0] START_SYMBOL = 6'h2D;
  localparam logic [5:0] IDLE_SYMBOL = 6'h00;
  localparam logic [24:0] ENGINE_END_ENTRY = 25'h100_0000;

  // Header limits and the context restart schedule
  localparam int HEADER_COUNT_MAX = 63;
  localparam logic [1:0] RESTART_INTERVAL_RESET = 2'd1;
  localparam int POSITION_MAX = 1023;

  // Identification
  localparam logic [15:0] ID_CHIP = 16'h4B53;
  localparam logic [7:0] REVISION = 8'd2;

  // Frame check results
  localparam int FRAME_OK = 0;
  localparam int FRAME_BAD_START = 1;
  localparam int FRAME_BAD_LENGTH = 2;
  localparam int FRAME_BAD_SIZE = 3;
  localparam int FRAME_BAD_CRC = 4;
  localparam int FRAME_BAD_COUNT = 5;
  localparam int FRAME_BAD_RESERVED = 6;
  localparam int FRAME_BAD_ENGINE = 7;
  localparam int FRAME_BAD_MARK = 8;

  // Receiver outcomes for one frame
  localparam int RECEIVED_DECODED = 0;
  localparam int RECEIVED_HEADER = 1;
  localparam int RECEIVED_DROPPED = 2;
  localparam int RECEIVED_BAD = 3;

  typedef struct packed {
    logic [8:0] first;
    logic [7:0] width;
    logic [7:0] charge;
  } cluster_t;

  typedef struct packed {
    logic       start;
    logic       abort;
    logic [9:0] sample;
  } fifo_entry_t;

  typedef logic [9:0] lane_samples_t [LANE_STRIPS];
  typedef logic [31:0] calibration_t [CHIP_STRIPS];

  typedef struct {
    int         mean1;
    int         count1;
    int         cm;
    int         count_a;
    cluster_t   clusters[$];
    logic [7:0] drops;
  } lane_result_t;

  typedef struct {
    logic [15:0] number;
    logic [1:0]  engine;
    logic [7:0]  lane_status;
    bit          reset_mark;
    bit          restart_mark;
    bit          restart_count;
    bit          restart_before;
    bit          restart_after;
    logic [5:0]  lane_drops;
    logic [5:0]  engine_drops;
    logic [3:0]  cut_flags;
    logic [5:0]  skipped;
    cluster_t    clusters[$];
  } event_t;

  typedef struct {
    bit         value;
    logic [7:0] address;
  } bin_t;

  typedef struct {
    int          check;
    int          length;
    logic [15:0] number;
    logic [1:0]  engine;
    logic [7:0]  lane_status;
    bit          reset_mark;
    bit          restart_mark;
    logic [7:0]  count;
    logic [5:0]  lane_drops;
    logic [5:0]  engine_drops;
    logic [3:0]  cut_flags;
    logic [5:0]  skipped;
    logic [29:0] payload[$];
    logic [7:0]  charges[$];
    logic [15:0] crc;
    logic [29:0] words[$];
  } frame_t;

  // Word formats
  function automatic logic [31:0] calibration_word(input logic [9:0] pedestal, input logic [9:0] seed,
                                                   input logic [9:0] neighbor, input bit mask);
    return {1'b0, mask, neighbor, seed, pedestal};
  endfunction

  function automatic logic [31:0] store_word(input logic [10:0] diff, input logic [9:0] seed,
                                             input logic [9:0] neighbor, input bit mask);
    return {mask, neighbor, seed, diff};
  endfunction

  function automatic logic [31:0] id_word(input int engines);
    return {ID_CHIP, REVISION, 8'(engines)};
  endfunction

  // Coded events from one restart to the next, for an INTERVAL code
  function automatic int restart_interval(input logic [1:0] code);
    return 16 << (2 * code);
  endfunction

  function automatic logic [24:0] lane_cluster_entry(input cluster_t cluster);
    return {1'b0, cluster.first[6:0], 7'(cluster.width - 8'd1), 2'b00, cluster.charge};
  endfunction

  function automatic logic [24:0] lane_end_entry(input logic [1:0] status, input logic [7:0] drops);
    return {1'b1, status, 14'b0, drops};
  endfunction

  function automatic logic [24:0] engine_input_entry(input cluster_t cluster);
    return {1'b0, cluster.first, 7'(cluster.width - 8'd1), cluster.charge};
  endfunction

  function automatic logic [24:0] engine_end_entry(input bit restart);
    return ENGINE_END_ENTRY | 25'(restart);
  endfunction

  function automatic logic [56:0] descriptor(input event_t event_data);
    return {event_data.engine, event_data.number, event_data.lane_status, event_data.restart_count,
            8'(event_data.clusters.size()), event_data.lane_drops, event_data.engine_drops, event_data.cut_flags,
            event_data.skipped};
  endfunction

  function automatic int bit_length(input int value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic logic [7:0] saturate8(input int value);
    return (value > 255) ? 8'd255 : 8'(value);
  endfunction

  function automatic logic [5:0] saturate6(input int value);
    return (value > HEADER_COUNT_MAX) ? 6'(HEADER_COUNT_MAX) : 6'(value);
  endfunction

  // Link framing
  class link_framer;
    bit          active;
    int unsigned index;
    int unsigned aborts;
    int unsigned completed;

    function new();
      reset();
    endfunction

    function void reset();
      active = 0;
      index = 0;
      aborts = 0;
      completed = 0;
    endfunction

    function bit step(input bit frame, input logic [9:0] sample, output fifo_entry_t entry, output bit done);
      entry = '0;
      done = 0;

      if (!active) begin
        if (!frame)
          return 0;
        active = 1;
        index = 1;
        entry.start = 1'b1;
        entry.sample = sample;
        return 1;
      end

      // A misplaced frame bit aborts the event and starts nothing itself.
      if (frame) begin
        active = 0;
        aborts++;
        entry.abort = 1'b1;
        return 1;
      end

      entry.sample = sample;
      if (index == LANE_STRIPS - 1) begin
        active = 0;
        done = 1;
        completed++;
      end else begin
        index++;
      end
      return 1;
    endfunction
  endclass

  function automatic void link_deliveries(input bit frames[$], output int starts[$], output int aborts);
    link_framer framer = new();
    fifo_entry_t entry;
    bit done;
    int start = 0;

    starts = {};
    foreach (frames[i]) begin
      if (framer.step(frames[i], 10'd0, entry, done) && entry.start)
        start = i;
      if (done)
        starts.push_back(start);
    end
    aborts = int'(framer.aborts);
  endfunction

  // Lane processing
  function automatic lane_result_t lane_clusters(input int lane, input lane_samples_t samples,
                                                 input calibration_t calibration, input logic [9:0] cm_window);
    lane_result_t result;
    int diff [LANE_STRIPS];
    int seed [LANE_STRIPS];
    int neighbor [LANE_STRIPS];
    bit masked [LANE_STRIPS];
    int window = int'(cm_window);
    int sum1 = 0;
    int sum_a = 0;
    int run_first = -1;
    int run_sum = 0;
    bit run_seed = 0;
    int drops = 0;
    logic [31:0] word;
    bit qualifies;
    int corrected;

    // Pedestal subtraction and first mean
    result.count1 = 0;
    for (int strip = 0; strip < LANE_STRIPS; strip++) begin
      word = calibration[lane * LANE_STRIPS + strip];
      diff[strip] = int'(samples[strip]) - int'(word[9:0]);
      seed[strip] = int'(word[19:10]);
      neighbor[strip] = int'(word[29:20]);
      masked[strip] = word[30];
      if (!masked[strip]) begin
        sum1 += diff[strip];
        result.count1++;
      end
    end
    result.mean1 = (result.count1 != 0) ? sum1 / result.count1 : 0;

    // Pass A: common mode
    result.count_a = 0;
    for (int strip = 0; strip < LANE_STRIPS; strip++) begin
      if (!masked[strip] && diff[strip] >= result.mean1 - window && diff[strip] <= result.mean1 + window) begin
        sum_a += diff[strip];
        result.count_a++;
      end
    end
    result.cm = (result.count_a != 0) ? sum_a / result.count_a : result.mean1;

    // Pass B: clustering
    result.clusters = {};
    for (int strip = 0; strip <= LANE_STRIPS; strip++) begin
      qualifies = 0;
      corrected = 0;
      if (strip < LANE_STRIPS) begin
        corrected = diff[strip] - result.cm;
        qualifies = !masked[strip] && corrected > neighbor[strip];
      end

      if (qualifies) begin
        if (run_first < 0) begin
          run_first = strip;
          run_sum = 0;
          run_seed = 0;
        end
        run_sum += corrected;
        if (corrected > seed[strip])
          run_seed = 1;
      end else if (run_first >= 0) begin
        if (run_seed) begin
          if (result.clusters.size() < LANE_CLUSTER_LIMIT)
            result.clusters.push_back('{first: 9'(run_first), width: 8'(strip - run_first), charge: saturate8(run_sum)});
          else
            drops++;
        end
        run_first = -1;
      end
    end
    result.drops = saturate8(drops);
    return result;
  endfunction

  // Event assembly. A refused trigger takes a number and is counted in the next frame. Each engine keeps its
  // position in the restart schedule, the events with clusters since its last restart. The event at position
  // 0 is coded from the initial contexts, and one at position N - 1 or more restarts them in its update. A
  // restart request is taken with the next event assembled for the engine, which gets a restart pass first.
  class event_assembler;
    int          num_engines;
    logic [15:0] next_number;
    int          next_engine;
    int          refused;
    int          position [3];
    bit          requested [3];
    logic [1:0]  interval_code;
    bit          after_reset;

    function new(int engines_fitted = 2);
      num_engines = engines_fitted;
      reset();
    endfunction

    function void reset();
      next_number = 16'd0;
      next_engine = 0;
      refused = 0;
      after_reset = 1;
      interval_code = RESTART_INTERVAL_RESET;
      foreach (position[e]) begin
        position[e] = 0;
        requested[e] = 0;
      end
    endfunction

    // RESTART writes, applied before the first event that they reach
    function void write_restart(input logic [31:0] data);
      if (data[8]) begin
        for (int e = 0; e < num_engines; e++)
          requested[e] = 1;
      end else begin
        interval_code = data[1:0];
      end
    endfunction

    function logic [3:0] pending();
      logic [3:0] flags = '0;
      for (int e = 0; e < num_engines; e++)
        flags[e] = requested[e];
      return flags;
    endfunction

    function logic [31:0] restart_word();
      return {12'd0, pending(), 14'd0, interval_code};
    endfunction

    function void refuse();
      next_number++;
      refused++;
    endfunction

    function event_t assemble(input logic [1:0] status [NUM_LANES], input lane_result_t results [NUM_LANES]);
      event_t event_data;
      cluster_t cluster;
      int limit = 8 * num_engines;
      int lane_drops = 0;
      int engine_drops = 0;

      event_data.number = next_number;
      event_data.engine = 2'(next_engine);
      event_data.lane_status = '0;
      event_data.cut_flags = '0;
      event_data.clusters = {};

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        event_data.lane_status[2 * lane +: 2] = status[lane];
        if (status[lane] == LANE_JOINED) begin
          lane_drops += int'(results[lane].drops);
          if (results[lane].drops != 0)
            event_data.cut_flags[lane] = 1'b1;
          foreach (results[lane].clusters[i]) begin
            cluster = results[lane].clusters[i];
            cluster.first = 9'(lane * LANE_STRIPS) + cluster.first;
            if (event_data.clusters.size() < limit) begin
              event_data.clusters.push_back(cluster);
            end else begin
              engine_drops++;
              event_data.cut_flags[lane] = 1'b1;
            end
          end
        end
      end
      event_data.lane_drops = saturate6(lane_drops);
      event_data.engine_drops = 6'(engine_drops);
      event_data.skipped = saturate6(refused);
      event_data.reset_mark = after_reset;

      // Restart schedule of the chosen engine. The descriptor's restart bit stands for position 0 with or
      // without clusters, and only a frame with clusters shows it.
      event_data.restart_before = requested[next_engine];
      if (requested[next_engine]) begin
        requested[next_engine] = 0;
        position[next_engine] = 0;
      end
      event_data.restart_count = position[next_engine] == 0;
      event_data.restart_mark = 0;
      event_data.restart_after = 0;
      if (event_data.clusters.size() > 0) begin
        event_data.restart_mark = position[next_engine] == 0;
        event_data.restart_after = position[next_engine] >= restart_interval(interval_code) - 1;
        if (event_data.restart_after)
          position[next_engine] = 0;
        else if (position[next_engine] < POSITION_MAX)
          position[next_engine]++;
      end

      refused = 0;
      after_reset = 0;
      next_number++;
      next_engine = (next_engine + 1) % num_engines;
      return event_data;
    endfunction
  endclass

  function automatic bit same_event(input event_t a, input event_t b);
    if (a.number != b.number || a.engine != b.engine || a.lane_status != b.lane_status)
      return 0;
    if (a.reset_mark != b.reset_mark || a.restart_mark != b.restart_mark || a.skipped != b.skipped)
      return 0;
    if (a.lane_drops != b.lane_drops || a.engine_drops != b.engine_drops || a.cut_flags != b.cut_flags)
      return 0;
    if (a.clusters.size() != b.clusters.size())
      return 0;
    foreach (a.clusters[i])
      if (a.clusters[i] != b.clusters[i])
        return 0;
    return 1;
  endfunction

  // Binarization
  function automatic void binarize(input cluster_t clusters[$], output bin_t decisions[$]);
    int previous_end = 0;
    int delta;
    int length;
    int width_value;
    logic [6:0] suffix;

    decisions = {};
    foreach (clusters[i]) begin
      delta = int'(clusters[i].first) - previous_end;
      length = bit_length(delta);
      width_value = int'(clusters[i].width) - 1;

      if (delta < 0)
        $error("clusters out of strip order at %0d", i);

      // Delta prefix and suffix
      for (int k = 0; k < 9; k++) begin
        decisions.push_back('{value: length > k, address: 8'(D_PREFIX + k)});
        if (length <= k)
          break;
      end
      for (int j = length - 2; j >= 0; j--)
        decisions.push_back('{value: delta[j], address: 8'(D_SUFFIX + j)});

      // Width prefix and suffix
      for (int k = 0; k < 4; k++) begin
        decisions.push_back('{value: width_value > k, address: 8'(W_PREFIX + k)});
        if (width_value <= k)
          break;
      end
      if (width_value >= 4) begin
        suffix = 7'(width_value - 4);
        for (int j = 6; j >= 0; j--)
          decisions.push_back('{value: suffix[j], address: 8'(W_SUFFIX + j)});
      end

      previous_end = int'(clusters[i].first) + int'(clusters[i].width);
    end
  endfunction

  // Arithmetic coder
  function automatic int range_one(input int range, input logic [7:0] probability);
    logic [8:0] r = 9'(range);
    return (int'(r[8:4]) * int'(probability[7:2])) >> 2;
  endfunction

  function automatic void check_probability(input logic [7:0] probability);
    if (probability < 8 || probability > 248)
      $error("probability %0d outside 8..248", probability);
  endfunction

  class arith_encoder;
    int low;
    int range;
    int outstanding;
    int renormalizations;
    bit bits[$];

    function new();
      start();
    endfunction

    function void start();
      low = 0;
      range = 510;
      outstanding = 0;
      renormalizations = 0;
      bits = {};
    endfunction

    function void put_bit(input bit x);
      bits.push_back(x);
      repeat (outstanding)
        bits.push_back(!x);
      outstanding = 0;
    endfunction

    function void encode(input bit b, input logic [7:0] probability);
      int one;
      int zero;

      check_probability(probability);
      one = range_one(range, probability);
      zero = range - one;
      if (b) begin
        low += zero;
        range = one;
      end else begin
        range = zero;
      end

      // A context written with P outside 8..248 can leave a range of 0, so the loop also stops there
      // and check_probability has already reported it.
      while (range < 256 && range > 0) begin
        if (low < 256) begin
          put_bit(0);
        end else if (low >= 512) begin
          low -= 512;
          put_bit(1);
        end else begin
          low -= 256;
          outstanding++;
        end
        range *= 2;
        low *= 2;
        renormalizations++;
      end
    endfunction

    function void flush();
      logic [9:0] last = 10'(low);
      put_bit(last[9]);
      for (int i = 8; i >= 0; i--)
        bits.push_back(last[i]);
    endfunction
  endclass

  class arith_decoder;
    int range;
    int value;
    int position;
    bit bits[$];

    function bit next_bit();
      bit b = (position < bits.size()) ? bits[position] : 1'b0;
      position++;
      return b;
    endfunction

    function void start(input bit stream[$]);
      bits = stream;
      position = 0;
      range = 510;
      value = 0;
      repeat (10)
        value = 2 * value + int'(next_bit());
    endfunction

    function bit decode(input logic [7:0] probability);
      int one;
      int zero;
      bit b;

      check_probability(probability);
      one = range_one(range, probability);
      zero = range - one;
      if (value >= zero) begin
        b = 1;
        value -= zero;
        range = one;
      end else begin
        b = 0;
        range = zero;
      end

      while (range < 256 && range > 0) begin
        range *= 2;
        value = 2 * value + int'(next_bit());
      end
      return b;
    endfunction
  endclass

  // Probability update
  function automatic logic [7:0] updated_probability(input logic [7:0] probability, input logic [9:0] n0,
                                                     input logic [9:0] n1);
    int n = int'(n0) + int'(n1);
    int d;
    int shift;
    int delta;
    int result;

    if (n == 0)
      return probability;
    d = 256 * int'(n1) - int'(probability) * n;
    shift = bit_length(n) + 1;
    delta = d >>> shift;
    delta = (delta < -32) ? -32 : (delta > 32) ? 32 : delta;
    result = int'(probability) + delta;
    result = (result < 8) ? 8 : (result > 248) ? 248 : result;
    return 8'(result);
  endfunction

  // Coder engine contexts
  class engine_model;
    logic [31:0] contexts [CONTEXT_WORDS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (contexts[i])
        contexts[i] = CONTEXT_INIT;
    endfunction

    function logic [31:0] read_context(input int address);
      return contexts[address];
    endfunction

    function void write_context(input int address, input logic [31:0] word);
      contexts[address] = word;
    endfunction

    function void count_bin(input int address, input bit b);
      logic [9:0] count = b ? contexts[address][27:18] : contexts[address][17:8];
      if (count != 10'(COUNT_MAX))
        count++;
      if (b)
        contexts[address][27:18] = count;
      else
        contexts[address][17:8] = count;
    endfunction

    function void update();
      logic [31:0] word;
      for (int address = 0; address < UPDATE_WORDS; address++) begin
        word = contexts[address];
        contexts[address] = {24'b0, updated_probability(word[7:0], word[17:8], word[27:18])};
      end
    endfunction

    // The update pass that restarts writes the initial word in place of every updated one
    function void restart();
      for (int address = 0; address < UPDATE_WORDS; address++)
        contexts[address] = CONTEXT_INIT;
    endfunction

    function void encode_event(input cluster_t clusters[$], output bit bits[$]);
      arith_encoder coder = new();
      bin_t decisions[$];

      bits = {};
      if (clusters.size() == 0)
        return;

      binarize(clusters, decisions);
      foreach (decisions[i]) begin
        coder.encode(decisions[i].value, contexts[decisions[i].address][7:0]);
        count_bin(int'(decisions[i].address), decisions[i].value);
      end
      coder.flush();
      bits = coder.bits;
      update();
    endfunction

    function bit decode_bin(input arith_decoder coder, input int address);
      bit b = coder.decode(contexts[address][7:0]);
      count_bin(address, b);
      return b;
    endfunction

    function void decode_event(input bit bits[$], input int count, output cluster_t clusters[$]);
      arith_decoder coder = new();
      int previous_end = 0;
      int length;
      int delta;
      int width_value;
      int suffix;
      cluster_t cluster;

      clusters = {};
      if (count == 0)
        return;

      coder.start(bits);
      repeat (count) begin
        length = 0;
        delta = 0;
        width_value = 0;

        // Delta
        for (int k = 0; k < 9; k++) begin
          if (!decode_bin(coder, D_PREFIX + k))
            break;
          length++;
        end
        if (length > 0)
          delta = 1;
        for (int j = length - 2; j >= 0; j--)
          delta = 2 * delta + int'(decode_bin(coder, D_SUFFIX + j));

        // Width
        for (int k = 0; k < 4; k++) begin
          if (!decode_bin(coder, W_PREFIX + k))
            break;
          width_value++;
        end
        if (width_value == 4) begin
          suffix = 0;
          for (int j = 6; j >= 0; j--)
            suffix = 2 * suffix + int'(decode_bin(coder, W_SUFFIX + j));
          width_value += suffix;
        end

        cluster.first = 9'(previous_end + delta);
        cluster.width = 8'(width_value + 1);
        cluster.charge = 8'd0;
        clusters.push_back(cluster);
        previous_end += delta + width_value + 1;
      end
      update();
    endfunction
  endclass

  // Word packing
  function automatic void pack_payload(input bit bits[$], output logic [29:0] words[$]);
    logic [29:0] word;

    words = {};
    for (int i = 0; i < bits.size(); i += 30) begin
      word = '0;
      for (int j = 0; j < 30 && i + j < bits.size(); j++)
        word[29 - j] = bits[i + j];
      words.push_back(word);
    end
  endfunction

  function automatic void unpack_payload(input logic [29:0] words[$], output bit bits[$]);
    bits = {};
    foreach (words[i])
      for (int j = 29; j >= 0; j--)
        bits.push_back(words[i][j]);
  endfunction

  function automatic void pack_charges(input cluster_t clusters[$], output logic [29:0] words[$]);
    logic [29:0] word;

    words = {};
    for (int i = 0; i < clusters.size(); i += 3) begin
      word = '0;
      for (int j = 0; j < 3 && i + j < clusters.size(); j++)
        word[29 - 8 * j -: 8] = clusters[i + j].charge;
      words.push_back(word);
    end
  endfunction

  function automatic void engine_output(input bit bits[$], input cluster_t clusters[$], output logic [29:0] words[$]);
    logic [29:0] charge_words[$];

    pack_payload(bits, words);
    pack_charges(clusters, charge_words);
    foreach (charge_words[i])
      words.push_back(charge_words[i]);
  endfunction

  // CRC-16, polynomial 0x1021
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [29:0] word, input int width);
    bit feedback;

    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_words(input logic [29:0] words[$], input int width = 30);
    logic [15:0] crc = 16'hFFFF;
    foreach (words[i])
      crc = crc16_step(crc, words[i], width);
    return crc;
  endfunction

  // Frames
  function automatic void build_frame(input event_t event_data, input bit payload[$], output logic [29:0] words[$]);
    logic [29:0] body[$];
    logic [29:0] engine_words[$];
    logic [7:0] length;

    body.push_back({event_data.number, event_data.engine, event_data.lane_status, event_data.reset_mark,
                    event_data.restart_mark, 2'b0});
    body.push_back({8'(event_data.clusters.size()), event_data.lane_drops, event_data.engine_drops,
                    event_data.cut_flags, event_data.skipped});
    engine_output(payload, event_data.clusters, engine_words);
    foreach (engine_words[i])
      body.push_back(engine_words[i]);

    length = 8'(body.size() + 2);
    words = {};
    words.push_back({START_SYMBOL, length, ~length, 8'b0});
    foreach (body[i])
      words.push_back(body[i]);
    words.push_back({14'b0, crc16_words(body)});
  endfunction

  function automatic void frame_symbols(input logic [29:0] words[$], output logic [5:0] symbols[$]);
    symbols = {};
    foreach (words[i])
      for (int k = 4; k >= 0; k--)
        symbols.push_back(words[i][6 * k +: 6]);
  endfunction

  function automatic frame_t parse_frame(input logic [29:0] words[$]);
    frame_t frame;
    logic [29:0] body[$];
    int charge_words;
    int payload_words;
    int used;
    logic [29:0] word;
    bit reserved_clear;

    frame.words = words;
    frame.payload = {};
    frame.charges = {};
    frame.length = 0;
    frame.check = FRAME_OK;

    // Header
    if (words.size() == 0 || words[0][29:24] != START_SYMBOL) begin
      frame.check = FRAME_BAD_START;
      return frame;
    end
    frame.length = int'(words[0][23:16]);
    if (words[0][15:8] != ~words[0][23:16] || frame.length < 4) begin
      frame.check = FRAME_BAD_LENGTH;
      return frame;
    end
    if (words.size() != frame.length) begin
      frame.check = FRAME_BAD_SIZE;
      return frame;
    end

    // CRC
    for (int i = 1; i < frame.length - 1; i++)
      body.push_back(words[i]);
    frame.crc = words[frame.length - 1][15:0];
    if (crc16_words(body) != frame.crc) begin
      frame.check = FRAME_BAD_CRC;
      return frame;
    end

    // Fields
    {frame.number, frame.engine, frame.lane_status, frame.reset_mark, frame.restart_mark} = words[1][29:2];
    {frame.count, frame.lane_drops, frame.engine_drops, frame.cut_flags, frame.skipped} = words[2];
    charge_words = (int'(frame.count) + 2) / 3;
    payload_words = frame.length - 4 - charge_words;
    if (payload_words < 0 || (frame.count == 0) != (payload_words == 0)) begin
      frame.check = FRAME_BAD_COUNT;
      return frame;
    end
    for (int i = 0; i < payload_words; i++)
      frame.payload.push_back(words[3 + i]);
    for (int i = 0; i < int'(frame.count); i++)
      frame.charges.push_back(words[3 + payload_words + i / 3][29 - 8 * (i % 3) -: 8]);

    // Reserved bits
    reserved_clear = words[0][7:0] == 0 && words[1][1:0] == 0 && words[frame.length - 1][29:16] == 0;
    for (int i = 0; i < charge_words; i++) begin
      word = words[3 + payload_words + i];
      used = int'(frame.count) - 3 * i;
      if (word[5:0] != 0 || (used < 3 && word[13:6] != 0) || (used < 2 && word[21:14] != 0))
        reserved_clear = 0;
    end
    if (!reserved_clear)
      frame.check = FRAME_BAD_RESERVED;
    else if (frame.restart_mark && frame.count == 0)
      frame.check = FRAME_BAD_MARK;
    return frame;
  endfunction

  function automatic event_t decode_frame(input frame_t frame, input engine_model engine);
    event_t event_data;
    bit bits[$];
    cluster_t clusters[$];

    event_data.number = frame.number;
    event_data.engine = frame.engine;
    event_data.lane_status = frame.lane_status;
    event_data.reset_mark = frame.reset_mark;
    event_data.restart_mark = frame.restart_mark;
    event_data.restart_count = frame.restart_mark;
    event_data.restart_before = 0;
    event_data.restart_after = 0;
    event_data.lane_drops = frame.lane_drops;
    event_data.engine_drops = frame.engine_drops;
    event_data.cut_flags = frame.cut_flags;
    event_data.skipped = frame.skipped;

    unpack_payload(frame.payload, bits);
    engine.decode_event(bits, int'(frame.count), clusters);
    foreach (clusters[i])
      clusters[i].charge = frame.charges[i];
    event_data.clusters = clusters;
    return event_data;
  endfunction

  // Output stream receiver
  class stream_receiver;
    int unsigned idle_symbols;
    int unsigned bad_symbols;
    int unsigned bad_headers;
    bit          in_frame;
    int          length;
    int          symbol_count;
    logic [29:0] word;
    logic [29:0] words[$];

    function new();
      reset();
    endfunction

    function void reset();
      idle_symbols = 0;
      bad_symbols = 0;
      bad_headers = 0;
      in_frame = 0;
      length = 0;
      symbol_count = 0;
      word = '0;
      words = {};
    endfunction

    function bit push(input logic [5:0] symbol, output logic [29:0] frame[$]);
      frame = {};

      // Between frames
      if (!in_frame) begin
        if (symbol == IDLE_SYMBOL) begin
          idle_symbols++;
          return 0;
        end
        if (symbol != START_SYMBOL) begin
          bad_symbols++;
          return 0;
        end
        in_frame = 1;
        words = {};
        symbol_count = 0;
      end

      // Inside a frame
      word = {word[23:0], symbol};
      symbol_count++;
      if (symbol_count < 5)
        return 0;
      symbol_count = 0;
      words.push_back(word);

      if (words.size() == 1) begin
        length = int'(word[23:16]);
        if (word[15:8] != ~word[23:16] || length < 4) begin
          bad_headers++;
          in_frame = 0;
          return 0;
        end
      end
      if (words.size() < length)
        return 0;

      in_frame = 0;
      frame = words;
      return 1;
    endfunction
  endclass

  // Chip view: assembly, engines and frames
  class chip_model;
    event_assembler assembler;
    engine_model    engines [3];

    function new(int engines_fitted = 2);
      assembler = new(engines_fitted);
      foreach (engines[e])
        engines[e] = new();
    endfunction

    function void reset();
      assembler.reset();
      foreach (engines[e])
        engines[e].reset();
    endfunction

    function void refuse_event();
      assembler.refuse();
    endfunction

    function void frame_event(input logic [1:0] status [NUM_LANES], input lane_result_t results [NUM_LANES],
                              output event_t event_data, output logic [29:0] words[$]);
      bit bits[$];

      event_data = assembler.assemble(status, results);
      if (event_data.restart_before)
        engines[event_data.engine].restart();
      engines[event_data.engine].encode_event(event_data.clusters, bits);
      if (event_data.restart_after)
        engines[event_data.engine].restart();
      build_frame(event_data, bits, words);
    endfunction
  endclass

  // Receiver of parsed frames, as the interface specification describes it. It keeps one context set per
  // engine. After a lost frame it drops the frames with clusters of every engine until that engine's next
  // frame with the restart mark. It starts the same way, because it cannot tell whether it has seen the
  // first frame after reset, and a frame with the reset mark puts it there again.
  class frame_decoder;
    int          num_engines;
    engine_model engines [3];
    bit          in_step [3];
    bit          numbered;
    logic [15:0] last_number;
    int unsigned decoded;
    int unsigned dropped;
    int unsigned losses;

    function new(int engines_fitted = 2);
      num_engines = engines_fitted;
      foreach (engines[e])
        engines[e] = new();
      reset();
    endfunction

    function void reset();
      foreach (engines[e]) begin
        engines[e].reset();
        in_step[e] = 0;
      end
      numbered = 0;
      last_number = '0;
      decoded = 0;
      dropped = 0;
      losses = 0;
    endfunction

    function void lose();
      losses++;
      foreach (in_step[e])
        in_step[e] = 0;
    endfunction

    // A context written over SPI acts as a lost frame of its engine until that engine's next restart mark
    function void context_written(input int engine);
      in_step[engine] = 0;
    endfunction

    function int receive(input frame_t frame, output event_t event_data);
      event_data.clusters = {};
      if (frame.check != FRAME_OK || int'(frame.engine) >= num_engines) begin
        lose();
        return RECEIVED_BAD;
      end

      // Numbering
      if (frame.reset_mark) begin
        foreach (in_step[e])
          in_step[e] = 0;
      end else if (numbered && frame.number != last_number + 16'(frame.skipped) + 16'd1) begin
        lose();
      end
      numbered = 1;
      last_number = frame.number;

      // Contexts
      if (frame.count == 0) begin
        event_data = decode_frame(frame, engines[frame.engine]);
        return RECEIVED_HEADER;
      end
      if (frame.restart_mark) begin
        engines[frame.engine].reset();
        in_step[frame.engine] = 1;
      end
      if (!in_step[frame.engine]) begin
        dropped++;
        return RECEIVED_DROPPED;
      end
      event_data = decode_frame(frame, engines[frame.engine]);
      decoded++;
      return RECEIVED_DECODED;
    endfunction
  endclass

  // Output stream to events
  class output_decoder;
    int             num_engines;
    stream_receiver receiver;
    frame_decoder   decoder;
    int unsigned    frames;
    int unsigned    bad_frames;

    function new(int engines_fitted = 2);
      num_engines = engines_fitted;
      receiver = new();
      decoder = new(engines_fitted);
      reset();
    endfunction

    function void reset();
      receiver.reset();
      decoder.reset();
      frames = 0;
      bad_frames = 0;
    endfunction

    function bit push(input logic [5:0] symbol, output frame_t frame, output event_t event_data, output int outcome);
      logic [29:0] words[$];

      event_data.clusters = {};
      frame.check = FRAME_OK;
      outcome = RECEIVED_HEADER;
      if (!receiver.push(symbol, words))
        return 0;

      frames++;
      frame = parse_frame(words);
      if (frame.check == FRAME_OK && int'(frame.engine) >= num_engines)
        frame.check = FRAME_BAD_ENGINE;
      if (frame.check != FRAME_OK)
        bad_frames++;
      outcome = decoder.receive(frame, event_data);
      return 1;
    endfunction
  endclass

  // The two frames given as examples in the interface specification, section Examples
  function automatic int example_mismatches();
    logic [29:0] expected [2][$];
    logic [5:0]  expected_symbols[$];
    logic [29:0] words[$];
    logic [5:0]  symbols[$];
    bit          no_bits[$];
    event_t      event_data;
    logic [1:0]  status [NUM_LANES];
    lane_result_t results [NUM_LANES];
    chip_model   chip = new(1);
    int          mismatches = 0;

    expected[0] = '{30'h2D04FB00, 30'h00014D00, 30'h00000000, 30'h00004213};
    expected[1] = '{30'h2D06F900, 30'h0000000C, 30'h00400000, 30'h1FD335A0, 30'h32000000, 30'h00004531};
    expected_symbols = '{6'h2D, 6'h01, 6'h2F, 6'h24, 6'h00, 6'h00, 6'h00, 6'h00, 6'h00, 6'h0C,
                         6'h00, 6'h10, 6'h00, 6'h00, 6'h00, 6'h1F, 6'h34, 6'h33, 6'h16, 6'h20,
                         6'h32, 6'h00, 6'h00, 6'h00, 6'h00, 6'h00, 6'h00, 6'h04, 6'h14, 6'h31};

    // Event 5 without clusters: lanes 0 and 1 joined, lane 2 disabled, lane 3 absent
    event_data.number = 16'd5;
    event_data.engine = 2'd0;
    event_data.lane_status = 8'hD0;
    event_data.reset_mark = 0;
    event_data.restart_mark = 0;
    event_data.restart_count = 0;
    event_data.restart_before = 0;
    event_data.restart_after = 0;
    event_data.lane_drops = '0;
    event_data.engine_drops = '0;
    event_data.cut_flags = '0;
    event_data.skipped = '0;
    event_data.clusters = {};
    build_frame(event_data, no_bits, words);
    if (words != expected[0])
      mismatches++;

    // The first event after reset: one cluster at global strip 300, width 3, charge 200
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      status[lane] = LANE_JOINED;
      results[lane].clusters = {};
      results[lane].drops = 8'd0;
    end
    results[2].clusters.push_back('{first: 9'd44, width: 8'd3, charge: 8'd200});
    chip.frame_event(status, results, event_data, words);
    if (words != expected[1])
      mismatches++;
    frame_symbols(words, symbols);
    if (symbols != expected_symbols)
      mismatches++;
    return mismatches;
  endfunction

endpackage
