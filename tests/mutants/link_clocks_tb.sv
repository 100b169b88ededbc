// Link clock muxes of the core: the link clocks outside test mode, core_clk in test mode
`timescale 1ns / 1ps

module link_clocks_tb;

  localparam int CYCLES = 40;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] lnk_clk = 4'h0;
  logic spi_miso;
  logic out_clk;
  logic [5:0] out_data;

  always #3.75 core_clk = ~core_clk;

  kumara_core #(
    .NUM_ENGINES(1)
  ) dut (
    .lnk0_clk  (lnk_clk[0]),
    .lnk0_frame(1'b0),
    .lnk0_data (5'h00),
    .lnk1_clk  (lnk_clk[1]),
    .lnk1_frame(1'b0),
    .lnk1_data (5'h00),
    .lnk2_clk  (lnk_clk[2]),
    .lnk2_frame(1'b0),
    .lnk2_data (5'h00),
    .lnk3_clk  (lnk_clk[3]),
    .lnk3_frame(1'b0),
    .lnk3_data (5'h00),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0)
  );

  logic [3:0] link_clk;

  assign link_clk[0] = dut.u_lnk_clkmux0.clk_out;
  assign link_clk[1] = dut.u_lnk_clkmux1.clk_out;
  assign link_clk[2] = dut.u_lnk_clkmux2.clk_out;
  assign link_clk[3] = dut.u_lnk_clkmux3.clk_out;

  int pulses [4];
  bit counting;

  for (genvar i = 0; i < 4; i++) begin : gen_count
    always @(posedge link_clk[i]) begin
      if (counting) begin
        pulses[i]++;
      end
    end
  end

  int errors;

  task automatic count(input int expected, input string what);
    foreach (pulses[i]) begin
      pulses[i] = 0;
    end
    @(negedge core_clk);
    counting = 1'b1;
    repeat (CYCLES) @(negedge core_clk);
    counting = 1'b0;
    foreach (pulses[i]) begin
      $display("link %0d clock, %s: %0d pulses in %0d core cycles", i, what, pulses[i], CYCLES);
      if (pulses[i] != expected) begin
        $error("link %0d clock, %s: %0d pulses in %0d core cycles, expected %0d", i, what, pulses[i], CYCLES,
               expected);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;

    // link clocks stopped, then test mode
    count(0, "in operation with the link clocks stopped");
    test_mode = 1'b1;
    count(CYCLES, "in test mode");
    test_mode = 1'b0;
    count(0, "after test mode");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
