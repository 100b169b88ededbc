// Output frame words of the top-level testbench, each with the core cycle of its last symbol
module frame_dump (
  input logic       core_clk,
  input logic       rst_n,
  input logic       out_clk,
  input logic [5:0] out_data
);

  longint unsigned cycle = 0;
  bit              in_frame = 0;
  int              symbols = 0;
  int              words = 0;
  int              length = 0;
  logic [29:0]     word = '0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Symbols are taken on the rising out_clk edge, as a receiver does
  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame = 0;
      symbols = 0;
      words = 0;
    end else if (in_frame || out_data == 6'h2D) begin
      in_frame = 1;
      word = {word[23:0], out_data};
      symbols++;
      if (symbols == 5) begin
        symbols = 0;
        words++;
        if (words == 1)
          length = int'(word[23:16]);
        $display("FRAME_WORD %0d %08h", cycle, word);
        if (words >= length || length < 4) begin
          in_frame = 0;
          words = 0;
        end
      end
    end
  end

endmodule

bind kumara_tb frame_dump dump (
  .core_clk(core_clk),
  .rst_n   (rst_n),
  .out_clk (out_clk),
  .out_data(out_data)
);
