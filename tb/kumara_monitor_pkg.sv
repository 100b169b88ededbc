// Output link receiver: symbols on the rising out_clk edge, frames by their length
`timescale 1ns / 1ps

package kumara_monitor_pkg;
  import kumara_model_pkg::*;
  import kumara_tb_pkg::*;

  localparam real EDGE_TOLERANCE_NS = 0.01;

  typedef class frame_receiver;
  frame_receiver running_receiver = null;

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
    bit          reset_checked;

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
      reset_checked = 0;
    endfunction

    // The chip outputs are watched from static processes in the bench module, which call the functions
    // below. A wait on a virtual interface inside a class is checked again in every evaluation pass of the
    // simulator, and the four such waits took a large part of the run time.
    function void start();
      reset_checked = 0;
      running_receiver = this;
    endfunction

    // The data change half a core cycle after each rising out_clk edge, so they hold for 0.5 and set up
    // for 1.5 core cycles
    function void data_changed();
      if (pins.rst_n === 1'b1 && !paused && settle == 4 && $realtime - rose_at < 0.5 * core_period - EDGE_TOLERANCE_NS)
        board.fail($sformatf("out_data changed %0.3f ns after the out_clk edge at %0.3f ns", $realtime - rose_at,
                             rose_at));
      data_changed_at = $realtime;
    endfunction

    // out_clk stops low in reset. It is checked from EDGE_TOLERANCE_NS after rst_n falls until rst_n rises.
    function void reset_changed();
      if (pins.rst_n === 1'b0) begin
        was_low = 1;
        first_rise_due = 0;
        reset_checked = 0;
        return;
      end
      if (reset_checked)
        reset_ended();
    endfunction

    function void reset_settled();
      if (pins.rst_n !== 1'b0) begin
        reset_ended();
        return;
      end
      reset_checked = 1;
      out_clk_changed();
    endfunction

    function void reset_ended();
      reset_checked = 0;
      if (pins.rst_n === 1'b1) begin
        first_rise_due = 1;
        released_at = $realtime;
        release_edges = 0;
      end
    endfunction

    function void out_clk_changed();
      if (reset_checked && pins.rst_n === 1'b0 && pins.out_clk !== 1'b0)
        board.fail($sformatf("out_clk is %b in reset at %0.3f ns", pins.out_clk, $realtime));
    endfunction

    // A core_clk edge in the same time step as the release comes too early for the reset synchronizer, so
    // only later edges count
    function void core_edge();
      if (first_rise_due && $realtime > released_at) begin
        release_edges++;
        if (release_edges == 3)
          third_edge_at = $realtime;
      end
    endfunction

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

    function void clock_edge();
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
    endfunction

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
