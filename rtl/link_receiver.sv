// Front-end link receiver: DDR capture and framing by count.
// The high half of each sample comes with the rising edge of lnk_clk and the low half with the
// falling edge. A frame bit at a rising edge marks strip 0, and exactly 128 samples are written
// from there. A frame bit in the middle of an event writes an abort entry, and the receiver then
// waits for the next frame bit, which starts a new event.
module link_receiver (
  input  logic        lnk_clk,
  input  logic        rst_n,
  input  logic        lnk_frame,
  input  logic [4:0]  lnk_data,
  output logic        wr_en,
  output logic [11:0] wr_data
);

  logic [4:0] high_bits;
  logic [4:0] low_bits;
  logic       frame_bit;
  logic [9:0] sample;
  logic       in_event;
  logic [6:0] strip;

  // rising-edge half
  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_bits <= '0;
      frame_bit <= 1'b0;
    end else begin
      high_bits <= lnk_data;
      frame_bit <= lnk_frame;
    end
  end

  // falling-edge half
  always_ff @(negedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bits <= '0;
    end else begin
      low_bits <= lnk_data;
    end
  end

  assign sample = {high_bits, low_bits};

  // framing
  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      strip    <= '0;
    end else if (!in_event) begin
      if (frame_bit) begin
        in_event <= 1'b1;
        strip    <= 7'd1;
      end
    end else if (frame_bit) begin
      in_event <= 1'b0;
      strip    <= '0;
    end else begin
      strip    <= strip + 7'd1;
      in_event <= (strip != 7'd127);
    end
  end

  // FIFO entry {start, abort, sample}
  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_data <= '0;
    end else begin
      wr_en <= in_event | frame_bit;
      if (!in_event) begin
        wr_data <= {1'b1, 1'b0, sample};
      end else if (frame_bit) begin
        wr_data <= {1'b0, 1'b1, 10'd0};
      end else begin
        wr_data <= {1'b0, 1'b0, sample};
      end
    end
  end

endmodule
