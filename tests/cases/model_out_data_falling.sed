# The output registers' arcs on the falling core_clk edge, as the functional constraints gave them
# Expected: FAIL arc out_data[0] arrival_max_rise
/^    pin("out_data\[[0-9]*\]") {/,/^    }/ s/timing_type : rising_edge;/timing_type : falling_edge;/
