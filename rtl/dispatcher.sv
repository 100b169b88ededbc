// The dispatcher groups lane starts into chip events and hands each event to one engine.
// The first start after the holdoff opens an event, or refuses it while the four-entry event
// table is full, and starts from other enabled lanes within an open event's window join it.
// Events are gathered in order, lane 0 to 3, into the next engine in rotation, then described
// to the framer. A disabled lane is held in reset once every record it owes has been taken.
module dispatcher #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             lane_enable,
  output logic [3:0]             lane_reset,
  input  logic [3:0]             start,
  output logic [3:0]             join_valid,
  output logic [3:0]             join_accept,
  input  logic [3:0]             rec_valid,
  input  logic [3:0]             rec_last,
  input  logic [95:0]            rec_data,
  output logic [3:0]             rec_ready,
  output logic [NUM_ENGINES-1:0] eng_valid,
  output logic                   eng_last,
  output logic [23:0]            eng_data,
  input  logic [NUM_ENGINES-1:0] eng_ready,
  input  logic [NUM_ENGINES-1:0] eng_empty,
  input  logic [NUM_ENGINES-1:0] eng_init_done,
  output logic                   desc_valid,
  output logic [56:0]            desc_data,
  input  logic                   desc_ready,
  output logic [15:0]            event_count,
  output logic [3:0]             window_error,
  output logic                   drop_valid,
  output logic [7:0]             drop_count,
  input  logic [1:0]             restart_interval,
  input  logic                   restart_request,
  output logic [NUM_ENGINES-1:0] restart_pending,
  output logic [NUM_ENGINES-1:0] eng_restart
);

  localparam int WINDOW       = 64;
  localparam int HOLDOFF      = 277;
  localparam int MAX_CLUSTERS = 8 * NUM_ENGINES;

  typedef enum logic [2:0] {
    G_IDLE,
    G_ENGINE,
    G_LANES,
    G_END,
    G_DESC,
    G_PUSH
  } gather_t;

  // event table
  logic [8:0]       age;
  logic [3:0]       effective;
  logic [3:0]       entry_valid;
  logic [3:0][3:0]  entry_joined;
  logic [3:0][3:0]  entry_enabled;
  logic [3:0][15:0] entry_event;
  logic [3:0][5:0]  entry_skipped;
  logic [1:0]       write_index;
  logic [1:0]       newest_index;
  logic [1:0]       head_index;
  logic             refused;
  logic [5:0]       skipped;
  logic             window_open;
  logic             joining;
  logic             holdoff_over;
  logic             trigger;
  logic             open_event;
  logic             refuse_event;
  logic             retire;
  logic [3:0]       joins;
  logic [3:0]       errors;
  logic [3:0]       pending;

  assign newest_index = write_index - 2'd1;
  assign window_open  = (age <= 9'(WINDOW));
  assign joining      = window_open && !refused;
  assign holdoff_over = (age >= 9'(HOLDOFF));
  assign trigger      = holdoff_over && (|(start & lane_enable));
  assign open_event   = trigger && !(&entry_valid);
  assign refuse_event = trigger && (&entry_valid);

  // A refused event's window runs like an opened one's, but every start in it is an error.
  always_comb begin
    joins  = '0;
    errors = '0;
    if (joining) begin
      joins  = start & effective & ~entry_joined[newest_index];
      errors = start & effective & entry_joined[newest_index];
    end else if (open_event) begin
      joins = start & lane_enable;
    end else if (refuse_event) begin
      errors = start & lane_enable;
    end else if (!holdoff_over) begin
      errors = start & effective;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid   <= '0;
      join_accept  <= '0;
      window_error <= '0;
    end else begin
      join_valid   <= start;
      join_accept  <= joins;
      window_error <= errors;
    end
  end

  // Every trigger takes an event number. The refusals since the last opening go into the next
  // opened event's entry, and the count clears in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age           <= 9'(HOLDOFF);
      effective     <= 4'hF;
      entry_valid   <= '0;
      entry_joined  <= '0;
      entry_enabled <= '0;
      entry_event   <= '0;
      entry_skipped <= '0;
      write_index   <= '0;
      head_index    <= '0;
      refused       <= 1'b0;
      skipped       <= '0;
      event_count   <= '0;
    end else begin
      if (open_event) begin
        age                        <= 9'd1;
        effective                  <= lane_enable;
        entry_valid[write_index]   <= 1'b1;
        entry_joined[write_index]  <= joins;
        entry_enabled[write_index] <= lane_enable;
        entry_event[write_index]   <= event_count;
        entry_skipped[write_index] <= skipped;
        write_index                <= write_index + 2'd1;
        refused                    <= 1'b0;
        skipped                    <= '0;
        event_count                <= event_count + 16'd1;
      end else begin
        if (refuse_event) begin
          age         <= 9'd1;
          refused     <= 1'b1;
          skipped     <= (&skipped) ? skipped : skipped + 6'd1;
          event_count <= event_count + 16'd1;
        end else if (age < 9'(HOLDOFF)) begin
          age <= age + 9'd1;
        end
        if (joining) begin
          entry_joined[newest_index] <= entry_joined[newest_index] | joins;
        end
        if (entry_valid == 4'h0) begin
          effective <= lane_enable;
        end
      end
      if (retire) begin
        entry_valid[head_index] <= 1'b0;
        head_index              <= head_index + 2'd1;
      end
    end
  end

  // lane resets
  always_comb begin
    pending = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i]) begin
        pending = pending | entry_joined[i];
      end
    end
  end

  logic [3:0][3:0] reset_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset  <= '0;
      reset_count <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!lane_reset[l]) begin
          reset_count[l] <= '0;
          if (!effective[l] && !pending[l]) begin
            lane_reset[l] <= 1'b1;
          end
        end else if (reset_count[l] != 4'd15) begin
          reset_count[l] <= reset_count[l] + 4'd1;
        end else if (effective[l]) begin
          lane_reset[l] <= 1'b0;
        end
      end
    end
  end

  // gathering
  gather_t     gather;
  logic [1:0]  lane_index;
  logic [1:0]  engine;
  logic [7:0]  clusters;
  logic [5:0]  lane_drops;
  logic [5:0]  engine_drops;
  logic [3:0]  cut;
  logic [7:0]  status;
  logic        out_valid;
  logic        out_ready;
  logic        out_free;
  logic        head_ready;
  logic        head_joined;
  logic        head_enabled;
  logic        record_valid;
  logic        record_last;
  logic [23:0] record;
  logic        record_take;
  logic        engine_ready;
  logic [8:0]  lane_drops_sum;
  logic [9:0]  restart_count;
  logic [9:0]  restart_last;
  logic        restart_sent;
  logic        restart_take;

  assign head_ready   = entry_valid[head_index] && ((head_index != newest_index) || !joining);
  assign head_joined  = entry_joined[head_index][lane_index];
  assign head_enabled = entry_enabled[head_index][lane_index];
  assign record_valid = rec_valid[lane_index];
  assign record_last  = rec_last[lane_index];
  assign record       = rec_data[lane_index*24 +: 24];
  assign out_free     = !out_valid || out_ready;
  assign record_take  = (gather == G_LANES) && head_joined && record_valid && out_free;
  assign retire       = (gather == G_PUSH) && desc_ready;

  always_comb begin
    rec_ready = '0;
    rec_ready[lane_index] = (gather == G_LANES) && head_joined && out_free;
  end

  // restart schedule: events with clusters loaded into each engine since its last restart
  logic [NUM_ENGINES-1:0][9:0] coded_events;

  always_comb begin
    case (restart_interval)
      2'd0:    restart_last = 10'd15;
      2'd1:    restart_last = 10'd63;
      2'd2:    restart_last = 10'd255;
      default: restart_last = 10'd1023;
    endcase
  end

  // restart requests
  // A request that arrives in the cycle its flag is taken stays for the following event.
  assign restart_take = (gather == G_ENGINE) && engine_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '0;
      eng_restart     <= '0;
    end else begin
      eng_restart <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (restart_request) begin
          restart_pending[e] <= 1'b1;
        end else if (restart_take && engine == 2'(e)) begin
          restart_pending[e] <= 1'b0;
        end
        if (restart_take && engine == 2'(e) && restart_pending[e]) begin
          eng_restart[e] <= 1'b1;
        end
      end
    end
  end

  // engine select
  always_comb begin
    eng_valid     = '0;
    out_ready     = 1'b0;
    engine_ready  = 1'b0;
    restart_count = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engine == 2'(e)) begin
        eng_valid[e]  = out_valid;
        out_ready     = eng_ready[e];
        engine_ready  = eng_empty[e] && eng_init_done[e] && !out_valid;
        restart_count = coded_events[e];
      end
    end
  end

  // lane drops, saturating at 63
  assign lane_drops_sum = {3'd0, lane_drops} + {1'b0, record[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather       <= G_IDLE;
      lane_index   <= '0;
      engine       <= '0;
      clusters     <= '0;
      lane_drops   <= '0;
      engine_drops <= '0;
      cut          <= '0;
      status       <= '0;
      coded_events <= '0;
      restart_sent <= 1'b0;
      out_valid    <= 1'b0;
      eng_last     <= 1'b0;
      eng_data     <= '0;
      desc_valid   <= 1'b0;
      desc_data    <= '0;
      drop_valid   <= 1'b0;
      drop_count   <= '0;
    end else begin
      drop_valid <= 1'b0;
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end

      case (gather)
        G_IDLE: begin
          lane_index   <= '0;
          clusters     <= '0;
          lane_drops   <= '0;
          engine_drops <= '0;
          cut          <= '0;
          status       <= '0;
          if (head_ready) begin
            gather <= G_ENGINE;
          end
        end

        G_ENGINE: begin
          if (engine_ready) begin
            gather <= G_LANES;
            for (int e = 0; e < NUM_ENGINES; e++) begin
              if (engine == 2'(e) && restart_pending[e]) begin
                coded_events[e] <= '0;
              end
            end
          end
        end

        G_LANES: begin
          if (!head_joined) begin
            // Each lane's field is written at a constant index: a variable part-select here
            // is simulated wrongly after the mutation tool's netlist rewrite.
            for (int l = 0; l < 4; l++) begin
              if (lane_index == 2'(l)) begin
                status[2*l +: 2] <= head_enabled ? 2'd3 : 2'd1;
              end
            end
            lane_index <= lane_index + 2'd1;
            if (lane_index == 2'd3) begin
              gather <= G_END;
            end
          end else if (record_take) begin
            if (!record_last) begin
              if (clusters < 8'(MAX_CLUSTERS)) begin
                out_valid <= 1'b1;
                eng_last  <= 1'b0;
                eng_data  <= {lane_index, record[23:17], record[16:10], record[7:0]};
                clusters  <= clusters + 8'd1;
              end else begin
                engine_drops <= engine_drops + 6'd1;
                for (int l = 0; l < 4; l++) begin
                  if (lane_index == 2'(l)) begin
                    cut[l] <= 1'b1;
                  end
                end
              end
            end else begin
              for (int l = 0; l < 4; l++) begin
                if (lane_index == 2'(l)) begin
                  status[2*l +: 2] <= record[23:22];
                  if (record[7:0] != 8'd0) begin
                    cut[l] <= 1'b1;
                  end
                end
              end
              lane_drops <= (lane_drops_sum > 9'd63) ? 6'd63 : lane_drops_sum[5:0];
              lane_index <= lane_index + 2'd1;
              if (lane_index == 2'd3) begin
                gather <= G_END;
              end
            end
          end
        end

        // Bit 0 of the end marker asks the engine to restart its contexts after this event.
        G_END: begin
          if (clusters == 8'd0) begin
            gather <= G_DESC;
          end else if (out_free) begin
            out_valid <= 1'b1;
            eng_last  <= 1'b1;
            eng_data     <= {23'd0, restart_count >= restart_last};
            restart_sent <= restart_count >= restart_last;
            gather       <= G_DESC;
          end
        end

        G_DESC: begin
          if (!out_valid) begin
            desc_valid <= 1'b1;
            desc_data  <= {engine, entry_event[head_index], status, restart_count == 10'd0, clusters,
                           lane_drops, engine_drops, cut, entry_skipped[head_index]};
            gather     <= G_PUSH;
          end
        end

        default: begin
          if (desc_ready) begin
            desc_valid <= 1'b0;
            drop_valid <= 1'b1;
            drop_count <= {2'b00, lane_drops} + {2'b00, engine_drops};
            engine     <= (engine == 2'(NUM_ENGINES - 1)) ? 2'd0 : engine + 2'd1;
            gather     <= G_IDLE;
            for (int e = 0; e < NUM_ENGINES; e++) begin
              if (engine == 2'(e) && clusters != 8'd0) begin
                coded_events[e] <= restart_sent ? 10'd0 : coded_events[e] + 10'd1;
              end
            end
          end
        end
      endcase
    end
  end

endmodule
