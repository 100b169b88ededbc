# out_clk launched by the rising core_clk edge, as it was before the forwarded clock flop
# Expected: FAIL arc out_clk arrival_max_rise
/^    pin("out_clk") {/,/^    }/ s/timing_type : falling_edge;/timing_type : rising_edge;/
