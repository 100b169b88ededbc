// Binarizer of the coder engine.
// Each cluster taken from the input FIFO becomes its bins, one per clock: the position delta
// (unary prefix of its bit length, then the bits below the leading one), then the width (unary
// prefix up to four, then seven suffix bits). The next entry is taken in the same cycle as the
// last bin of a cluster, so bins follow without gaps, and the end marker becomes an END operation.
module binarizer #(
  parameter int MAX_CLUSTERS = 16,
  parameter int COUNT_W      = $clog2(MAX_CLUSTERS + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_allowed,
  input  logic               issue_allowed,
  input  logic               fifo_empty,
  input  logic               fifo_last,
  input  logic [23:0]        fifo_data,
  output logic               fifo_pop,
  output logic               issue_valid,
  output logic               issue_end,
  output logic               issue_bin,
  output logic [7:0]         issue_ctx,
  output logic               charge_we,
  output logic [COUNT_W-1:0] charge_index,
  output logic [7:0]         charge,
  output logic               event_busy,
  output logic [COUNT_W-1:0] cluster_count
);

  typedef enum logic [1:0] {
    DELTA_PREFIX,
    DELTA_SUFFIX,
    WIDTH_PREFIX,
    WIDTH_SUFFIX
  } phase_t;

  localparam logic [7:0] W_PREFIX = 8'd0;
  localparam logic [7:0] W_SUFFIX = 8'd4;
  localparam logic [7:0] D_PREFIX = 8'd11;
  localparam logic [7:0] D_SUFFIX = 8'd20;

  phase_t     phase;
  logic [3:0] index;
  logic       loaded;
  logic       ending;
  logic [8:0] delta;
  logic [3:0] delta_bits;
  logic [6:0] width_m1;
  logic [8:0] prev_end;

  // current bin
  logic       bin;
  logic       phase_done;
  logic       cluster_done;
  logic [6:0]  width_suffix;
  logic [15:0] delta_padded;
  logic [15:0] suffix_padded;

  assign width_suffix  = width_m1 - 7'd4;
  assign delta_padded  = {7'd0, delta};
  assign suffix_padded = {9'd0, width_suffix};

  always_comb begin
    bin        = 1'b0;
    issue_ctx  = 8'd0;
    phase_done = 1'b0;
    case (phase)
      DELTA_PREFIX: begin
        bin        = delta_bits > index;
        issue_ctx  = D_PREFIX + 8'(index);
        phase_done = !bin || index == 4'd8;
      end
      DELTA_SUFFIX: begin
        bin        = delta_padded[index];
        issue_ctx  = D_SUFFIX + 8'(index);
        phase_done = index == 4'd0;
      end
      WIDTH_PREFIX: begin
        bin        = 7'(index) < width_m1;
        issue_ctx  = W_PREFIX + 8'(index);
        phase_done = !bin || index == 4'd3;
      end
      WIDTH_SUFFIX: begin
        bin        = suffix_padded[index];
        issue_ctx  = W_SUFFIX + 8'(index);
        phase_done = index == 4'd0;
      end
    endcase
  end

  assign cluster_done = phase_done && ((phase == WIDTH_PREFIX && !bin) || phase == WIDTH_SUFFIX);
  assign issue_bin    = bin;

  // entry at the FIFO head
  logic [8:0] first;
  logic [8:0] next_delta;
  logic [3:0] next_delta_bits;

  assign first      = fifo_data[23:15];
  assign next_delta = event_busy ? first - prev_end : first;

  always_comb begin
    next_delta_bits = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (next_delta[i]) begin
        next_delta_bits = 4'(i + 1);
      end
    end
  end

  // issue and FIFO handshake
  logic take;
  logic load;
  logic end_taken;

  assign take = !fifo_empty && (event_busy || start_allowed);

  always_comb begin
    fifo_pop    = 1'b0;
    load        = 1'b0;
    end_taken   = 1'b0;
    issue_valid = 1'b0;
    issue_end   = 1'b0;
    if (loaded) begin
      issue_valid = 1'b1;
      if (issue_allowed && cluster_done && !fifo_empty) begin
        fifo_pop  = 1'b1;
        load      = !fifo_last;
        end_taken = fifo_last;
      end
    end else if (ending) begin
      issue_valid = 1'b1;
      issue_end   = 1'b1;
    end else if (take) begin
      if (!fifo_last) begin
        fifo_pop = 1'b1;
        load     = 1'b1;
      end else if (!event_busy) begin
        // end marker of an event without clusters: nothing to code
        fifo_pop = 1'b1;
      end else begin
        issue_valid = 1'b1;
        issue_end   = 1'b1;
        fifo_pop    = issue_allowed;
      end
    end
  end

  assign charge_we    = load;
  assign charge_index = event_busy ? cluster_count : '0;
  assign charge       = fifo_data[7:0];

  // bin sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= DELTA_PREFIX;
      index         <= 4'd0;
      loaded        <= 1'b0;
      ending        <= 1'b0;
      delta         <= 9'd0;
      delta_bits    <= 4'd0;
      width_m1      <= 7'd0;
      prev_end      <= 9'd0;
      event_busy    <= 1'b0;
      cluster_count <= '0;
    end else begin
      if (issue_valid && issue_allowed && !issue_end) begin
        case (phase)
          DELTA_PREFIX: begin
            if (!phase_done) begin
              index <= index + 4'd1;
            end else if (delta_bits >= 4'd2) begin
              phase <= DELTA_SUFFIX;
              index <= delta_bits - 4'd2;
            end else begin
              phase <= WIDTH_PREFIX;
              index <= 4'd0;
            end
          end
          DELTA_SUFFIX: begin
            if (!phase_done) begin
              index <= index - 4'd1;
            end else begin
              phase <= WIDTH_PREFIX;
              index <= 4'd0;
            end
          end
          WIDTH_PREFIX: begin
            if (!phase_done) begin
              index <= index + 4'd1;
            end else if (bin) begin
              phase <= WIDTH_SUFFIX;
              index <= 4'd6;
            end
          end
          WIDTH_SUFFIX: begin
            index <= index - 4'd1;
          end
        endcase
        if (cluster_done) begin
          loaded <= 1'b0;
        end
      end

      if (end_taken) begin
        ending <= 1'b1;
      end

      if (issue_valid && issue_allowed && issue_end) begin
        ending     <= 1'b0;
        event_busy <= 1'b0;
      end

      // new cluster, the first of an event counts from strip 0
      if (load) begin
        loaded        <= 1'b1;
        event_busy    <= 1'b1;
        phase         <= DELTA_PREFIX;
        index         <= 4'd0;
        width_m1      <= fifo_data[14:8];
        prev_end      <= first + 9'(fifo_data[14:8]) + 9'd1;
        cluster_count <= event_busy ? cluster_count + 1'b1 : COUNT_W'(1);
        delta         <= next_delta;
        delta_bits    <= next_delta_bits;
      end
    end
  end

endmodule
