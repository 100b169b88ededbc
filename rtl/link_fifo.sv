// Eight-entry FIFO from a link clock into the core clock, with Gray-coded pointers.
// Entries sit in write-domain flops and are read through a multiplexer once the write pointer has crossed.
// The read side must run on the ungated core clock, or a closed lane gate would hide new entries.
// A write into a full FIFO is dropped and sets the sticky wr_overflow flag.
module link_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [11:0] wr_data,
  output logic        wr_overflow,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [11:0] rd_data,
  output logic        rd_empty
);

  logic [7:0][11:0] storage;

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_at_wr;
  logic       full;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_at_rd;

  // write side
  assign wr_bin_next = wr_bin + 4'd1;
  assign full        = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_overflow <= 1'b0;
    end else if (wr_en) begin
      if (full) begin
        wr_overflow <= 1'b1;
      end else begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      storage <= '0;
    end else if (wr_en && !full) begin
      storage[wr_bin[2:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_sync_rd_ptr (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_at_wr)
  );

  // read side
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_empty    = (rd_gray == wr_gray_at_rd);
  assign rd_data     = storage[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_sync_wr_ptr (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_at_rd)
  );

endmodule
