// Link FIFO occupancy and output queue peak, bound into the design
module fifo_watch (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       rd_rst_n,
  input logic       wr_rst_n,
  input logic [3:0] wr_bin,
  input logic [3:0] rd_bin,
  input logic [3:0] rd_gray_at_wr,
  input logic       rd_en,
  input logic       rd_empty,
  input logic       wr_en,
  input logic       wr_overflow
);

  int         read_side_max = 0;
  int         write_side_max = 0;
  int         stop = 0;
  int         stop_max = 0;
  int         entries;
  logic [3:0] rd_seen;

  // read pointer as the write side sees it, back from Gray
  assign rd_seen = rd_gray_at_wr ^ (rd_gray_at_wr >> 1) ^ (rd_gray_at_wr >> 2) ^ (rd_gray_at_wr >> 3);

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      entries = int'(4'(wr_bin - rd_seen));
      if (entries > write_side_max)
        write_side_max = entries;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && wr_rst_n) begin
      entries = int'(4'(wr_bin - rd_bin));
      if (entries > read_side_max)
        read_side_max = entries;
      if (!rd_empty && !rd_en)
        stop++;
      else
        stop = 0;
      if (stop > stop_max)
        stop_max = stop;
    end
  end

  final $display("FIFOWATCH %m read_side_max %0d write_side_max %0d longest_stop %0d overflow %0b",
                 read_side_max, write_side_max, stop_max, wr_overflow);

endmodule

bind link_fifo fifo_watch u_fifo_watch (.*);
