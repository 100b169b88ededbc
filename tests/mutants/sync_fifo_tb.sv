// Single-clock FIFO of an engine's input (25 bits, 17 words): filled, held full while the
// producer's data keeps changing, then emptied, with pushes and pops in the same cycle after it
`timescale 1ns / 1ps

module sync_fifo_tb;

  localparam int WIDTH = 25;
  localparam int DEPTH = 17;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             push = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic             pop = 1'b0;
  logic [WIDTH-1:0] pop_data;
  logic             empty;
  logic             full;
  logic [$clog2(DEPTH+1)-1:0] count;

  always #3.75 clk = ~clk;

  sync_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data(push_data),
    .pop      (pop),
    .pop_data (pop_data),
    .empty    (empty),
    .full     (full),
    .count    (count)
  );

  // scoreboard
  logic [WIDTH-1:0] expected [$];
  int errors;
  int words;

  always @(posedge clk) begin
    if (rst_n && pop && !empty) begin
      if (expected.size() == 0) begin
        $error("pop of %h from a FIFO that holds nothing", pop_data);
        errors++;
      end else begin
        if (pop_data != expected[0]) begin
          $error("popped %h, expected %h", pop_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    if (rst_n && push && !full) begin
      expected.push_back(push_data);
      words++;
    end
  end

  // The producer, as the engine's input, drives its next word whether or not the FIFO takes it.
  task automatic cycle(bit push_now, bit pop_now);
    push_data <= WIDTH'($urandom);
    push <= push_now;
    pop <= pop_now;
    @(posedge clk);
    #1;
  endtask

  initial begin
    #20 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // fill
    while (!full)
      cycle(1, 0);
    if (count != DEPTH) begin
      $error("full at %0d words, expected %0d", count, DEPTH);
      errors++;
    end

    // held full, with the producer's data changing and no push
    repeat (20)
      cycle(0, 0);

    // push against a full FIFO, which must refuse it
    repeat (3)
      cycle(1, 0);

    // empty, then traffic with pushes and pops together
    while (!empty)
      cycle(0, 1);
    repeat (200)
      cycle($urandom_range(0, 1), $urandom_range(0, 1));
    while (!empty)
      cycle(0, 1);
    cycle(0, 0);

    if (expected.size() != 0) begin
      $error("%0d words never popped", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("TEST PASS: %0d words", words);
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL: watchdog after %0d words", words);
    $finish;
  end

endmodule
