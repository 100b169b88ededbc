// Clock gates of the core: closed while idle, and opened by scan_en in test mode
`timescale 1ns / 1ps

module clock_gates_tb;

  localparam int SHIFT_CYCLES = 40;
  localparam int GATES        = 6;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_miso;
  logic out_clk;
  logic [5:0] out_data;

  // 133.3 MHz in operation, 25 MHz in shift
  realtime half_period = 3.75ns;

  always #(half_period) core_clk = ~core_clk;

  kumara_core #(
    .NUM_ENGINES(1)
  ) dut (
    .lnk0_clk  (1'b0),
    .lnk0_frame(1'b0),
    .lnk0_data (5'h00),
    .lnk1_clk  (1'b0),
    .lnk1_frame(1'b0),
    .lnk1_data (5'h00),
    .lnk2_clk  (1'b0),
    .lnk2_frame(1'b0),
    .lnk2_data (5'h00),
    .lnk3_clk  (1'b0),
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
    .scan_en   (scan_en)
  );

  // gated clocks
  logic [GATES-1:0] gated;
  string names [GATES] = '{"u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_regs",
                           "gen_engine[0].u_engine"};

  assign gated[0] = dut.u_lane0.u_cg.gclk;
  assign gated[1] = dut.u_lane1.u_cg.gclk;
  assign gated[2] = dut.u_lane2.u_cg.gclk;
  assign gated[3] = dut.u_lane3.u_cg.gclk;
  assign gated[4] = dut.u_regs.u_cg.gclk;
  assign gated[5] = dut.gen_engine[0].u_engine.u_cg.gclk;

  int pulses [GATES];
  int idle_pulses [GATES];
  bit counting;
  bit counting_idle;

  for (genvar i = 0; i < GATES; i++) begin : gen_count
    always @(posedge gated[i]) begin
      if (counting) begin
        pulses[i]++;
      end
      if (counting_idle) begin
        idle_pulses[i]++;
      end
    end
  end

  int errors;

  initial begin
    errors = 0;

    // functional reset, then idle
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    wait (dut.gen_engine[0].u_engine.init_done);
    repeat (20) @(posedge core_clk);

    // After the engine's initialization nothing is under way, so every gate stays closed.
    #1 counting_idle = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    #1 counting_idle = 1'b0;
    for (int i = 0; i < GATES; i++) begin
      if (idle_pulses[i] != 0) begin
        $error("%s gate pulsed %0d times while idle", names[i], idle_pulses[i]);
        errors++;
      end
    end

    // test mode, reset from rst_n alone, then shift
    @(negedge core_clk);
    half_period = 20ns;
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #5 rst_n = 1'b1;
    scan_en = 1'b1;
    @(posedge core_clk);
    #5 counting = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    #5 counting = 1'b0;
    for (int i = 0; i < GATES; i++) begin
      $display("%s gate: %0d pulses in %0d shift cycles, %0d while idle", names[i], pulses[i],
               SHIFT_CYCLES, idle_pulses[i]);
      if (pulses[i] != SHIFT_CYCLES) begin
        $error("%s gate gave %0d pulses in %0d shift cycles", names[i], pulses[i], SHIFT_CYCLES);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #500us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
