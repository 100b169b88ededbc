// Probability update of one context word per clock, in three stages
module engine_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_addr,
  input  logic [27:0] in_word,
  output logic        out_valid,
  output logic [7:0]  out_addr,
  output logic [31:0] out_word
);

  // stage 1: event count and its shift
  logic [10:0] total;
  logic [3:0]  shift;

  assign total = {1'b0, in_word[17:8]} + {1'b0, in_word[27:18]};

  always_comb begin
    shift = 4'd2;
    for (int i = 0; i < 11; i++) begin
      if (total[i]) begin
        shift = 4'(i + 2);
      end
    end
  end

  logic        valid_1;
  logic [7:0]  addr_1;
  logic [7:0]  prob_1;
  logic [9:0]  count_one_1;
  logic [10:0] total_1;
  logic [3:0]  shift_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      addr_1      <= 8'd0;
      prob_1      <= 8'd0;
      count_one_1 <= 10'd0;
      total_1     <= 11'd0;
      shift_1     <= 4'd0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        addr_1      <= in_addr;
        prob_1      <= in_word[7:0];
        count_one_1 <= in_word[27:18];
        total_1     <= total;
        shift_1     <= shift;
      end
    end
  end

  // stage 2: error 256 n1 - P n
  logic signed [19:0] error;

  assign error = $signed({2'b00, count_one_1, 8'd0} - prob_1 * total_1);

  logic               valid_2;
  logic [7:0]         addr_2;
  logic [7:0]         prob_2;
  logic signed [19:0] error_2;
  logic [3:0]         shift_2;
  logic               no_counts_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2     <= 1'b0;
      addr_2      <= 8'd0;
      prob_2      <= 8'd0;
      error_2     <= 20'sd0;
      shift_2     <= 4'd0;
      no_counts_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        addr_2      <= addr_1;
        prob_2      <= prob_1;
        error_2     <= error;
        shift_2     <= shift_1;
        no_counts_2 <= total_1 == 11'd0;
      end
    end
  end

  // Stage 3: bounded step toward the event's frequency. The limits are found by comparing the
  // error with 33 and -32 shifted up, beside the shifter instead of behind it.
  logic signed [19:0] step;
  logic signed [20:0] upper;
  logic signed [20:0] lower;
  logic signed [6:0]  step_limited;
  logic signed [9:0]  moved;
  logic [7:0]         prob_next;

  assign step  = error_2 >>> shift_2;
  assign upper = 21'sd33 <<< shift_2;
  assign lower = -21'sd32 <<< shift_2;

  always_comb begin
    if (21'(error_2) >= upper) begin
      step_limited = 7'sd32;
    end else if (21'(error_2) < lower) begin
      step_limited = -7'sd32;
    end else begin
      step_limited = 7'(step);
    end
    moved = $signed({2'b00, prob_2}) + 10'(step_limited);
    if (moved < 10'sd8) begin
      prob_next = 8'd8;
    end else if (moved > 10'sd248) begin
      prob_next = 8'd248;
    end else begin
      prob_next = 8'(moved);
    end
  end

  assign out_valid = valid_2;
  assign out_addr  = addr_2;
  assign out_word  = {24'd0, no_counts_2 ? prob_2 : prob_next};

endmodule
