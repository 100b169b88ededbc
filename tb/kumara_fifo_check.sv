// Single-clock FIFOs: a storage word changes only in the cycle that accepts a push into it
module kumara_fifo_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int AW    = 1
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        push,
  input logic                        full,
  input logic [AW-1:0]               wr_ptr,
  input logic [DEPTH-1:0][WIDTH-1:0] storage
);
  logic [DEPTH-1:0][WIDTH-1:0] previous;
  logic                        accepted;
  logic [AW-1:0]               slot;
  bit                          sampled = 0;

  // The values ahead of each rising edge, compared with the words after it at the falling edge
  always @(posedge clk) begin
    previous <= storage;
    accepted <= push && !full;
    slot     <= wr_ptr;
    sampled  <= (rst_n === 1'b1);
  end

  always @(negedge clk)
    if (sampled && rst_n === 1'b1)
      for (int word = 0; word < DEPTH; word++)
        if (storage[word] !== previous[word] && !(accepted && slot == AW'(word)))
          $error("%m: word %0d written at %0t without an accepted push", word, $time);
endmodule

bind sync_fifo kumara_fifo_check #(
  .WIDTH(WIDTH),
  .DEPTH(DEPTH),
  .AW   (AW)
) fifo_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .push   (push),
  .full   (full),
  .wr_ptr (wr_ptr),
  .storage(storage)
);
