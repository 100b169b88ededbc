// The framer builds one frame per descriptor in the output queue. It reserves the
// W0 slot at the frame base, writes the header words, the engine's words and the
// CRC word, then fills W0 with the length and advances the committed pointer.
// The CRC runs one cycle behind the queue write register, so a wait state sits
// between the last covered word and the CRC word.
module framer #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      desc_valid,
  input  logic [56:0]               desc_data,
  output logic                      desc_ready,
  input  logic [NUM_ENGINES-1:0]    eng_valid,
  input  logic [NUM_ENGINES-1:0]    eng_last,
  input  logic [NUM_ENGINES*30-1:0] eng_word,
  output logic [NUM_ENGINES-1:0]    eng_ready,
  output logic                      q_en,
  output logic [7:0]                q_addr,
  output logic [31:0]               q_wdata,
  output logic [7:0]                commit_ptr,
  input  logic [7:0]                read_ptr
);

  localparam logic [5:0] START_SYMBOL = 6'h2D;

  typedef enum logic [2:0] {
    S_IDLE,
    S_HEADER1,
    S_HEADER2,
    S_BODY,
    S_CRC_WAIT,
    S_CRC,
    S_LENGTH,
    S_COMMIT
  } state_t;

  state_t      state;
  logic [56:0] desc;
  logic        desc_empty;
  logic        desc_full;
  logic        desc_pop;
  logic [1:0]  engine;
  logic        empty_event;
  logic        reset_mark;
  logic [7:0]  write_ptr;
  logic [7:0]  base;
  logic        room;
  logic        crc_take;
  logic [15:0] crc;
  logic        body_take;
  logic [29:0] body_word;
  logic        body_last;
  logic [7:0]  length;

  // descriptor queue
  sync_fifo #(
    .WIDTH(57),
    .DEPTH(NUM_ENGINES + 1)
  ) u_desc_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (desc_valid),
    .push_data(desc_data),
    .pop      (desc_pop),
    .pop_data (desc),
    .empty    (desc_empty),
    .full     (desc_full),
    .count    ()
  );

  assign desc_ready = !desc_full;
  assign desc_pop   = (state == S_COMMIT);

  // queue room
  // The flag is registered and so lags one write behind. Stopping at 253 words in use
  // keeps the queue below 255, so equal pointers always mean empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (write_ptr - read_ptr) < 8'd253;
    end
  end

  // engine words
  always_comb begin
    body_word = eng_word[29:0];
    body_last = eng_last[0];
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eng_ready[e] = (state == S_BODY) && room && (engine == 2'(e));
      if (engine == 2'(e)) begin
        body_word = eng_word[e*30 +: 30];
        body_last = eng_last[e];
      end
    end
  end

  assign body_take = (state == S_BODY) && room && (|(eng_valid & eng_ready));

  // frame sequence
  assign length = write_ptr - base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      engine      <= '0;
      empty_event <= 1'b0;
      reset_mark  <= 1'b1;
      base        <= '0;
      write_ptr   <= '0;
      commit_ptr  <= '0;
      q_en        <= 1'b0;
      q_addr      <= '0;
      q_wdata     <= '0;
      crc_take    <= 1'b0;
    end else begin
      q_en     <= 1'b0;
      crc_take <= 1'b0;
      case (state)
        S_IDLE: begin
          if (!desc_empty && room) begin
            engine      <= desc[56:55];
            empty_event <= (desc[29:22] == 8'd0);
            base        <= write_ptr;
            write_ptr   <= write_ptr + 8'd1;
            state       <= S_HEADER1;
          end
        end
        S_HEADER1: begin
          if (room) begin
            q_en       <= 1'b1;
            q_addr     <= write_ptr;
            q_wdata    <= {2'b00, desc[54:39], engine, desc[38:31], reset_mark, desc[30] && !empty_event, 2'b00};
            crc_take   <= 1'b1;
            reset_mark <= 1'b0;
            write_ptr  <= write_ptr + 8'd1;
            state      <= S_HEADER2;
          end
        end
        S_HEADER2: begin
          if (room) begin
            q_en      <= 1'b1;
            q_addr    <= write_ptr;
            q_wdata   <= {2'b00, desc[29:0]};
            crc_take  <= 1'b1;
            write_ptr <= write_ptr + 8'd1;
            state     <= empty_event ? S_CRC_WAIT : S_BODY;
          end
        end
        S_BODY: begin
          if (body_take) begin
            q_en      <= 1'b1;
            q_addr    <= write_ptr;
            q_wdata   <= {2'b00, body_word};
            crc_take  <= 1'b1;
            write_ptr <= write_ptr + 8'd1;
            if (body_last) begin
              state <= S_CRC_WAIT;
            end
          end
        end
        S_CRC_WAIT: begin
          state <= S_CRC;
        end
        S_CRC: begin
          if (room) begin
            q_en      <= 1'b1;
            q_addr    <= write_ptr;
            q_wdata   <= {16'h0000, crc};
            write_ptr <= write_ptr + 8'd1;
            state     <= S_LENGTH;
          end
        end
        S_LENGTH: begin
          q_en    <= 1'b1;
          q_addr  <= base;
          q_wdata <= {2'b00, START_SYMBOL, length, ~length, 8'h00};
          state   <= S_COMMIT;
        end
        default: begin
          // W0 is written at the end of this cycle, so the serializer may read it from the next one.
          commit_ptr <= write_ptr;
          state      <= S_IDLE;
        end
      endcase
    end
  end

  // CRC-16/CCITT over the registered queue word
  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [29:0] word);
    logic [15:0] next;
    logic        feedback;
    next = value;
    for (int i = 29; i >= 0; i--) begin
      feedback = next[15] ^ word[i];
      next     = {next[14:0], 1'b0};
      if (feedback) begin
        next = next ^ 16'h1021;
      end
    end
    return next;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (state == S_IDLE) begin
      crc <= 16'hFFFF;
    end else if (crc_take) begin
      crc <= crc_step(crc, q_wdata[29:0]);
    end
  end

endmodule
