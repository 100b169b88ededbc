// Range and low registers of the arithmetic coder, one bin per clock.
// Each bin splits the range with a small product of range and probability bits, keeps the
// sub-range of its value and renormalizes range and low in the same cycle. The renormalization steps are not resolved
// here: each bin hands the step count and the top six bits of low to the bit packer, which
// turns them into output bits. END sends the 10 bits of low as the flush and restarts the coder.
module arith_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic        bin,
  input  logic [7:2]  prob,
  input  logic        flush,
  output logic        sym_valid,
  output logic [10:0] sym_data
);

  logic [8:0] range_q;
  logic [9:0] low_q;

  // Range is at least 256 between bins, so R[8:4] * P[7:2] is (16 + R[7:4]) * P[7:2]. Both
  // sub-ranges and low + R0 are then written as one sum with the 4 x 6 product, so synthesis
  // builds a single carry-save tree per result. Adding 3 before the shift makes R - floor(x/4)
  // come out of (4R - x) >> 2.
  logic [5:0]  quarter;
  logic [3:0]  fraction;
  logic [10:0] one_sum;
  logic [10:0] zero_sum;
  logic [12:0] low_sum_wide;
  logic [8:0]  range_one;
  logic [8:0]  range_zero;

  assign quarter      = prob[7:2];
  assign fraction     = range_q[7:4];
  assign one_sum      = {1'b0, quarter, 4'b0000} + fraction * quarter;
  assign zero_sum     = {range_q, 2'b11} - {1'b0, quarter, 4'b0000} - fraction * quarter;
  assign low_sum_wide = {1'b0, low_q, 2'b00} + {2'b00, range_q, 2'b11} - {3'b000, quarter, 4'b0000}
                      - fraction * quarter;
  assign range_one    = one_sum[10:2];
  assign range_zero   = zero_sum[10:2];

  // renormalization steps of each sub-range, both ahead of the bin select
  function automatic logic [2:0] steps_of(input logic [8:4] r);
    if (r[8]) begin
      return 3'd0;
    end else if (r[7]) begin
      return 3'd1;
    end else if (r[6]) begin
      return 3'd2;
    end else if (r[5]) begin
      return 3'd3;
    end else if (r[4]) begin
      return 3'd4;
    end else begin
      return 3'd5;
    end
  endfunction

  logic [2:0] steps_one;
  logic [2:0] steps_zero;
  logic [2:0] steps;

  assign steps_one  = steps_of(range_one[8:4]);
  assign steps_zero = steps_of(range_zero[8:4]);
  assign steps      = bin ? steps_one : steps_zero;

  // low before renormalization
  logic [9:0] low_sum;

  assign low_sum = bin ? low_sum_wide[11:2] : low_q;

  // Every step doubles low after taking off 512 or 256, so only its top bit needs logic:
  // it stays set while the bit below was set as well.
  logic [8:0] range_next;
  logic [9:0] low_next;

  always_comb begin
    range_next = bin ? range_one << steps_one : range_zero << steps_zero;
    case (steps)
      3'd0:    low_next = low_sum;
      3'd1:    low_next = {&low_sum[9:8], low_sum[7:0], 1'b0};
      3'd2:    low_next = {&low_sum[9:7], low_sum[6:0], 2'b0};
      3'd3:    low_next = {&low_sum[9:6], low_sum[5:0], 3'b0};
      3'd4:    low_next = {&low_sum[9:5], low_sum[4:0], 4'b0};
      default: low_next = {&low_sum[9:4], low_sum[3:0], 5'b0};
    endcase
  end

  // symbol record, registered: {flush, 0, steps, low[9:4]} for a bin, {flush, low} for END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= 11'd0;
    end else begin
      sym_valid <= flush || (bin_valid && steps != 3'd0);
      if (flush) begin
        sym_data <= {1'b1, low_q};
      end else if (bin_valid) begin
        sym_data <= {2'b00, steps, low_sum[9:4]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= 9'd510;
      low_q   <= 10'd0;
    end else if (flush) begin
      range_q <= 9'd510;
      low_q   <= 10'd0;
    end else if (bin_valid) begin
      range_q <= range_next;
      low_q   <= low_next;
    end
  end

endmodule
