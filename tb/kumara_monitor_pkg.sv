// Output link receiver: symbols on the rising out_clk edge, frames by their length
`timescale 1ns / 1ps

package kumara_monitor_pkg;
  import kumara_model_pkg::*;
  import kumara_tb_pkg::*;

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
    endfunction

    task start();
      fork
        watch_data();
        watch_clock();
      join_none
    endtask

    task watch_data();
      forever begin
        @(pins.out_data);
        data_changed_at = $realtime;
      end
    endtask

    task watch_clock();
      forever begin
        @(posedge pins.out_clk or negedge pins.rst_n);
        if (pins.rst_n !== 1'b1) begin
          reset();
          reset_seen = 1;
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
      if ($realtime - data_changed_at < 0.5 * core_period)
        board.fail($sformatf("out_data changed %0.3f ns before the out_clk edge at %0.1f ns",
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
