// Bit packer of the coder engine: resolves the coder's renormalization steps into output bits
// and packs them MSB first into 30-bit words, followed by the event's charge words.
// A step either emits a bit or is outstanding. The outstanding steps are only counted, and the
// first emitted bit of a record writes itself followed by that many inverted bits, up to 30 bits
// per clock into a 60-bit window. A longer run holds its record for a few more clocks while the
// symbol FIFO takes up the coder's records.
module bit_packer #(
  parameter int MAX_CLUSTERS = 16,
  parameter int COUNT_W      = $clog2(MAX_CLUSTERS + 1),
  parameter int SYM_DEPTH    = 8,
  parameter int OUT_DEPTH    = 8,
  parameter int RUN_W        = 12
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sym_push,
  input  logic [10:0]                    sym_data,
  output logic [$clog2(SYM_DEPTH+1)-1:0] sym_count,
  input  logic                           charge_we,
  input  logic [COUNT_W-1:0]             charge_index,
  input  logic [7:0]                     charge,
  input  logic [COUNT_W-1:0]             cluster_count,
  output logic                           event_pending,
  output logic                           quiet,
  output logic                           out_valid,
  output logic                           out_last,
  output logic [29:0]                    out_word,
  input  logic                           out_ready
);

  localparam int CHARGE_WORDS = (MAX_CLUSTERS + 2) / 3;
  localparam int SLOTS        = 3 * CHARGE_WORDS;

  typedef enum logic [1:0] {
    PAYLOAD,
    PAD,
    CHARGES
  } phase_t;

  phase_t                phase;
  logic                  run_active;
  logic [RUN_W-1:0]      carried;
  logic [4:0]            fill;
  logic [29:0]           acc;
  logic [COUNT_W-1:0]    charges_left;
  logic [SLOTS-1:0][7:0] slot;

  // symbol FIFO
  logic        sym_pop;
  logic [10:0] record;
  logic        sym_empty;

  sync_fifo #(
    .WIDTH(11),
    .DEPTH(SYM_DEPTH)
  ) u_sym_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (sym_push),
    .push_data(sym_data),
    .pop      (sym_pop),
    .pop_data (record),
    .empty    (sym_empty),
    .full     (),
    .count    (sym_count)
  );

  // output FIFO
  logic        out_push;
  logic [30:0] out_data;
  logic        out_full;
  logic        out_empty;

  sync_fifo #(
    .WIDTH(31),
    .DEPTH(OUT_DEPTH)
  ) u_out_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (out_push),
    .push_data(out_data),
    .pop      (out_valid && out_ready),
    .pop_data ({out_last, out_word}),
    .empty    (out_empty),
    .full     (out_full),
    .count    ()
  );

  assign out_valid = !out_empty;

  // steps of the FIFO head, symbol 0 first
  logic [2:0] symbols;
  logic [4:0] value;
  logic [4:0] emits;
  logic       top_set;

  always_comb begin
    top_set = 1'b1;
    value   = 5'd0;
    emits   = 5'd0;
    symbols = record[8:6];
    // A step emits 1 while every low bit above it is set, 0 when the next bit is clear,
    // and is outstanding otherwise.
    for (int i = 0; i < 5; i++) begin
      top_set  = top_set && record[5 - i];
      value[i] = top_set;
      emits[i] = (top_set || !record[4 - i]) && 3'(i) < symbols;
    end
  end

  // first and last emitted step, and the bits between them
  logic       any_emit;
  logic [2:0] first_emit;
  logic [2:0] last_emit;
  logic       head_bit;
  logic [3:0] literal;
  logic [2:0] trailing;
  logic       group_bit;

  always_comb begin
    any_emit   = |emits;
    first_emit = 3'd0;
    last_emit  = 3'd0;
    group_bit  = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if (emits[i]) begin
        first_emit = 3'(i);
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (emits[i]) begin
        last_emit = 3'(i);
      end
    end
    head_bit = value[first_emit];

    // A step right after an emitted bit starts a group and takes the value of the group's own
    // emitted bit, the other steps of the group take its inverse.
    literal = 4'd0;
    for (int i = 1; i < 5; i++) begin
      group_bit = 1'b0;
      for (int j = 4; j >= i; j--) begin
        if (emits[j]) begin
          group_bit = value[j];
        end
      end
      if (3'(i) <= last_emit) begin
        literal[4 - i] = emits[i - 1] ? group_bit : !group_bit;
      end
    end

    trailing = symbols - last_emit - 3'd1;
  end

  // Held record, decoded a clock ahead of packing. The flush is two all-emitted parts of five
  // bits, low[9:5] and then low[4:0].
  logic       held_valid;
  logic       held_flush;
  logic       held_second;
  logic       held_any_emit;
  logic [2:0] held_symbols;
  logic       held_head_bit;
  logic [3:0] held_literal;
  logic [2:0] held_last_emit;
  logic [2:0] held_trailing;
  logic       held_next_head;
  logic [3:0] held_next_literal;
  logic       held_load;
  logic       part_done;

  assign sym_pop   = held_load;
  assign held_load = !sym_empty && (!held_valid || (part_done && !held_second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid        <= 1'b0;
      held_flush        <= 1'b0;
      held_second       <= 1'b0;
      held_any_emit     <= 1'b0;
      held_symbols      <= 3'd0;
      held_head_bit     <= 1'b0;
      held_literal      <= 4'd0;
      held_last_emit    <= 3'd0;
      held_trailing     <= 3'd0;
      held_next_head    <= 1'b0;
      held_next_literal <= 4'd0;
    end else if (held_load) begin
      held_valid <= 1'b1;
      held_flush <= record[10];
      if (record[10]) begin
        held_second       <= 1'b1;
        held_any_emit     <= 1'b1;
        held_symbols      <= 3'd5;
        held_head_bit     <= record[9];
        held_literal      <= record[8:5];
        held_last_emit    <= 3'd4;
        held_trailing     <= 3'd0;
        held_next_head    <= record[4];
        held_next_literal <= record[3:0];
      end else begin
        held_second    <= 1'b0;
        held_any_emit  <= any_emit;
        held_symbols   <= symbols;
        held_head_bit  <= head_bit;
        held_literal   <= literal;
        held_last_emit <= last_emit;
        held_trailing  <= trailing;
      end
    end else if (part_done) begin
      held_valid    <= held_second;
      held_second   <= 1'b0;
      held_head_bit <= held_next_head;
      held_literal  <= held_next_literal;
    end
  end

  // bits of this clock: head bit, run of inverted bits, literal
  logic             fire;
  logic             consume;
  logic             head;
  logic [4:0]       run;
  logic             use_literal;
  logic [RUN_W-1:0] carried_next;
  logic             run_active_next;

  always_comb begin
    head            = 1'b0;
    run             = 5'd0;
    use_literal     = 1'b0;
    consume         = 1'b1;
    carried_next    = carried;
    run_active_next = 1'b0;
    if (!held_any_emit) begin
      carried_next = carried + RUN_W'(held_symbols);
    end else if (!run_active) begin
      head = 1'b1;
      if (carried + RUN_W'(held_last_emit) <= RUN_W'(29)) begin
        run          = 5'(carried);
        use_literal  = 1'b1;
        carried_next = RUN_W'(held_trailing);
      end else begin
        run             = carried >= RUN_W'(29) ? 5'd29 : 5'(carried);
        consume         = 1'b0;
        carried_next    = carried - RUN_W'(run);
        run_active_next = 1'b1;
      end
    end else begin
      if (carried + RUN_W'(held_last_emit) <= RUN_W'(30)) begin
        run          = 5'(carried);
        use_literal  = 1'b1;
        carried_next = RUN_W'(held_trailing);
      end else begin
        run             = carried >= RUN_W'(30) ? 5'd30 : 5'(carried);
        consume         = 1'b0;
        carried_next    = carried - RUN_W'(run);
        run_active_next = 1'b1;
      end
    end
  end

  logic [4:0]  lead;
  logic [5:0]  length;
  logic [29:0] bits;
  logic [59:0] window;
  logic [5:0]  filled;

  always_comb begin
    lead   = 5'(head) + run;
    length = 6'(lead) + (use_literal ? 6'(held_last_emit) : 6'd0);
    bits   = ~(30'h3FFF_FFFF >> lead) & {30{!held_head_bit}};
    if (head) begin
      bits[29] = held_head_bit;
    end
    if (use_literal) begin
      bits = bits | ({held_literal, 26'd0} >> lead);
    end
    if (!held_any_emit) begin
      length = 6'd0;
      bits   = 30'd0;
    end
    window = {acc, 30'd0} | ({bits, 30'd0} >> fill);
    filled = 6'(fill) + length;
  end

  // charge word from the first three slots
  logic [29:0] charge_word;

  assign charge_word = {slot[0], slot[1], slot[2], 6'd0};

  // phases
  always_comb begin
    fire     = 1'b0;
    out_push = 1'b0;
    out_data = {1'b0, window[59:30]};
    case (phase)
      PAYLOAD: begin
        fire     = held_valid && !out_full;
        out_push = fire && filled >= 6'd30;
      end
      PAD: begin
        out_push = !out_full && fill != 5'd0;
        out_data = {1'b0, acc};
      end
      CHARGES: begin
        out_push = !out_full;
        out_data = {charges_left <= COUNT_W'(3), charge_word};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PAYLOAD;
      run_active   <= 1'b0;
      carried      <= '0;
      fill         <= 5'd0;
      acc          <= 30'd0;
      charges_left <= '0;
    end else begin
      case (phase)
        PAYLOAD: begin
          if (fire) begin
            carried    <= carried_next;
            run_active <= run_active_next;
            if (filled >= 6'd30) begin
              acc  <= window[29:0];
              fill <= 5'(filled - 6'd30);
            end else begin
              acc  <= window[59:30];
              fill <= 5'(filled);
            end
            if (held_flush && consume && !held_second) begin
              phase <= PAD;
            end
          end
        end
        PAD: begin
          if (!out_full || fill == 5'd0) begin
            acc          <= 30'd0;
            fill         <= 5'd0;
            charges_left <= cluster_count;
            phase        <= CHARGES;
          end
        end
        CHARGES: begin
          if (!out_full) begin
            charges_left <= (charges_left <= COUNT_W'(3)) ? '0 : charges_left - COUNT_W'(3);
            if (charges_left <= COUNT_W'(3)) begin
              phase <= PAYLOAD;
            end
          end
        end
        default: begin
          phase <= PAYLOAD;
        end
      endcase
    end
  end

  // Charge slots are written as clusters are taken and shifted out three at a time. Zeros
  // follow the shift, so the slots are clear again when the next event starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (phase == CHARGES && !out_full) begin
      slot <= {24'd0, slot[SLOTS-1:3]};
    end else if (charge_we) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (charge_index == COUNT_W'(i)) begin
          slot[i] <= charge;
        end
      end
    end
  end

  assign part_done     = fire && consume;
  assign event_pending = phase != PAYLOAD || !sym_empty || held_valid;
  assign quiet         = !event_pending && out_empty;

endmodule
