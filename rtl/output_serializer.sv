// The serializer reads committed frames from the output queue and sends
// each 30-bit word as five 6-bit symbols, one per divided-clock cycle.
// A one-word prefetch keeps the symbols flowing, so a frame once started is sent
// without gaps, and IDLE goes out only while nothing is committed. The symbol
// register loads on the core edge where div_phase rises and the output register
// takes it on the next falling edge of the divided clock.
module output_serializer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       div_phase,
  input  logic       div_clk,
  input  logic       test_mode,
  input  logic [5:0] scan_tail,
  output logic       q_en,
  output logic [7:0] q_addr,
  input  logic [31:0] q_rdata,
  input  logic [7:0] commit_ptr,
  output logic [7:0] read_ptr,
  output logic [5:0] out_data
);

  localparam logic [5:0] IDLE = 6'h00;

  logic        read_stage1;
  logic        read_stage2;
  logic        in_flight;
  logic        issue;
  logic        next_valid;
  logic [29:0] next_word;
  logic [23:0] shifter;
  logic [2:0]  remaining;
  logic [5:0]  symbol;
  logic        symbol_slot;

  // queue reads
  assign in_flight = q_en | read_stage1 | read_stage2;
  assign issue     = !next_valid && !in_flight && (q_addr != commit_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_en        <= 1'b0;
      q_addr      <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      q_en        <= issue;
      read_stage1 <= q_en;
      read_stage2 <= read_stage1;
      if (q_en) begin
        q_addr <= q_addr + 8'd1;
      end
    end
  end

  // prefetched word
  assign symbol_slot = !div_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_word  <= '0;
    end else if (read_stage2) begin
      next_valid <= 1'b1;
      next_word  <= q_rdata[29:0];
    end else if (symbol_slot && remaining == 3'd0) begin
      next_valid <= 1'b0;
    end
  end

  // symbol register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol    <= IDLE;
      shifter   <= '0;
      remaining <= '0;
      read_ptr  <= '0;
    end else if (symbol_slot) begin
      if (remaining != 3'd0) begin
        symbol    <= shifter[23:18];
        shifter   <= {shifter[17:0], 6'h00};
        remaining <= remaining - 3'd1;
        if (remaining == 3'd1) begin
          read_ptr <= read_ptr + 8'd1;
        end
      end else if (next_valid) begin
        symbol    <= next_word[29:24];
        shifter   <= next_word[23:0];
        remaining <= 3'd4;
      end else begin
        symbol <= IDLE;
      end
    end
  end

  // output register on the falling edge of the divided clock
  // The scan tail enters ahead of the register, so nothing stands between the register and
  // its pad. In test mode the register follows the chain's last flop half a cycle later.
  always_ff @(negedge div_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= IDLE;
    end else if (test_mode) begin
      out_data <= scan_tail;
    end else begin
      out_data <= symbol;
    end
  end

endmodule
