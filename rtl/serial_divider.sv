// Serial signed divider, one quotient bit per cycle, truncating toward zero.
// The quotient magnitude must stay below 1024 (a sum of lane samples divided by its count), so we
// start the long division at bit 9 and the partial remainder fits in seven bits.
module serial_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [17:0] dividend,
  input  logic [7:0]         divisor,
  output logic               done,
  output logic signed [10:0] quotient
);

  logic [16:0] magnitude;
  logic [6:0]  remainder;
  logic [9:0]  bits;
  logic [7:0]  divisor_q;
  logic [8:0]  trial;
  logic        negative;
  logic [3:0]  step;
  logic        running;

  assign magnitude = dividend[17] ? 17'(-dividend) : 17'(dividend);
  assign trial     = {1'b0, remainder, bits[9]} - {1'b0, divisor_q};

  // dividend bits shift out of the top of bits while quotient bits shift in at the bottom
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      bits      <= '0;
      divisor_q <= '0;
      negative  <= 1'b0;
      step      <= '0;
      running   <= 1'b0;
      done      <= 1'b0;
    end else if (start) begin
      remainder <= magnitude[16:10];
      bits      <= magnitude[9:0];
      divisor_q <= divisor;
      negative  <= dividend[17];
      step      <= 4'd9;
      running   <= 1'b1;
      done      <= 1'b0;
    end else begin
      done <= running & (step == 4'd0);
      if (running) begin
        remainder <= trial[8] ? {remainder[5:0], bits[9]} : trial[6:0];
        bits      <= {bits[8:0], ~trial[8]};
        step      <= step - 4'd1;
        running   <= (step != 4'd0);
      end
    end
  end

  assign quotient = negative ? -$signed({1'b0, bits}) : $signed({1'b0, bits});

endmodule
