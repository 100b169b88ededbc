// Four front-end links: forwarded DDR clock, frame bit and five data bits each
`timescale 1ns / 1ps

package kumara_link_pkg;
  import kumara_model_pkg::*;
  import kumara_tb_pkg::*;

  class link_driver;
    virtual kumara_pins pins;

    // Each clock has its own phase and a small offset from 20 ns, all within 1%. Lane 0 runs at exactly
    // 20 ns, so its events follow back to back at the full rate.
    real         period [NUM_LANES];
    real         phase [NUM_LANES];
    bit          running [NUM_LANES];
    bit          noisy [NUM_LANES];
    real         started_at [NUM_LANES];
    real         rose_at [NUM_LANES];
    logic [10:0] symbols [NUM_LANES][$];
    logic [31:0] noise [NUM_LANES];

    function new(input virtual kumara_pins bench_pins);
      pins = bench_pins;
      period = '{20.0, 19.93, 19.95, 19.88};
      phase = '{1.0, 5.3, 12.1, 16.7};
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        running[lane] = 1;
        noisy[lane] = 0;
        started_at[lane] = 0.0;
        rose_at[lane] = 0.0;
        noise[lane] = 32'h1234_5678 + 32'(lane);
      end
      pins.lnk_clk = '0;
      pins.lnk_frame = '0;
      pins.lnk_data = '0;
    endfunction

    task start();
      for (int lane = 0; lane < NUM_LANES; lane++)
        fork
          automatic int index = lane;
          drive(index);
        join_none
    endtask

    // Data changes a quarter period after each edge, so it is centered on the edges
    task drive(input int lane);
      logic [10:0] current = '0;

      #(phase[lane]);
      forever begin
        while (!running[lane])
          #100;
        pins.lnk_clk[lane] = 1'b1;
        rose_at[lane] = $realtime;
        board.link_cycle(lane, current[10], current[9:0], $realtime);
        #(period[lane] / 4.0);
        pins.lnk_data[5 * lane +: 5] = current[4:0];
        pins.lnk_frame[lane] = noisy[lane] ? noise_bit(lane) : 1'b0;
        #(period[lane] / 4.0);
        pins.lnk_clk[lane] = 1'b0;
        #(period[lane] / 4.0);
        if (symbols[lane].size() > 0)
          current = symbols[lane].pop_front();
        else
          current = {1'b0, noisy[lane] ? 10'(noise_word(lane)) : 10'd0};
        if (current[10])
          started_at[lane] = $realtime + period[lane] / 4.0;
        pins.lnk_data[5 * lane +: 5] = current[9:5];
        pins.lnk_frame[lane] = current[10];
        #(period[lane] / 4.0);
      end
    endtask

    function logic [31:0] noise_word(input int lane);
      noise[lane] = noise[lane] * 32'd1664525 + 32'd1013904223;
      return noise[lane];
    endfunction

    function bit noise_bit(input int lane);
      logic [31:0] word = noise_word(lane);
      return word[27];
    endfunction

    // Frame bit on sample 0, or where `frames` has its ones
    function void push_framed(input int lane, input lane_samples_t samples, input logic [127:0] frames);
      for (int strip = 0; strip < LANE_STRIPS; strip++)
        symbols[lane].push_back({frames[strip], samples[strip]});
    endfunction

    function void push_event(input int lane, input lane_samples_t samples);
      push_framed(lane, samples, 128'd1);
    endfunction

    // Lanes whose clock is stopped get nothing, as a stalled front end would send nothing
    function void send(input lane_set_t set, input logic [3:0] lanes);
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lanes[lane] && running[lane])
          push_event(lane, set[lane]);
    endfunction

    function void flush(input int lane);
      symbols[lane].delete();
    endfunction

    function int backlog(input int lane);
      return symbols[lane].size();
    endfunction
  endclass

endpackage
