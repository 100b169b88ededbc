// Single-clock FIFO in flip-flops, first-word fall-through
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [AW-1:0]               wr_ptr;
  logic [AW-1:0]               rd_ptr;

  assign empty    = (count == 0);
  assign full     = (count == DEPTH);
  assign pop_data = storage[rd_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push && !full) begin
        wr_ptr <= (wr_ptr == AW'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop && !empty) begin
        rd_ptr <= (rd_ptr == AW'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count + (push && !full) - (pop && !empty);
    end
  end

  // storage needs no reset; a word is read only after it was written
  always_ff @(posedge clk) begin
    if (push && !full) begin
      storage[wr_ptr] <= push_data;
    end
  end

endmodule
