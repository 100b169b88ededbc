// Four-state check of the netlist from an unknown start: no control output is X after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real LINK_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam real RESET_LENGTH = 60.0;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  lnk_clk;
  logic [3:0]  lnk_frame;
  logic [19:0] lnk_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         out_clk;
  wire  [5:0]  out_data;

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
    .scan_en   (scan_en)
  );

  // clocks
  // The link clocks run apart from the core clock and from each other.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_link_clock
    initial begin
      lnk_clk[lane] = 1'b0;
      #(1.3 + 2.9 * lane);
      forever #(LINK_PERIOD / 2.0 + 0.01 * lane) lnk_clk[lane] = ~lnk_clk[lane];
    end
  end

  // output watch
  // Once reset has acted, every sample of a control output must be 0 or 1.
  bit  watching;
  int  samples;
  int  unknown;

  always @(core_clk or out_clk or out_data or spi_miso) begin
    if (watching) begin
      samples++;
      if ($isunknown({out_clk, out_data, spi_miso})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%.1f ns: out_clk %b out_data %b spi_miso %b", $realtime, out_clk, out_data, spi_miso);
        end
      end
    end
  end

  // SPI register read
  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] command;

    command = {1'b1, address, 8'h00, 32'h0};
    spi_cs_n = 1'b0;
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (i < 32) begin
        data[i] = spi_miso;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(200.0);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    bit          started_unknown;

    test_mode = 1'b0;
    scan_en   = 1'b0;
    lnk_frame = '0;
    lnk_data  = '0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;

    // Every register and memory starts unknown, which the outputs show before the reset. The
    // reset is then held for its specified minimum.
    rst_n = 1'b1;
    #(20.0);
    started_unknown = $isunknown(out_data);
    rst_n = 1'b0;
    #(1.0);
    watching = 1'b1;

    // The calibration reset acts up to four rising edges after rst_n falls, and the register
    // bank's clock gate opens on its requests, so the gates are watched from five core cycles on.
    #(5 * CORE_PERIOD - 1.0);
    clock_gate_watch_pkg::must_be_known = 1'b1;
    #(RESET_LENGTH - 5 * CORE_PERIOD);
    rst_n = 1'b1;

    // context initialization and idle output
    #(400 * CORE_PERIOD);

    spi_read(15'h0808, id);
    spi_read(15'h0802, status);
    #(100 * CORE_PERIOD);
    watching = 1'b0;
    clock_gate_watch_pkg::must_be_known = 1'b0;

    $display("ID 0x%h, STATUS 0x%h, %0d output samples, %0d unknown", id, status, samples, unknown);
    $display("clock gates %0d, unknown at a rising clock %0d times", clock_gate_watch_pkg::gates,
             clock_gate_watch_pkg::unknown);
    if (!started_unknown) begin
      $error("XPROP FAIL: out_data was known before the reset, so the run did not start from X");
    end else if (unknown != 0) begin
      $error("XPROP FAIL: a control output was unknown after reset");
    end else if (clock_gate_watch_pkg::unknown != 0) begin
      $error("XPROP FAIL: a clock gate was unknown after reset");
    end else if (id[31:16] !== 16'h4B53) begin
      $error("XPROP FAIL: the ID register read 0x%h", id);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
