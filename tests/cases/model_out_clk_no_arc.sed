# out_clk without its arc, as the functional constraints gave it
# Expected: FAIL arc out_clk: the model gives no arrival_max_rise
/^    pin("out_clk") {/,/^    }/ {
  /^      timing() {/,/^      }/ d
}
