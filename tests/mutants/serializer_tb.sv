// Output serializer with the queue held at the framer's limit
`timescale 1ns / 1ps

module serializer_tb;

  localparam int QUEUE_LIMIT = 253;
  localparam int TOTAL_WORDS = 700;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        div_phase;
  logic        q_en;
  logic [7:0]  q_addr;
  logic [31:0] q_rdata;
  logic [7:0]  commit_ptr;
  logic [7:0]  read_ptr;
  logic [5:0]  out_data;

  always #3.75 clk = ~clk;

  // divider as in the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_phase <= 1'b0;
    end else begin
      div_phase <= ~div_phase;
    end
  end

  output_serializer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .div_phase (div_phase),
    .div_clk   (div_phase),
    .test_mode (1'b0),
    .scan_tail (6'h00),
    .q_en      (q_en),
    .q_addr    (q_addr),
    .q_rdata   (q_rdata),
    .commit_ptr(commit_ptr),
    .read_ptr  (read_ptr),
    .out_data  (out_data)
  );

  // Every symbol of the stream is nonzero, so it cannot be taken for IDLE.
  function automatic logic [5:0] symbol_of(int index);
    return 6'h20 | 6'(index % 31 + 1);
  endfunction

  function automatic logic [29:0] word_of(int word);
    return {symbol_of(5 * word), symbol_of(5 * word + 1), symbol_of(5 * word + 2),
            symbol_of(5 * word + 3), symbol_of(5 * word + 4)};
  endfunction

  // queue with the read latency of the two-port wrapper
  logic [29:0] queue [256];
  logic [29:0] read_data;
  logic        read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      q_rdata    <= '0;
    end else begin
      read_valid <= q_en;
      if (q_en) begin
        read_data <= queue[q_addr];
      end
      if (read_valid) begin
        q_rdata <= {2'b00, read_data};
      end
    end
  end

  // framer model
  // Each word is committed as it is written, and a new one is written whenever fewer than
  // QUEUE_LIMIT words are in use by the returned read pointer.
  int written;
  int errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written    <= 0;
      commit_ptr <= '0;
    end else if (written < TOTAL_WORDS && 8'(written) - read_ptr < 8'(QUEUE_LIMIT)) begin
      queue[8'(written)] <= word_of(written);
      commit_ptr         <= 8'(written + 1);
      written            <= written + 1;
    end
  end

  // A read below the committed pointer is the only one allowed.
  always @(negedge clk) begin
    if (rst_n && q_en && q_addr == commit_ptr) begin
      $error("read of address %0d at the committed pointer", q_addr);
      errors++;
    end
  end

  // symbol stream and read pointer
  // out_data changes on the core edge where div_phase falls. In the cycle after it, the read
  // pointer must count exactly the words whose five symbols have all gone out.
  int shown;
  int peak_in_use;
  bit started;

  always @(negedge clk) begin
    if (rst_n && !div_phase) begin
      if (!started && out_data != 6'h00) begin
        started = 1'b1;
      end
      if (started && shown < 5 * TOTAL_WORDS) begin
        if (out_data != symbol_of(shown)) begin
          $error("symbol %0d is %h, expected %h", shown, out_data, symbol_of(shown));
          errors++;
        end
        shown++;
      end
      if (read_ptr != 8'(shown / 5)) begin
        $error("after %0d symbols the read pointer is %0d, expected %0d", shown, read_ptr,
               shown / 5 % 256);
        errors++;
      end
      if (int'(8'(written) - read_ptr) > peak_in_use) begin
        peak_in_use = int'(8'(written) - read_ptr);
      end
    end
  end

  initial begin
    errors = 0;
    shown = 0;
    peak_in_use = 0;
    started = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    wait (shown == 5 * TOTAL_WORDS);
    repeat (4) @(posedge clk);
    $display("words %0d, symbols %0d, most words in use %0d", written, shown, peak_in_use);
    if (peak_in_use != QUEUE_LIMIT) begin
      $error("the queue was not held at %0d words", QUEUE_LIMIT);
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
    #200us;
    $error("watchdog: %0d of %0d symbols", shown, 5 * TOTAL_WORDS);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
