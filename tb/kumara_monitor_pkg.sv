// Output link receiver: symbols on the rising out_clk edge, frames by their length
`timescale 1ns / 1ps

package kumara_monitor_pkg;
  import kumara_model_pkg::*;
  import kumara_tb_pkg::*;

  localparam real EDGE_TOLERANCE_NS = 0.01;

  class frame_receiver;
    virtual kumara_outputs pins;
    real         core_period;
    int          settle;
    bit          reset_seen;
    bit          paused;
    bit          in_frame;
    bit          just_ended;
    int          symbol_count;
    int          length;
    logic [29:0] word;
    logic [29:0] words [$];
    real         data_changed_at;
    real         rose_at;
    int          back_to_back;
    int          idle_symbols;
    bit          was_low;
    bit          first_rise_due;
    real         released_at;
    int          release_edges;
    real         third_edge_at;

    function new(input virtual kumara_outputs chip_outputs, input real period);
      pins = chip_outputs;
      core_period = period;
      settle = 0;
      reset_seen = 0;
      paused = 0;
      in_frame = 0;
      just_ended = 0;
      symbol_count = 0;
      length = 0;
      word = '0;
      data_changed_at = 0.0;
      rose_at = 0.0;
      back_to_back = 0;
      idle_symbols = 0;
      was_low = 0;
      first_rise_due = 0;
      released_at = 0.0;
      release_edges = 0;
      third_edge_at = 0.0;
    endfunction

    task start();
      fork
        watch_data();
        watch_clock();
        watch_reset();
        count_core_edges();
      join_none
    endtask

    // The data change half a core cycle after each rising out_clk edge, so they hold for 0.5 and set up
    // for 1.5 core cycles
    task watch_data();
      forever begin
        @(pins.out_data);
        if (pins.rst_n === 1'b1 && !paused && settle == 4 && $realtime - rose_at < 0.5 * core_period - EDGE_TOLERANCE_NS)
          board.fail($sformatf("out_data changed %0.3f ns after the out_clk edge at %0.3f ns", $realtime - rose_at,
                               rose_at));
        data_changed_at = $realtime;
      end
    endtask

    // out_clk stops low in reset
    task watch_reset();
      forever begin
        @(pins.rst_n);
        if (pins.rst_n !== 1'b0)
          continue;
        was_low = 1;
        first_rise_due = 0;
        #(EDGE_TOLERANCE_NS);
        while (pins.rst_n === 1'b0) begin
          if (pins.out_clk !== 1'b0)
            board.fail($sformatf("out_clk is %b in reset at %0.3f ns", pins.out_clk, $realtime));
          @(pins.out_clk or pins.rst_n);
        end
        if (pins.rst_n === 1'b1) begin
          first_rise_due = 1;
          released_at = $realtime;
          release_edges = 0;
        end
      end
    endtask

    // A core_clk edge in the same time step as the release comes too early for the reset synchronizer, so
    // only later edges count
    task count_core_edges();
      forever begin
        @(posedge pins.core_clk);
        if (first_rise_due && $realtime > released_at) begin
          release_edges++;
          if (release_edges == 3)
            third_edge_at = $realtime;
        end
      end
    endtask

    // The core leaves reset on the second rising core_clk edge after the release, and out_clk first rises
    // on the falling edge after the third
    function void first_rise();
      first_rise_due = 0;
      if (paused)
        return;
      if (release_edges != 3 || $realtime - third_edge_at < 0.5 * core_period - EDGE_TOLERANCE_NS
          || $realtime - third_edge_at > 0.5 * core_period + EDGE_TOLERANCE_NS)
        board.fail($sformatf("out_clk first rose at %0.3f ns, after %0d rising core_clk edges from the reset release at %0.3f ns, expected %0.3f ns after the third",
                             $realtime, release_edges, released_at, 0.5 * core_period));
    endfunction

    task watch_clock();
      forever begin
        @(posedge pins.out_clk or negedge pins.rst_n);
        if (pins.rst_n !== 1'b1) begin
          reset();
          reset_seen = 1;
        end else if (first_rise_due) begin
          first_rise();
          rose_at = $realtime;
        end else if (paused) begin
          reset();
        end else if (reset_seen) begin
          if (settle < 4)
            settle++;
          else
            receive();
          rose_at = $realtime;
        end
      end
    endtask

    // A frame cut by a reset is dropped
    function void reset();
      settle = 0;
      in_frame = 0;
      just_ended = 0;
    endfunction

    function void receive();
      // Forwarded clock and data placement
      if ($realtime - rose_at < 2.0 * core_period - 0.01 || $realtime - rose_at > 2.0 * core_period + 0.01)
        board.fail($sformatf("out_clk period %0.3f ns at %0.1f ns", $realtime - rose_at, $realtime));
      if ($realtime - data_changed_at < 1.5 * core_period - EDGE_TOLERANCE_NS)
        board.fail($sformatf("out_data changed %0.3f ns before the out_clk edge at %0.3f ns",
                             $realtime - data_changed_at, $realtime));
      if ($isunknown(pins.out_data)) begin
        board.fail($sformatf("out_data is %b at %0.1f ns", pins.out_data, $realtime));
        return;
      end

      // Between frames only idle or a start symbol may appear
      if (!in_frame) begin
        if (pins.out_data == IDLE_SYMBOL) begin
          idle_symbols++;
          just_ended = 0;
          return;
        end
        if (pins.out_data != START_SYMBOL) begin
          board.fail($sformatf("symbol 0x%02h outside a frame at %0.1f ns", pins.out_data, $realtime));
          just_ended = 0;
          return;
        end
        if (just_ended)
          back_to_back++;
        in_frame = 1;
        symbol_count = 0;
        words.delete();
      end

      word = {word[23:0], pins.out_data};
      symbol_count++;
      if (symbol_count < 5)
        return;
      symbol_count = 0;
      words.push_back(word);

      if (words.size() == 1) begin
        length = int'(word[23:16]);
        if (word[15:8] != ~word[23:16] || length < 4) begin
          board.fail($sformatf("frame header 0x%08h at %0.1f ns", word, $realtime));
          in_frame = 0;
          just_ended = 0;
        end
        return;
      end
      if (words.size() < length)
        return;
      in_frame = 0;
      just_ended = 1;
      board.frame_received(words, $realtime);
    endfunction
  endclass

endpackage
