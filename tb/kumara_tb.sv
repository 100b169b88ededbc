// Kumara-SCC top-level testbench
`timescale 1ns / 1ps

module kumara_tb;
  import kumara_tb_pkg::*;
  import kumara_monitor_pkg::*;
  import kumara_tests_pkg::*;

  real           core_period;
  kumara_pins    pins ();
  kumara_outputs outputs ();
  kumara_test    test;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic [3:0]  lnk_clk;
  logic [3:0]  lnk_frame;
  logic [19:0] lnk_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         out_clk;
  wire  [5:0]  out_data;

  // Logic fed straight from a virtual interface is not evaluated again after a class writes it in the
  // two-state simulator, so the driven pins are copied to plain variables on every change.
  always @(pins.rst_n or pins.test_mode or pins.lnk_clk or pins.lnk_frame or pins.lnk_data
           or pins.spi_sclk or pins.spi_cs_n or pins.spi_mosi) begin
    rst_n <= pins.rst_n;
    test_mode <= pins.test_mode;
    lnk_clk <= pins.lnk_clk;
    lnk_frame <= pins.lnk_frame;
    lnk_data <= pins.lnk_data;
    spi_sclk <= pins.spi_sclk;
    spi_cs_n <= pins.spi_cs_n;
    spi_mosi <= pins.spi_mosi;
  end

  assign outputs.core_clk = core_clk;
  assign outputs.rst_n = rst_n;
  assign outputs.spi_miso = spi_miso;
  assign outputs.out_clk = out_clk;
  assign outputs.out_data = out_data;

  // scan_en is tied low as a constant, because no test shifts. The simulator then folds the scan
  // multiplexer of every flop out of a netlist with scan, whose runs would otherwise go about forty
  // times slower.
  kumara_chip dut (
    .lnk0_clk  (lnk_clk[0]),
    .lnk0_frame(lnk_frame[0]),
    .lnk0_data (lnk_data[4:0]),
    .lnk1_clk  (lnk_clk[1]),
    .lnk1_frame(lnk_frame[1]),
    .lnk1_data (lnk_data[9:5]),
    .lnk2_clk  (lnk_clk[2]),
    .lnk2_frame(lnk_frame[2]),
    .lnk2_data (lnk_data[14:10]),
    .lnk3_clk  (lnk_clk[3]),
    .lnk3_frame(lnk_frame[3]),
    .lnk3_data (lnk_data[19:15]),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0)
  );

  // Output monitor
  always @(outputs.out_data)
    if (running_receiver != null)
      running_receiver.data_changed();

  always @(outputs.rst_n)
    if (running_receiver != null) begin
      running_receiver.reset_changed();
      if (outputs.rst_n === 1'b0) begin
        #(EDGE_TOLERANCE_NS);
        running_receiver.reset_settled();
      end
    end

  always @(outputs.out_clk)
    if (running_receiver != null)
      running_receiver.out_clk_changed();

  always @(posedge outputs.out_clk or negedge outputs.rst_n)
    if (running_receiver != null)
      running_receiver.clock_edge();

  always @(posedge outputs.core_clk)
    if (running_receiver != null)
      running_receiver.core_edge();

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = (pins.core_hold === 1'b1) ? 1'b0 : ~core_clk;
    end
  end

  initial begin
    #(15.0e6);
    board.fail("watchdog: the run did not end within 15 ms");
    $finish;
  end

  initial begin
    #0;
    board = new(core_period);
    test = new(pins, outputs, core_period);
    test.run();
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
