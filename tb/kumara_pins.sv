// Chip-side signals of the testbench
interface kumara_pins;
  logic        core_hold;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  lnk_clk;
  logic [3:0]  lnk_frame;
  logic [19:0] lnk_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
endinterface

// Chip outputs, apart from the driven signals. One interface for both made the two-state simulator loop
// at time zero.
interface kumara_outputs;
  logic        core_clk;
  logic        rst_n;
  logic        spi_miso;
  logic        out_clk;
  logic [5:0]  out_data;
endinterface
