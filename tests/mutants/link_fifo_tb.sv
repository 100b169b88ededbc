// Link FIFO resets in mid-traffic, with the core clock running and stopped
`timescale 1ns / 1ps

module link_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [11:0] wr_data = '0;
  logic        wr_overflow;
  logic        rd_clk = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        rd_en = 1'b0;
  logic [11:0] rd_data;
  logic        rd_empty;

  // The core clock can be stopped low, as in a reset with core_clk stopped.
  bit rd_clk_on = 1'b1;

  always #10 wr_clk = ~wr_clk;

  always begin
    #3.75;
    if (rd_clk_on || rd_clk) begin
      rd_clk = ~rd_clk;
    end
  end

  link_fifo dut (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_overflow(wr_overflow),
    .rd_clk     (rd_clk),
    .rd_rst_n   (rd_rst_n),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty)
  );

  // scoreboard
  logic [11:0] expected [$];
  int errors;
  int reads;

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        $error("read of %h from a FIFO that holds nothing", rd_data);
        errors++;
      end else begin
        if (rd_data != expected[0]) begin
          $error("read %h, expected %h", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      reads++;
    end
  end

  // While the read side is in reset the FIFO must look empty, from the moment the reset is
  // asserted and with no clock edge needed.
  always @(negedge rd_rst_n) begin
    #0.5;
    if (!rd_empty) begin
      $error("rd_empty is 0 0.5 ns into a read-side reset");
      errors++;
    end
  end

  always @(rd_empty) begin
    if (!rd_rst_n && !rd_empty) begin
      $error("rd_empty fell during a read-side reset");
      errors++;
    end
  end

  task automatic write_words(int count, int first);
    for (int i = 0; i < count; i++) begin
      @(posedge wr_clk);
      #1;
      wr_en   = 1'b1;
      wr_data = 12'(first + i);
      expected.push_back(12'(first + i));
    end
    @(posedge wr_clk);
    #1;
    wr_en = 1'b0;
  endtask

  task automatic read_words(int count);
    repeat (count) begin
      @(posedge rd_clk);
      while (rd_empty) begin
        @(posedge rd_clk);
      end
      #1;
      rd_en = 1'b1;
      @(posedge rd_clk);
      #1;
      rd_en = 1'b0;
    end
  endtask

  // Both sides enter reset together, as a chip reset or a lane reset does, so the entries still
  // held are lost.
  task automatic reset_both(bit stop_core_clock);
    if (stop_core_clock) begin
      @(negedge rd_clk);
      rd_clk_on = 1'b0;
      #20;
    end
    #1.3;
    rd_rst_n = 1'b0;
    wr_rst_n = 1'b0;
    expected.delete();
    #60;
    rd_rst_n = 1'b1;
    wr_rst_n = 1'b1;
    #20;
    rd_clk_on = 1'b1;
  endtask

  task automatic check_stays_empty(int cycles);
    rd_en = 1'b1;
    repeat (cycles) begin
      @(posedge rd_clk);
      if (!rd_empty) begin
        $error("the FIFO shows an entry after a reset with nothing written");
        errors++;
      end
    end
    #1;
    rd_en = 1'b0;
  endtask

  initial begin
    errors = 0;
    reads = 0;
    #50;
    rd_rst_n = 1'b1;
    wr_rst_n = 1'b1;

    // normal traffic
    write_words(6, 12'h100);
    read_words(6);

    // reset in mid-traffic with the core clock running
    write_words(5, 12'h200);
    read_words(2);
    reset_both(1'b0);
    check_stays_empty(12);
    write_words(4, 12'h300);
    read_words(4);

    // reset in mid-traffic with the core clock stopped from before the reset until after it
    write_words(5, 12'h400);
    read_words(2);
    reset_both(1'b1);
    check_stays_empty(12);
    write_words(7, 12'h500);
    read_words(7);

    repeat (10) @(posedge rd_clk);
    $display("reads %0d, entries left %0d, overflow %b", reads, expected.size(), wr_overflow);
    if (expected.size() != 0 || wr_overflow) begin
      $error("entries were lost or the FIFO overflowed");
      errors++;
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
    #100us;
    $display("TEST FAIL: watchdog after %0d reads", reads);
    $finish;
  end

endmodule
