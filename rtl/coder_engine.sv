// Coder engine: binarizes an event's clusters, codes the bins with per-context probabilities and
// sends the packed bits and charges to the framer.
// Each bin reads its context on port B, codes it three clocks later with the probability from the
// read (or from a write still in flight) and writes the incremented count back on port A. After the
// event's last count write the update pass reads contexts 0 to 31 and writes the new probabilities,
// or the initial word where the event's end marker asks for a restart, and the next event starts
// once those writes have retired. A restart command from the dispatcher runs the same pass with the
// initial word before the next event. Port A also serves the initialization after reset and SPI accesses
// while the engine is idle.
module coder_engine #(
  parameter int ENGINE      = 0,
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart_cmd,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [23:0] in_data,
  output logic        in_ready,
  output logic        in_empty,
  output logic        init_done,
  output logic        idle,
  output logic        cx_a_en,
  output logic        cx_a_we,
  output logic [7:0]  cx_a_addr,
  output logic [31:0] cx_a_wdata,
  input  logic [31:0] cx_a_rdata,
  output logic        cx_b_en,
  output logic [7:0]  cx_b_addr,
  input  logic [31:0] cx_b_rdata,
  input  logic        spi_req,
  input  logic        spi_we,
  input  logic [7:0]  spi_addr,
  input  logic [31:0] spi_wdata,
  output logic        spi_done,
  output logic        spi_refused,
  output logic [31:0] spi_rdata,
  output logic        out_valid,
  output logic        out_last,
  output logic [29:0] out_word,
  input  logic        out_ready
);

  localparam int MAX_CLUSTERS = 8 * NUM_ENGINES;
  localparam int COUNT_W      = $clog2(MAX_CLUSTERS + 1);
  localparam int SYM_DEPTH    = 8;
  localparam int OUT_DEPTH    = 4 * NUM_ENGINES;
  localparam int RUN_W        = $clog2(MAX_CLUSTERS * 28 * 5 + 1);
  localparam int UPDATE_LAST  = 31;
  localparam logic [31:0] INITIAL_WORD = 32'h0000_0080;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    CODE,
    DRAIN,
    UPDATE,
    SETTLE
  } state_t;

  state_t state;
  logic   gclk;
  logic   gate_enable;
  logic   restart_pending;
  logic   restart_start;

  clock_gate u_cg (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // input FIFO on the free clock, so a push wakes the engine
  logic        fifo_pop;
  logic        fifo_last;
  logic [23:0] fifo_data;
  logic        fifo_full;

  sync_fifo #(
    .WIDTH(25),
    .DEPTH(MAX_CLUSTERS + 1)
  ) u_in_fifo (
    .clk      (clk_free),
    .rst_n    (rst_n),
    .push     (in_valid && in_ready),
    .push_data({in_last, in_data}),
    .pop      (fifo_pop),
    .pop_data ({fifo_last, fifo_data}),
    .empty    (in_empty),
    .full     (fifo_full),
    .count    ()
  );

  assign in_ready = init_done && !fifo_full;

  // pipeline: S0 holds the port B request, S2 sees its data, S3 codes and writes back
  logic                    s0_read;
  logic                    s0_bin_op;
  logic                    s0_end_op;
  logic                    s0_update_op;
  logic                    s0_bin;
  logic [7:0]              s0_addr;
  logic                    s1_bin_op;
  logic                    s1_end_op;
  logic                    s1_update_op;
  logic                    s1_bin;
  logic [7:0]              s1_addr;
  logic                    s2_bin_op;
  logic                    s2_end_op;
  logic                    s2_update_op;
  logic                    s2_bin;
  logic [7:0]              s2_addr;
  logic                    s3_bin_op;
  logic                    s3_end_op;
  logic                    s3_bin;
  logic [7:2]              s3_prob;

  // binarizer
  logic                     start_allowed;
  logic                     issue_allowed;
  logic                     issue_valid;
  logic                     issue_end;
  logic                     issue_bin;
  logic [7:0]               issue_ctx;
  logic                     charge_we;
  logic [COUNT_W-1:0]       charge_index;
  logic [7:0]               charge;
  logic                     event_busy;
  logic [COUNT_W-1:0]       cluster_count;

  binarizer #(
    .MAX_CLUSTERS(MAX_CLUSTERS),
    .COUNT_W     (COUNT_W)
  ) u_binarizer (
    .clk          (gclk),
    .rst_n        (rst_n),
    .start_allowed(start_allowed),
    .issue_allowed(issue_allowed),
    .fifo_empty   (in_empty),
    .fifo_last    (fifo_last),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop),
    .issue_valid  (issue_valid),
    .issue_end    (issue_end),
    .issue_bin    (issue_bin),
    .issue_ctx    (issue_ctx),
    .charge_we    (charge_we),
    .charge_index (charge_index),
    .charge       (charge),
    .event_busy   (event_busy),
    .cluster_count(cluster_count)
  );

  // A bin is issued only if the symbol FIFO has room for it and for every operation between S0
  // and the FIFO, so the SRAM pipeline never has to stop.
  logic [$clog2(SYM_DEPTH+1)-1:0] sym_count;
  logic [2:0]                     in_flight;
  logic                           sym_push;
  logic [10:0]                    sym_data;
  logic                           packer_pending;
  logic                           packer_quiet;

  assign in_flight = 3'(s0_bin_op || s0_end_op) + 3'(s1_bin_op || s1_end_op)
                   + 3'(s2_bin_op || s2_end_op) + 3'(s3_bin_op || s3_end_op) + 3'(sym_push);
  assign issue_allowed = state == CODE || (state == IDLE && !restart_pending)
                       ? 4'(sym_count) + 4'(in_flight) < 4'(SYM_DEPTH)
                       : 1'b0;

  // SPI access
  logic       spi_busy;
  logic       spi_write;
  logic [1:0] spi_step;
  logic       spi_take;
  logic       spi_allowed;

  assign spi_take    = spi_req && !spi_busy && !spi_done;
  assign spi_allowed = state == IDLE && in_empty && !event_busy && !restart_pending;

  // A pending restart pass goes ahead of the next event, whatever the input FIFO holds.
  assign start_allowed = state == IDLE && !spi_busy && !packer_pending && !restart_pending;
  assign restart_start = state == IDLE && restart_pending && !spi_busy && !event_busy;

  // restart command, on the free clock so that it opens the gate
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (restart_cmd) begin
      restart_pending <= 1'b1;
    end else if (restart_start) begin
      restart_pending <= 1'b0;
    end
  end

  // update sequence, or the restart that the end marker's bit 0 or a command asks for
  logic       restart;
  logic [4:0] update_addr;
  logic       update_issue;
  logic       update_out_valid;
  logic [7:0] update_out_addr;
  logic [31:0] update_out_word;
  logic       update_busy;

  assign update_issue = state == UPDATE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else if (restart_start) begin
      restart <= 1'b1;
    end else if (fifo_pop && fifo_last) begin
      restart <= fifo_data[0];
    end
  end

  // controller
  logic [7:0] init_addr;
  logic       bins_in_flight;

  assign bins_in_flight = s0_bin_op || s1_bin_op || s2_bin_op;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= INIT;
      init_addr   <= 8'd0;
      init_done   <= 1'b0;
      update_addr <= 5'd0;
    end else begin
      case (state)
        INIT: begin
          init_addr <= init_addr + 8'd1;
          if (init_addr == 8'd255) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end
        IDLE: begin
          if (restart_start) begin
            state       <= UPDATE;
            update_addr <= 5'd0;
          end else if (event_busy) begin
            state <= CODE;
          end
        end
        CODE: begin
          if (issue_valid && issue_end && issue_allowed) begin
            state <= DRAIN;
          end
        end
        // the update's first read must follow the last count write
        DRAIN: begin
          if (!bins_in_flight) begin
            state       <= UPDATE;
            update_addr <= 5'd0;
          end
        end
        UPDATE: begin
          update_addr <= update_addr + 5'd1;
          if (update_addr == 5'(UPDATE_LAST)) begin
            state <= SETTLE;
          end
        end
        // the next event's first read must follow the last update write
        SETTLE: begin
          if (!update_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // S0 to S2
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s0_read      <= 1'b0;
      s0_bin_op    <= 1'b0;
      s0_end_op    <= 1'b0;
      s0_update_op <= 1'b0;
      s0_bin       <= 1'b0;
      s0_addr      <= 8'd0;
      s1_bin_op    <= 1'b0;
      s1_end_op    <= 1'b0;
      s1_update_op <= 1'b0;
      s1_bin       <= 1'b0;
      s1_addr      <= 8'd0;
      s2_bin_op    <= 1'b0;
      s2_end_op    <= 1'b0;
      s2_update_op <= 1'b0;
      s2_bin       <= 1'b0;
      s2_addr      <= 8'd0;
    end else begin
      s0_bin_op    <= 1'b0;
      s0_end_op    <= 1'b0;
      s0_update_op <= 1'b0;
      s0_read      <= 1'b0;
      if (update_issue) begin
        s0_update_op <= 1'b1;
        s0_read      <= 1'b1;
        s0_addr      <= 8'(update_addr);
      end else if (issue_valid && issue_allowed) begin
        s0_bin_op <= !issue_end;
        s0_end_op <= issue_end;
        s0_read   <= !issue_end;
        s0_bin    <= issue_bin;
        s0_addr   <= issue_ctx;
      end

      s1_bin_op    <= s0_bin_op;
      s1_end_op    <= s0_end_op;
      s1_update_op <= s0_update_op;
      s1_bin       <= s0_bin;
      s1_addr      <= s0_addr;

      s2_bin_op    <= s1_bin_op;
      s2_end_op    <= s1_end_op;
      s2_update_op <= s1_update_op;
      s2_bin       <= s1_bin;
      s2_addr      <= s1_addr;
    end
  end

  assign cx_b_en   = s0_read;
  assign cx_b_addr = s0_addr;

  // port A register and the last two count writes
  logic        a_en_q;
  logic        a_we_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        a_count_q;
  logic        h1_valid;
  logic [7:0]  h1_addr;
  logic [31:0] h1_word;
  logic        h2_valid;
  logic [31:0] h2_word;

  assign cx_a_en    = a_en_q;
  assign cx_a_we    = a_we_q;
  assign cx_a_addr  = a_addr_q;
  assign cx_a_wdata = a_wdata_q;

  // The read in S2 was issued two clocks ago, so it missed the count writes of the two bins
  // now in the history registers, and the older of them met the read in the same clock, which
  // leaves the read data undefined. The newer matching write wins, and the matches are found one
  // stage early. The write in the port A register needs no bypass: it belongs to the bin just
  // ahead, and two consecutive bins never share a context.
  logic        hit_1;
  logic        hit_2;
  logic [31:0] word;
  logic [31:0] counted;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1 <= 1'b0;
      hit_2 <= 1'b0;
    end else begin
      hit_1 <= a_count_q && a_addr_q == s1_addr;
      hit_2 <= h1_valid && h1_addr == s1_addr;
    end
  end

  always_comb begin
    if (hit_1) begin
      word = h1_word;
    end else if (hit_2) begin
      word = h2_word;
    end else begin
      word = cx_b_rdata;
    end
  end

  // count increment, saturating at 1023
  always_comb begin
    counted = word;
    if (s2_bin) begin
      if (word[27:18] != 10'h3FF) begin
        counted[27:18] = word[27:18] + 10'd1;
      end
    end else begin
      if (word[17:8] != 10'h3FF) begin
        counted[17:8] = word[17:8] + 10'd1;
      end
    end
  end

  engine_update u_update (
    .clk      (gclk),
    .rst_n    (rst_n),
    .in_valid (s2_update_op),
    .in_addr  (s2_addr),
    .in_word  (cx_b_rdata[27:0]),
    .out_valid(update_out_valid),
    .out_addr (update_out_addr),
    .out_word (update_out_word)
  );

  assign update_busy = s0_update_op || s1_update_op || s2_update_op || update_out_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_en_q    <= 1'b0;
      a_we_q    <= 1'b0;
      a_addr_q  <= 8'd0;
      a_wdata_q <= 32'd0;
      a_count_q <= 1'b0;
    end else begin
      a_en_q    <= 1'b0;
      a_we_q    <= 1'b0;
      a_count_q <= 1'b0;
      if (state == INIT) begin
        a_en_q    <= 1'b1;
        a_we_q    <= 1'b1;
        a_addr_q  <= init_addr;
        a_wdata_q <= INITIAL_WORD;
      end else if (s2_bin_op) begin
        a_en_q    <= 1'b1;
        a_we_q    <= 1'b1;
        a_count_q <= 1'b1;
        a_addr_q  <= s2_addr;
        a_wdata_q <= counted;
      end else if (update_out_valid) begin
        a_en_q    <= 1'b1;
        a_we_q    <= 1'b1;
        a_addr_q  <= update_out_addr;
        a_wdata_q <= restart ? INITIAL_WORD : update_out_word;
      end else if (spi_take && spi_allowed) begin
        a_en_q    <= 1'b1;
        a_we_q    <= spi_we;
        a_addr_q  <= spi_addr;
        a_wdata_q <= spi_wdata;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_addr  <= 8'd0;
      h1_word  <= 32'd0;
      h2_valid <= 1'b0;
      h2_word  <= 32'd0;
    end else begin
      h1_valid <= a_count_q;
      h2_valid <= h1_valid;
      if (a_count_q) begin
        h1_addr <= a_addr_q;
        h1_word <= a_wdata_q;
      end
      if (h1_valid) begin
        h2_word <= h1_word;
      end
    end
  end

  // S3: coder input, probability straight from a register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_bin_op <= 1'b0;
      s3_end_op <= 1'b0;
      s3_bin    <= 1'b0;
      s3_prob   <= 6'd0;
    end else begin
      s3_bin_op <= s2_bin_op;
      s3_end_op <= s2_end_op;
      if (s2_bin_op) begin
        s3_bin  <= s2_bin;
        s3_prob <= word[7:2];
      end
    end
  end

  arith_coder u_coder (
    .clk      (gclk),
    .rst_n    (rst_n),
    .bin_valid(s3_bin_op),
    .bin      (s3_bin),
    .prob     (s3_prob),
    .flush    (s3_end_op),
    .sym_valid(sym_push),
    .sym_data (sym_data)
  );

  bit_packer #(
    .MAX_CLUSTERS(MAX_CLUSTERS),
    .COUNT_W     (COUNT_W),
    .SYM_DEPTH   (SYM_DEPTH),
    .OUT_DEPTH   (OUT_DEPTH),
    .RUN_W       (RUN_W)
  ) u_packer (
    .clk          (gclk),
    .rst_n        (rst_n),
    .sym_push     (sym_push),
    .sym_data     (sym_data),
    .sym_count    (sym_count),
    .charge_we    (charge_we),
    .charge_index (charge_index),
    .charge       (charge),
    .cluster_count(cluster_count),
    .event_pending(packer_pending),
    .quiet        (packer_quiet),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_word     (out_word),
    .out_ready    (out_ready)
  );

  // SPI answer: a read's data is in the port A read register three clocks after the request
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy    <= 1'b0;
      spi_write   <= 1'b0;
      spi_step    <= 2'd0;
      spi_done    <= 1'b0;
      spi_refused <= 1'b0;
      spi_rdata   <= 32'd0;
    end else begin
      spi_done    <= 1'b0;
      spi_refused <= 1'b0;
      if (spi_take) begin
        if (spi_allowed) begin
          spi_busy  <= 1'b1;
          spi_write <= spi_we;
          spi_step  <= 2'd0;
        end else begin
          spi_done    <= 1'b1;
          spi_refused <= 1'b1;
          spi_rdata   <= 32'd0;
        end
      end
      if (spi_busy) begin
        spi_step <= spi_step + 2'd1;
        if (spi_step == 2'd2) begin
          spi_busy  <= 1'b0;
          spi_done  <= 1'b1;
          spi_rdata <= spi_write ? 32'd0 : cx_a_rdata;
        end
      end
    end
  end

  assign idle = state == IDLE && in_empty && !event_busy && !restart_pending;

  // The gate opens for anything that can start work and stays open until all work has drained,
  // so the ports see the same as with a free clock.
  assign gate_enable = state != IDLE || !in_empty || event_busy || spi_req || spi_busy
                    || spi_done || a_en_q || h1_valid || h2_valid || !packer_quiet
                    || restart_pending;

endmodule
