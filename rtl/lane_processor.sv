// Lane processor: one event is written into the lane store while the previous one is clustered.
// The writer joins each event through the dispatcher, subtracts the pedestals and sums the unmasked strips.
// The processor then finds the first mean, the common mode over a window around it (pass A) and the
// clusters (pass B), and queues the lane record. All of it runs on a gated clock whose enable comes from
// the link FIFO empty flag and our own activity flags, so an arriving entry always opens the gate.
module lane_processor #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        fifo_rd_en,
  input  logic [11:0] fifo_rd_data,
  input  logic        fifo_empty,

  output logic        cal_req,
  output logic [6:0]  cal_strip,
  input  logic        cal_gnt,
  input  logic [31:0] cal_rdata,
  input  logic        cal_rvalid,

  output logic        st_a_en,
  output logic        st_a_we,
  output logic [7:0]  st_a_addr,
  output logic [31:0] st_a_wdata,
  output logic        st_b_en,
  output logic [7:0]  st_b_addr,
  input  logic [31:0] st_b_rdata,

  output logic        start,
  input  logic        join_valid,
  input  logic        join_accept,

  output logic        rec_valid,
  output logic        rec_last,
  output logic [23:0] rec_data,
  input  logic        rec_ready,

  input  logic [9:0]  cm_window,
  output logic        err_pulse,
  output logic        overrun_pulse
);

  localparam logic [8:0] TIMEOUT_CYCLES = 9'd400;
  localparam logic [4:0] MAX_CLUSTERS   = 5'd16;
  localparam int         RECORD_DEPTH   = 17;

  typedef enum logic [2:0] {
    W_IDLE,
    W_JOIN,
    W_WRITE,
    W_FINISH,
    W_DRAIN
  } writer_state_t;

  typedef enum logic [3:0] {
    P_IDLE,
    P_MEAN,
    P_WINDOW,
    P_PASS_A,
    P_COMMON,
    P_DIV_CM,
    P_PASS_B,
    P_FLUSH,
    P_END,
    P_ERROR
  } proc_state_t;

  logic gated_clk;
  logic clock_enable;
  logic busy;

  writer_state_t wstate;
  proc_state_t   pstate;

  logic        head_start;
  logic        head_abort;
  logic        joined;
  logic        overrun;
  logic        finish;
  logic        abandon;
  logic        take_sample;
  logic [7:0]  popped;
  logic [6:0]  written;
  logic [8:0]  timer;
  logic        write_buffer;
  logic [1:0]  buffer_full;
  logic [1:0]  in_flight;

  logic [2:0][9:0] held;
  logic [1:0]      held_wr;
  logic [1:0]      held_rd;
  logic [1:0]      held_count;
  logic [9:0]      held_head;
  logic            store_sample;
  logic [10:0]     difference;

  logic [1:0][17:0]   sum;
  logic [1:0][7:0]    count;
  logic signed [17:0] writer_sum;
  logic signed [17:0] pass_a_sum;

  logic        event_push;
  logic        event_error_in;
  logic        event_pop;
  logic        event_error;
  logic        event_empty;

  logic               process_buffer;
  logic               div_start;
  logic               div_done;
  logic signed [10:0] div_quotient;
  logic signed [10:0] centre;

  logic [7:0]  read_strip;
  logic [2:0]  pipe_count;
  logic        read_issue;
  logic [1:0]  read_pipe;
  logic        data_valid;

  logic signed [10:0] word_diff;
  logic [9:0]         word_seed;
  logic [9:0]         word_neighbor;
  logic               word_mask;
  logic signed [11:0] window_low;
  logic signed [11:0] window_high;
  logic signed [11:0] charge_in;

  logic               a_valid;
  logic               a_in_window;
  logic signed [10:0] a_diff;

  logic        b_valid;
  logic        b_qualify;
  logic        b_seed;
  logic [10:0] b_charge;

  logic        in_run;
  logic        run_seeded;
  logic [6:0]  run_first;
  logic [6:0]  run_width_m1;
  logic [7:0]  run_charge;
  logic [6:0]  run_strip;
  logic [4:0]  cluster_count;
  logic [7:0]  drop_count;
  logic [11:0] extended_charge;
  logic        close_run;
  logic        flush_run;

  logic        rec_push;
  logic [22:0] rec_push_data;
  logic [22:0] rec_head;
  logic        rec_empty;
  logic        rec_full;
  logic [4:0]  rec_count;
  logic        proc_done;

  // clock gate
  clock_gate u_cg (
    .clk    (clk),
    .enable (clock_enable),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  assign busy = (wstate != W_IDLE) | (pstate != P_IDLE) | ~event_empty | rec_valid
              | start | err_pulse | overrun_pulse | st_a_en;
  assign clock_enable = ~fifo_empty | busy;

  // entry decode
  assign head_start = fifo_rd_data[11];
  assign head_abort = fifo_rd_data[10];

  assign joined  = (wstate == W_JOIN) & join_valid & join_accept & ~buffer_full[write_buffer];
  assign overrun = (wstate == W_JOIN) & join_valid & join_accept & buffer_full[write_buffer];
  assign finish  = (wstate == W_FINISH);

  // The start entry stays at the head until the join answer, because it carries strip 0.
  always_comb begin
    fifo_rd_en  = 1'b0;
    take_sample = 1'b0;
    abandon     = 1'b0;
    case (wstate)
      W_IDLE: begin
        fifo_rd_en = ~fifo_empty & ~head_start;
      end
      W_JOIN: begin
        fifo_rd_en = join_valid & ~joined;
      end
      W_WRITE: begin
        // Once all 128 samples are taken, a new start waits at the head for the last calibration words.
        if (!popped[7] && timer == TIMEOUT_CYCLES) begin
          abandon = 1'b1;
        end else if (!popped[7] && !fifo_empty) begin
          if (head_abort) begin
            fifo_rd_en = 1'b1;
            abandon    = 1'b1;
          end else if (head_start && popped != 8'd0) begin
            abandon = 1'b1;
          end else if (!cal_req && held_count != 2'd3) begin
            fifo_rd_en  = 1'b1;
            take_sample = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // writer sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wstate        <= W_IDLE;
      timer         <= '0;
      write_buffer  <= 1'b0;
      start         <= 1'b0;
      err_pulse     <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      start         <= 1'b0;
      err_pulse     <= 1'b0;
      overrun_pulse <= 1'b0;
      if (wstate == W_JOIN || wstate == W_WRITE) begin
        timer <= timer + 9'd1;
      end
      case (wstate)
        W_IDLE: begin
          if (!fifo_empty && head_start) begin
            start  <= 1'b1;
            timer  <= '0;
            wstate <= W_JOIN;
          end else if (!fifo_empty && head_abort) begin
            err_pulse <= 1'b1;
          end
        end
        W_JOIN: begin
          if (joined) begin
            wstate <= W_WRITE;
          end else if (overrun) begin
            err_pulse     <= 1'b1;
            overrun_pulse <= 1'b1;
            wstate        <= W_IDLE;
          end else if (join_valid) begin
            wstate <= W_IDLE;
          end
        end
        W_WRITE: begin
          if (abandon) begin
            err_pulse <= 1'b1;
            wstate    <= W_DRAIN;
          end else if (store_sample && written == 7'd127) begin
            wstate <= W_FINISH;
          end
        end
        W_FINISH: begin
          write_buffer <= ~write_buffer;
          wstate       <= W_IDLE;
        end
        W_DRAIN: begin
          if (in_flight == 2'd0) begin
            wstate <= W_IDLE;
          end
        end
        default: begin
          wstate <= W_IDLE;
        end
      endcase
    end
  end

  // calibration requests, one per popped sample, held until granted
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_req   <= 1'b0;
      cal_strip <= '0;
      popped    <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, cal_req & cal_gnt} - {1'b0, cal_rvalid};
      if (abandon) begin
        cal_req <= 1'b0;
      end else if (take_sample) begin
        cal_req   <= 1'b1;
        cal_strip <= popped[6:0];
      end else if (cal_gnt) begin
        cal_req <= 1'b0;
      end
      if (joined) begin
        popped <= '0;
      end else if (take_sample) begin
        popped <= popped + 8'd1;
      end
    end
  end

  // samples waiting for their calibration words
  assign store_sample = cal_rvalid & (wstate == W_WRITE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_wr    <= '0;
      held_rd    <= '0;
      held_count <= '0;
      held       <= '0;
    end else if (joined) begin
      held_wr    <= '0;
      held_rd    <= '0;
      held_count <= '0;
    end else begin
      if (take_sample) begin
        held[held_wr] <= fifo_rd_data[9:0];
        held_wr       <= (held_wr == 2'd2) ? 2'd0 : held_wr + 2'd1;
      end
      if (store_sample) begin
        held_rd <= (held_rd == 2'd2) ? 2'd0 : held_rd + 2'd1;
      end
      held_count <= held_count + {1'b0, take_sample} - {1'b0, store_sample};
    end
  end

  // store write: {mask, neighbor threshold, seed threshold, sample minus pedestal}
  assign held_head  = (held_rd == 2'd0) ? held[0] : (held_rd == 2'd1) ? held[1] : held[2];
  assign difference = {1'b0, held_head} - {1'b0, cal_rdata[9:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_a_en    <= 1'b0;
      st_a_addr  <= '0;
      st_a_wdata <= '0;
      written    <= '0;
    end else begin
      st_a_en <= store_sample;
      if (joined) begin
        written <= '0;
      end else if (store_sample) begin
        st_a_addr  <= {write_buffer, written};
        st_a_wdata <= {cal_rdata[30], cal_rdata[29:20], cal_rdata[19:10], difference};
        written    <= written + 7'd1;
      end
    end
  end

  assign st_a_we = st_a_en;

  // Sums per buffer. The writer builds the first-mean sum of one buffer while pass A of the other
  // buffer reuses that buffer's pair, which the divider has already taken.
  assign writer_sum = sum[write_buffer] + 18'($signed(st_a_wdata[10:0]));
  assign pass_a_sum = sum[process_buffer] + 18'(a_diff);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum   <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_buffer == 1'(b) && joined) begin
          sum[b]   <= '0;
          count[b] <= '0;
        end else if (write_buffer == 1'(b) && st_a_en && !st_a_wdata[31]) begin
          sum[b]   <= writer_sum;
          count[b] <= count[b] + 8'd1;
        end else if (process_buffer == 1'(b) && pstate == P_WINDOW) begin
          sum[b]   <= '0;
          count[b] <= '0;
        end else if (process_buffer == 1'(b) && a_valid && a_in_window) begin
          sum[b]   <= pass_a_sum;
          count[b] <= count[b] + 8'd1;
        end
      end
    end
  end

  // Event queue, 1 for an error record. Four entries are enough because the dispatcher keeps at
  // most four events open, and a lane record leaves the queue before its event is gathered.
  assign event_push     = finish | overrun | ((wstate == W_WRITE) & abandon);
  assign event_error_in = ~finish;

  sync_fifo #(
    .WIDTH(1),
    .DEPTH(4)
  ) u_events (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .push     (event_push),
    .push_data(event_error_in),
    .pop      (event_pop),
    .pop_data (event_error),
    .empty    (event_empty),
    .full     (),
    .count    ()
  );

  // divider for the first mean and the common mode
  assign event_pop = (pstate == P_IDLE) & ~event_empty;
  assign div_start = (event_pop & ~event_error & (count[process_buffer] != 8'd0))
                   | ((pstate == P_COMMON) & (count[process_buffer] != 8'd0));

  serial_divider u_divider (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .start   (div_start),
    .dividend(sum[process_buffer]),
    .divisor (count[process_buffer]),
    .done    (div_done),
    .quotient(div_quotient)
  );

  // store reads
  // Pass B reads a strip only when the record FIFO has room for a cluster from every strip in
  // flight, because the pipeline behind the SRAM cannot stall. Once the lane holds its 16
  // clusters, later ones are only counted, so pass B then runs on at full rate.
  assign read_issue = ~read_strip[7]
                    & ((pstate == P_PASS_A)
                     | ((pstate == P_PASS_B)
                        & (({2'b0, rec_count} + {4'b0, pipe_count} < 7'(RECORD_DEPTH))
                           | (cluster_count == MAX_CLUSTERS))));
  assign data_valid = read_pipe[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_b_en    <= 1'b0;
      st_b_addr  <= '0;
      read_strip <= '0;
      read_pipe  <= '0;
      pipe_count <= '0;
    end else begin
      st_b_en   <= read_issue;
      read_pipe <= {read_pipe[0], st_b_en};
      if (read_issue) begin
        st_b_addr  <= {process_buffer, read_strip[6:0]};
        read_strip <= read_strip + 8'd1;
      end else if (pstate == P_WINDOW || pstate == P_COMMON) begin
        read_strip <= '0;
      end
      pipe_count <= pipe_count + {2'b0, read_issue} - {2'b0, a_valid | b_valid};
    end
  end

  assign word_diff     = st_b_rdata[10:0];
  assign word_seed     = st_b_rdata[20:11];
  assign word_neighbor = st_b_rdata[30:21];
  assign word_mask     = st_b_rdata[31];

  // pass A: window around the first mean
  assign window_low  = 12'(centre) - {2'b00, cm_window};
  assign window_high = 12'(centre) + {2'b00, cm_window};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_in_window <= 1'b0;
      a_diff      <= '0;
    end else begin
      a_valid     <= data_valid & (pstate == P_PASS_A);
      a_in_window <= ~word_mask & (12'(word_diff) >= window_low) & (12'(word_diff) <= window_high);
      a_diff      <= word_diff;
    end
  end

  // pass B: common mode and thresholds
  assign charge_in = 12'(word_diff) - 12'(centre);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_qualify <= 1'b0;
      b_seed    <= 1'b0;
      b_charge  <= '0;
    end else begin
      b_valid   <= data_valid & (pstate == P_PASS_B);
      b_qualify <= ~word_mask & (charge_in > $signed({2'b00, word_neighbor}));
      b_seed    <= (charge_in > $signed({2'b00, word_seed}));
      b_charge  <= charge_in[10:0];
    end
  end

  // pass B: runs of qualifying strips
  assign extended_charge = {4'b0, run_charge} + {1'b0, b_charge};
  assign close_run = b_valid & ~b_qualify & in_run & run_seeded;
  assign flush_run = (pstate == P_FLUSH) & in_run & run_seeded & ~rec_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run        <= 1'b0;
      run_seeded    <= 1'b0;
      run_first     <= '0;
      run_width_m1  <= '0;
      run_charge    <= '0;
      run_strip     <= '0;
      cluster_count <= '0;
      drop_count    <= '0;
    end else if (pstate == P_COMMON) begin
      in_run        <= 1'b0;
      run_strip     <= '0;
      cluster_count <= '0;
      drop_count    <= '0;
    end else begin
      if (b_valid) begin
        run_strip <= run_strip + 7'd1;
        if (b_qualify) begin
          if (in_run) begin
            run_width_m1 <= run_width_m1 + 7'd1;
            run_charge   <= (extended_charge > 12'd255) ? 8'd255 : extended_charge[7:0];
            run_seeded   <= run_seeded | b_seed;
          end else begin
            in_run       <= 1'b1;
            run_first    <= run_strip;
            run_width_m1 <= '0;
            run_charge   <= (b_charge > 11'd255) ? 8'd255 : b_charge[7:0];
            run_seeded   <= b_seed;
          end
        end else begin
          in_run <= 1'b0;
        end
      end
      if (pstate == P_FLUSH && (!rec_full || !in_run || !run_seeded)) begin
        in_run <= 1'b0;
      end
      if (close_run || flush_run) begin
        if (cluster_count == MAX_CLUSTERS) begin
          drop_count <= drop_count + 8'd1;
        end else begin
          cluster_count <= cluster_count + 5'd1;
        end
      end
    end
  end

  // Record FIFO, one whole lane record. Entries leave out the constant zero fields, and the end
  // entry keeps its status where a cluster keeps its first strip.
  always_comb begin
    rec_push      = 1'b0;
    rec_push_data = {1'b0, run_first, run_width_m1, run_charge};
    if (close_run || flush_run) begin
      rec_push = (cluster_count != MAX_CLUSTERS);
    end else if (pstate == P_END) begin
      rec_push      = ~rec_full;
      rec_push_data = {1'b1, 2'd0, 5'd0, 7'd0, drop_count};
    end else if (pstate == P_ERROR) begin
      rec_push      = ~rec_full;
      rec_push_data = {1'b1, 2'd2, 5'd0, 7'd0, 8'd0};
    end
  end

  sync_fifo #(
    .WIDTH(23),
    .DEPTH(RECORD_DEPTH)
  ) u_records (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .push     (rec_push),
    .push_data(rec_push_data),
    .pop      (rec_ready),
    .pop_data (rec_head),
    .empty    (rec_empty),
    .full     (rec_full),
    .count    (rec_count)
  );

  assign rec_valid = ~rec_empty;
  assign rec_last  = rec_head[22];
  assign rec_data  = {rec_head[21:8], 2'b00, rec_head[7:0]};

  // processor sequence
  assign proc_done = (pstate == P_END) & ~rec_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate         <= P_IDLE;
      process_buffer <= 1'b0;
      centre         <= '0;
    end else begin
      case (pstate)
        P_IDLE: begin
          if (!event_empty) begin
            if (event_error) begin
              pstate <= P_ERROR;
            end else if (count[process_buffer] == 8'd0) begin
              centre <= '0;
              pstate <= P_WINDOW;
            end else begin
              pstate <= P_MEAN;
            end
          end
        end
        P_MEAN: begin
          if (div_done) begin
            centre <= div_quotient;
            pstate <= P_WINDOW;
          end
        end
        P_WINDOW: begin
          pstate <= P_PASS_A;
        end
        P_PASS_A: begin
          if (read_strip[7] && pipe_count == 3'd0) begin
            pstate <= P_COMMON;
          end
        end
        P_COMMON: begin
          if (count[process_buffer] == 8'd0) begin
            pstate <= P_PASS_B;
          end else begin
            pstate <= P_DIV_CM;
          end
        end
        P_DIV_CM: begin
          if (div_done) begin
            centre <= div_quotient;
            pstate <= P_PASS_B;
          end
        end
        P_PASS_B: begin
          if (read_strip[7] && pipe_count == 3'd0) begin
            pstate <= P_FLUSH;
          end
        end
        P_FLUSH: begin
          if (!rec_full || !in_run || !run_seeded) begin
            pstate <= P_END;
          end
        end
        P_END: begin
          if (proc_done) begin
            process_buffer <= ~process_buffer;
            pstate         <= P_IDLE;
          end
        end
        P_ERROR: begin
          if (!rec_full) begin
            pstate <= P_IDLE;
          end
        end
        default: begin
          pstate <= P_IDLE;
        end
      endcase
    end
  end

  // buffer ownership between writer and processor
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish && write_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (proc_done && process_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

endmodule
