// Kumara-SCC core without the pads
module kumara_core #(
  parameter int NUM_ENGINES = 1
) (
  input  logic       lnk0_clk,
  input  logic       lnk0_frame,
  input  logic [4:0] lnk0_data,
  input  logic       lnk1_clk,
  input  logic       lnk1_frame,
  input  logic [4:0] lnk1_data,
  input  logic       lnk2_clk,
  input  logic       lnk2_frame,
  input  logic [4:0] lnk2_data,
  input  logic       lnk3_clk,
  input  logic       lnk3_frame,
  input  logic [4:0] lnk3_data,
  output logic       out_clk,
  output logic [5:0] out_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  // core reset
  logic core_rst_n;

  reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // lane clocks and resets
  // Lane resets reach the asynchronous clears only outside test mode, so scan sees rst_n alone.
  logic [3:0] lane_reset;
  logic [3:0] link_clk;
  logic [3:0] link_reset_in;
  logic [3:0] link_rst_n;
  logic [3:0] lane_rst_n;

  assign link_reset_in = test_mode ? {4{rst_n}} : ({4{rst_n}} & ~lane_reset);
  assign lane_rst_n    = test_mode ? {4{core_rst_n}} : ({4{core_rst_n}} & ~lane_reset);

  clock_mux u_lnk_clkmux0 (
    .clk0   (lnk0_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk[0])
  );

  clock_mux u_lnk_clkmux1 (
    .clk0   (lnk1_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk[1])
  );

  clock_mux u_lnk_clkmux2 (
    .clk0   (lnk2_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk[2])
  );

  clock_mux u_lnk_clkmux3 (
    .clk0   (lnk3_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clk[3])
  );

  reset_sync u_lnk_rst0 (
    .clk      (link_clk[0]),
    .rst_in_n (link_reset_in[0]),
    .test_mode(test_mode),
    .rst_out_n(link_rst_n[0])
  );

  reset_sync u_lnk_rst1 (
    .clk      (link_clk[1]),
    .rst_in_n (link_reset_in[1]),
    .test_mode(test_mode),
    .rst_out_n(link_rst_n[1])
  );

  reset_sync u_lnk_rst2 (
    .clk      (link_clk[2]),
    .rst_in_n (link_reset_in[2]),
    .test_mode(test_mode),
    .rst_out_n(link_rst_n[2])
  );

  reset_sync u_lnk_rst3 (
    .clk      (link_clk[3]),
    .rst_in_n (link_reset_in[3]),
    .test_mode(test_mode),
    .rst_out_n(link_rst_n[3])
  );

  // link receivers
  logic [3:0]  link_wr_en;
  logic [11:0] link_wr_data [4];
  logic [3:0]  link_overflow;

  link_receiver u_link0 (
    .lnk_clk  (link_clk[0]),
    .rst_n    (link_rst_n[0]),
    .lnk_frame(lnk0_frame),
    .lnk_data (lnk0_data),
    .wr_en    (link_wr_en[0]),
    .wr_data  (link_wr_data[0])
  );

  link_receiver u_link1 (
    .lnk_clk  (link_clk[1]),
    .rst_n    (link_rst_n[1]),
    .lnk_frame(lnk1_frame),
    .lnk_data (lnk1_data),
    .wr_en    (link_wr_en[1]),
    .wr_data  (link_wr_data[1])
  );

  link_receiver u_link2 (
    .lnk_clk  (link_clk[2]),
    .rst_n    (link_rst_n[2]),
    .lnk_frame(lnk2_frame),
    .lnk_data (lnk2_data),
    .wr_en    (link_wr_en[2]),
    .wr_data  (link_wr_data[2])
  );

  link_receiver u_link3 (
    .lnk_clk  (link_clk[3]),
    .rst_n    (link_rst_n[3]),
    .lnk_frame(lnk3_frame),
    .lnk_data (lnk3_data),
    .wr_en    (link_wr_en[3]),
    .wr_data  (link_wr_data[3])
  );

  // link FIFOs
  logic [3:0]  fifo_rd_en;
  logic [11:0] fifo_rd_data [4];
  logic [3:0]  fifo_empty;

  link_fifo u_lfifo0 (
    .wr_clk     (link_clk[0]),
    .wr_rst_n   (link_rst_n[0]),
    .wr_en      (link_wr_en[0]),
    .wr_data    (link_wr_data[0]),
    .wr_overflow(link_overflow[0]),
    .rd_clk     (core_clk),
    .rd_rst_n   (lane_rst_n[0]),
    .rd_en      (fifo_rd_en[0]),
    .rd_data    (fifo_rd_data[0]),
    .rd_empty   (fifo_empty[0])
  );

  link_fifo u_lfifo1 (
    .wr_clk     (link_clk[1]),
    .wr_rst_n   (link_rst_n[1]),
    .wr_en      (link_wr_en[1]),
    .wr_data    (link_wr_data[1]),
    .wr_overflow(link_overflow[1]),
    .rd_clk     (core_clk),
    .rd_rst_n   (lane_rst_n[1]),
    .rd_en      (fifo_rd_en[1]),
    .rd_data    (fifo_rd_data[1]),
    .rd_empty   (fifo_empty[1])
  );

  link_fifo u_lfifo2 (
    .wr_clk     (link_clk[2]),
    .wr_rst_n   (link_rst_n[2]),
    .wr_en      (link_wr_en[2]),
    .wr_data    (link_wr_data[2]),
    .wr_overflow(link_overflow[2]),
    .rd_clk     (core_clk),
    .rd_rst_n   (lane_rst_n[2]),
    .rd_en      (fifo_rd_en[2]),
    .rd_data    (fifo_rd_data[2]),
    .rd_empty   (fifo_empty[2])
  );

  link_fifo u_lfifo3 (
    .wr_clk     (link_clk[3]),
    .wr_rst_n   (link_rst_n[3]),
    .wr_en      (link_wr_en[3]),
    .wr_data    (link_wr_data[3]),
    .wr_overflow(link_overflow[3]),
    .rd_clk     (core_clk),
    .rd_rst_n   (lane_rst_n[3]),
    .rd_en      (fifo_rd_en[3]),
    .rd_data    (fifo_rd_data[3]),
    .rd_empty   (fifo_empty[3])
  );

  // lane processors
  logic [9:0]  cm_window;
  logic [3:0]  cal_req;
  logic [6:0]  cal_strip [4];
  logic [3:0]  cal_gnt;
  logic [31:0] cal_rdata [4];
  logic [3:0]  cal_rvalid;
  logic [3:0]  st_a_en;
  logic [3:0]  st_a_we;
  logic [7:0]  st_a_addr [4];
  logic [31:0] st_a_wdata [4];
  logic [3:0]  st_b_en;
  logic [7:0]  st_b_addr [4];
  logic [31:0] st_b_rdata [4];
  logic [3:0]  lane_start;
  logic [3:0]  join_valid;
  logic [3:0]  join_accept;
  logic [3:0]  rec_valid;
  logic [3:0]  rec_last;
  logic [95:0] rec_data;
  logic [3:0]  rec_ready;
  logic [3:0]  frame_error;
  logic [3:0]  overrun;

  lane_processor #(
    .LANE(0)
  ) u_lane0 (
    .clk          (core_clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .fifo_rd_en   (fifo_rd_en[0]),
    .fifo_rd_data (fifo_rd_data[0]),
    .fifo_empty   (fifo_empty[0]),
    .cal_req      (cal_req[0]),
    .cal_strip    (cal_strip[0]),
    .cal_gnt      (cal_gnt[0]),
    .cal_rdata    (cal_rdata[0]),
    .cal_rvalid   (cal_rvalid[0]),
    .st_a_en      (st_a_en[0]),
    .st_a_we      (st_a_we[0]),
    .st_a_addr    (st_a_addr[0]),
    .st_a_wdata   (st_a_wdata[0]),
    .st_b_en      (st_b_en[0]),
    .st_b_addr    (st_b_addr[0]),
    .st_b_rdata   (st_b_rdata[0]),
    .start        (lane_start[0]),
    .join_valid   (join_valid[0]),
    .join_accept  (join_accept[0]),
    .rec_valid    (rec_valid[0]),
    .rec_last     (rec_last[0]),
    .rec_data     (rec_data[23:0]),
    .rec_ready    (rec_ready[0]),
    .cm_window    (cm_window),
    .err_pulse    (frame_error[0]),
    .overrun_pulse(overrun[0])
  );

  lane_processor #(
    .LANE(1)
  ) u_lane1 (
    .clk          (core_clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .fifo_rd_en   (fifo_rd_en[1]),
    .fifo_rd_data (fifo_rd_data[1]),
    .fifo_empty   (fifo_empty[1]),
    .cal_req      (cal_req[1]),
    .cal_strip    (cal_strip[1]),
    .cal_gnt      (cal_gnt[1]),
    .cal_rdata    (cal_rdata[1]),
    .cal_rvalid   (cal_rvalid[1]),
    .st_a_en      (st_a_en[1]),
    .st_a_we      (st_a_we[1]),
    .st_a_addr    (st_a_addr[1]),
    .st_a_wdata   (st_a_wdata[1]),
    .st_b_en      (st_b_en[1]),
    .st_b_addr    (st_b_addr[1]),
    .st_b_rdata   (st_b_rdata[1]),
    .start        (lane_start[1]),
    .join_valid   (join_valid[1]),
    .join_accept  (join_accept[1]),
    .rec_valid    (rec_valid[1]),
    .rec_last     (rec_last[1]),
    .rec_data     (rec_data[47:24]),
    .rec_ready    (rec_ready[1]),
    .cm_window    (cm_window),
    .err_pulse    (frame_error[1]),
    .overrun_pulse(overrun[1])
  );

  lane_processor #(
    .LANE(2)
  ) u_lane2 (
    .clk          (core_clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .fifo_rd_en   (fifo_rd_en[2]),
    .fifo_rd_data (fifo_rd_data[2]),
    .fifo_empty   (fifo_empty[2]),
    .cal_req      (cal_req[2]),
    .cal_strip    (cal_strip[2]),
    .cal_gnt      (cal_gnt[2]),
    .cal_rdata    (cal_rdata[2]),
    .cal_rvalid   (cal_rvalid[2]),
    .st_a_en      (st_a_en[2]),
    .st_a_we      (st_a_we[2]),
    .st_a_addr    (st_a_addr[2]),
    .st_a_wdata   (st_a_wdata[2]),
    .st_b_en      (st_b_en[2]),
    .st_b_addr    (st_b_addr[2]),
    .st_b_rdata   (st_b_rdata[2]),
    .start        (lane_start[2]),
    .join_valid   (join_valid[2]),
    .join_accept  (join_accept[2]),
    .rec_valid    (rec_valid[2]),
    .rec_last     (rec_last[2]),
    .rec_data     (rec_data[71:48]),
    .rec_ready    (rec_ready[2]),
    .cm_window    (cm_window),
    .err_pulse    (frame_error[2]),
    .overrun_pulse(overrun[2])
  );

  lane_processor #(
    .LANE(3)
  ) u_lane3 (
    .clk          (core_clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .fifo_rd_en   (fifo_rd_en[3]),
    .fifo_rd_data (fifo_rd_data[3]),
    .fifo_empty   (fifo_empty[3]),
    .cal_req      (cal_req[3]),
    .cal_strip    (cal_strip[3]),
    .cal_gnt      (cal_gnt[3]),
    .cal_rdata    (cal_rdata[3]),
    .cal_rvalid   (cal_rvalid[3]),
    .st_a_en      (st_a_en[3]),
    .st_a_we      (st_a_we[3]),
    .st_a_addr    (st_a_addr[3]),
    .st_a_wdata   (st_a_wdata[3]),
    .st_b_en      (st_b_en[3]),
    .st_b_addr    (st_b_addr[3]),
    .st_b_rdata   (st_b_rdata[3]),
    .start        (lane_start[3]),
    .join_valid   (join_valid[3]),
    .join_accept  (join_accept[3]),
    .rec_valid    (rec_valid[3]),
    .rec_last     (rec_last[3]),
    .rec_data     (rec_data[95:72]),
    .rec_ready    (rec_ready[3]),
    .cm_window    (cm_window),
    .err_pulse    (frame_error[3]),
    .overrun_pulse(overrun[3])
  );

  // lane event stores
  sram_dp256x32 u_store0 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_en   (st_a_en[0]),
    .a_we   (st_a_we[0]),
    .a_addr (st_a_addr[0]),
    .a_wdata(st_a_wdata[0]),
    .a_rdata(),
    .b_en   (st_b_en[0]),
    .b_we   (1'b0),
    .b_addr (st_b_addr[0]),
    .b_wdata(32'h0),
    .b_rdata(st_b_rdata[0])
  );

  sram_dp256x32 u_store1 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_en   (st_a_en[1]),
    .a_we   (st_a_we[1]),
    .a_addr (st_a_addr[1]),
    .a_wdata(st_a_wdata[1]),
    .a_rdata(),
    .b_en   (st_b_en[1]),
    .b_we   (1'b0),
    .b_addr (st_b_addr[1]),
    .b_wdata(32'h0),
    .b_rdata(st_b_rdata[1])
  );

  sram_dp256x32 u_store2 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_en   (st_a_en[2]),
    .a_we   (st_a_we[2]),
    .a_addr (st_a_addr[2]),
    .a_wdata(st_a_wdata[2]),
    .a_rdata(),
    .b_en   (st_b_en[2]),
    .b_we   (1'b0),
    .b_addr (st_b_addr[2]),
    .b_wdata(32'h0),
    .b_rdata(st_b_rdata[2])
  );

  sram_dp256x32 u_store3 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_en   (st_a_en[3]),
    .a_we   (st_a_we[3]),
    .a_addr (st_a_addr[3]),
    .a_wdata(st_a_wdata[3]),
    .a_rdata(),
    .b_en   (st_b_en[3]),
    .b_we   (1'b0),
    .b_addr (st_b_addr[3]),
    .b_wdata(32'h0),
    .b_rdata(st_b_rdata[3])
  );

  // calibration
  logic [1:0]  spi_cal_req;
  logic        spi_cal_we;
  logic [7:0]  spi_cal_addr;
  logic [31:0] spi_cal_wdata;
  logic [1:0]  spi_cal_done;
  logic [63:0] spi_cal_rdata;
  logic [1:0]  calram_en;
  logic [1:0]  calram_we;
  logic [7:0]  calram_addr [2];
  logic [31:0] calram_wdata [2];
  logic [31:0] calram_rdata [2];

  cal_arbiter u_cal0 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .a_req    (cal_req[0]),
    .a_strip  (cal_strip[0]),
    .a_gnt    (cal_gnt[0]),
    .a_rvalid (cal_rvalid[0]),
    .a_rdata  (cal_rdata[0]),
    .b_req    (cal_req[1]),
    .b_strip  (cal_strip[1]),
    .b_gnt    (cal_gnt[1]),
    .b_rvalid (cal_rvalid[1]),
    .b_rdata  (cal_rdata[1]),
    .spi_req  (spi_cal_req[0]),
    .spi_we   (spi_cal_we),
    .spi_addr (spi_cal_addr),
    .spi_wdata(spi_cal_wdata),
    .spi_done (spi_cal_done[0]),
    .spi_rdata(spi_cal_rdata[31:0]),
    .ram_en   (calram_en[0]),
    .ram_we   (calram_we[0]),
    .ram_addr (calram_addr[0]),
    .ram_wdata(calram_wdata[0]),
    .ram_rdata(calram_rdata[0])
  );

  cal_arbiter u_cal1 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .a_req    (cal_req[2]),
    .a_strip  (cal_strip[2]),
    .a_gnt    (cal_gnt[2]),
    .a_rvalid (cal_rvalid[2]),
    .a_rdata  (cal_rdata[2]),
    .b_req    (cal_req[3]),
    .b_strip  (cal_strip[3]),
    .b_gnt    (cal_gnt[3]),
    .b_rvalid (cal_rvalid[3]),
    .b_rdata  (cal_rdata[3]),
    .spi_req  (spi_cal_req[1]),
    .spi_we   (spi_cal_we),
    .spi_addr (spi_cal_addr),
    .spi_wdata(spi_cal_wdata),
    .spi_done (spi_cal_done[1]),
    .spi_rdata(spi_cal_rdata[63:32]),
    .ram_en   (calram_en[1]),
    .ram_we   (calram_we[1]),
    .ram_addr (calram_addr[1]),
    .ram_wdata(calram_wdata[1]),
    .ram_rdata(calram_rdata[1])
  );

  sram_sp256x32 u_calram0 (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .en   (calram_en[0]),
    .we   (calram_we[0]),
    .addr (calram_addr[0]),
    .wdata(calram_wdata[0]),
    .rdata(calram_rdata[0])
  );

  sram_sp256x32 u_calram1 (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .en   (calram_en[1]),
    .we   (calram_we[1]),
    .addr (calram_addr[1]),
    .wdata(calram_wdata[1]),
    .rdata(calram_rdata[1])
  );

  // dispatcher
  logic [NUM_ENGINES-1:0] eng_in_valid;
  logic                   eng_in_last;
  logic [23:0]            eng_in_data;
  logic [NUM_ENGINES-1:0] eng_in_ready;
  logic [NUM_ENGINES-1:0] eng_in_empty;
  logic [NUM_ENGINES-1:0] eng_init_done;
  logic [NUM_ENGINES-1:0] eng_idle;
  logic                   desc_valid;
  logic [56:0]            desc_data;
  logic                   desc_ready;
  logic [15:0]            event_count;
  logic [3:0]             window_error;
  logic                   drop_valid;
  logic [7:0]             drop_count;
  logic [3:0]             lane_enable;
  logic [1:0]             restart_interval;
  logic                   restart_request;
  logic [NUM_ENGINES-1:0] restart_pending;
  logic [NUM_ENGINES-1:0] eng_restart;

  dispatcher #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lane_enable  (lane_enable),
    .lane_reset   (lane_reset),
    .start        (lane_start),
    .join_valid   (join_valid),
    .join_accept  (join_accept),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .eng_valid    (eng_in_valid),
    .eng_last     (eng_in_last),
    .eng_data     (eng_in_data),
    .eng_ready    (eng_in_ready),
    .eng_empty    (eng_in_empty),
    .eng_init_done(eng_init_done),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .event_count  (event_count),
    .window_error (window_error),
    .drop_valid   (drop_valid),
    .drop_count   (drop_count),
    .restart_interval(restart_interval),
    .restart_request (restart_request),
    .restart_pending (restart_pending),
    .eng_restart     (eng_restart)
  );

  // coder engines and their context memories
  logic [NUM_ENGINES-1:0]    eng_out_valid;
  logic [NUM_ENGINES-1:0]    eng_out_last;
  logic [NUM_ENGINES*30-1:0] eng_out_word;
  logic [NUM_ENGINES-1:0]    eng_out_ready;
  logic [NUM_ENGINES-1:0]    spi_ctx_req;
  logic                      spi_ctx_we;
  logic [7:0]                spi_ctx_addr;
  logic [31:0]               spi_ctx_wdata;
  logic [NUM_ENGINES-1:0]    spi_ctx_done;
  logic [NUM_ENGINES-1:0]    spi_ctx_refused;
  logic [NUM_ENGINES*32-1:0] spi_ctx_rdata;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    logic        cx_a_en;
    logic        cx_a_we;
    logic [7:0]  cx_a_addr;
    logic [31:0] cx_a_wdata;
    logic [31:0] cx_a_rdata;
    logic        cx_b_en;
    logic [7:0]  cx_b_addr;
    logic [31:0] cx_b_rdata;

    coder_engine #(
      .ENGINE     (e),
      .NUM_ENGINES(NUM_ENGINES)
    ) u_engine (
      .clk        (core_clk),
      .clk_free   (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .restart_cmd(eng_restart[e]),
      .in_valid   (eng_in_valid[e]),
      .in_last    (eng_in_last),
      .in_data    (eng_in_data),
      .in_ready   (eng_in_ready[e]),
      .in_empty   (eng_in_empty[e]),
      .init_done  (eng_init_done[e]),
      .idle       (eng_idle[e]),
      .cx_a_en    (cx_a_en),
      .cx_a_we    (cx_a_we),
      .cx_a_addr  (cx_a_addr),
      .cx_a_wdata (cx_a_wdata),
      .cx_a_rdata (cx_a_rdata),
      .cx_b_en    (cx_b_en),
      .cx_b_addr  (cx_b_addr),
      .cx_b_rdata (cx_b_rdata),
      .spi_req    (spi_ctx_req[e]),
      .spi_we     (spi_ctx_we),
      .spi_addr   (spi_ctx_addr),
      .spi_wdata  (spi_ctx_wdata),
      .spi_done   (spi_ctx_done[e]),
      .spi_refused(spi_ctx_refused[e]),
      .spi_rdata  (spi_ctx_rdata[e*32 +: 32]),
      .out_valid  (eng_out_valid[e]),
      .out_last   (eng_out_last[e]),
      .out_word   (eng_out_word[e*30 +: 30]),
      .out_ready  (eng_out_ready[e])
    );

    sram_dp256x32 u_ctxram (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .a_en   (cx_a_en),
      .a_we   (cx_a_we),
      .a_addr (cx_a_addr),
      .a_wdata(cx_a_wdata),
      .a_rdata(cx_a_rdata),
      .b_en   (cx_b_en),
      .b_we   (1'b0),
      .b_addr (cx_b_addr),
      .b_wdata(32'h0),
      .b_rdata(cx_b_rdata)
    );
  end

  // framer and output queue
  logic        outq_wr_en;
  logic [7:0]  outq_wr_addr;
  logic [31:0] outq_wr_data;
  logic        outq_rd_en;
  logic [7:0]  outq_rd_addr;
  logic [31:0] outq_rd_data;
  logic [7:0]  commit_ptr;
  logic [7:0]  read_ptr;

  framer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_framer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .desc_valid(desc_valid),
    .desc_data (desc_data),
    .desc_ready(desc_ready),
    .eng_valid (eng_out_valid),
    .eng_last  (eng_out_last),
    .eng_word  (eng_out_word),
    .eng_ready (eng_out_ready),
    .q_en      (outq_wr_en),
    .q_addr    (outq_wr_addr),
    .q_wdata   (outq_wr_data),
    .commit_ptr(commit_ptr),
    .read_ptr  (read_ptr)
  );

  sram_dp256x32 u_outq (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_en   (outq_wr_en),
    .a_we   (1'b1),
    .a_addr (outq_wr_addr),
    .a_wdata(outq_wr_data),
    .a_rdata(),
    .b_en   (outq_rd_en),
    .b_we   (1'b0),
    .b_addr (outq_rd_addr),
    .b_wdata(32'h0),
    .b_rdata(outq_rd_data)
  );

  // output clock and serializer
  logic       div_phase;
  logic       out_div_clk;
  logic       out_clk_muxed;
  logic       fwd_clk;

  clock_divider u_divider (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .div_phase  (div_phase),
    .out_div_clk(out_div_clk),
    .fwd_clk    (fwd_clk)
  );

  clock_mux u_out_clkmux (
    .clk0   (out_div_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(out_clk_muxed)
  );

  // scan outputs
  // The scan stitcher moves each tail buffer's input to the last flop of its chain.
  logic [5:0] scan_tail;

  (* keep *)
  sg13g2_buf_1 u_scan_tail_0 (
    .A(1'b0),
    .X(scan_tail[0])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_tail_1 (
    .A(1'b0),
    .X(scan_tail[1])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_tail_2 (
    .A(1'b0),
    .X(scan_tail[2])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_tail_3 (
    .A(1'b0),
    .X(scan_tail[3])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_tail_4 (
    .A(1'b0),
    .X(scan_tail[4])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_tail_5 (
    .A(1'b0),
    .X(scan_tail[5])
  );

  output_serializer u_serializer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .div_phase (div_phase),
    .div_clk   (out_clk_muxed),
    .test_mode (test_mode),
    .scan_tail (scan_tail),
    .q_en      (outq_rd_en),
    .q_addr    (outq_rd_addr),
    .q_rdata   (outq_rd_data),
    .commit_ptr(commit_ptr),
    .read_ptr  (read_ptr),
    .out_data  (out_data)
  );

  clock_mux u_fwd_clkmux (
    .clk0   (fwd_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(out_clk)
  );


  // SPI and registers
  logic        spi_clk;
  logic        reg_req;
  logic        reg_we;
  logic [14:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [3:0]  fifo_overflow;

  clock_mux u_spi_clkmux (
    .clk0   (spi_sclk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  spi_slave u_spi (
    .sclk      (spi_clk),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk       (core_clk),
    .core_rst_n(core_rst_n),
    .core_req  (reg_req),
    .core_we   (reg_we),
    .core_addr (reg_addr),
    .core_wdata(reg_wdata),
    .core_done (reg_done),
    .core_rdata(reg_rdata)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_overflow_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (link_overflow),
    .q    (fifo_overflow)
  );

  reg_bank #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (reg_req),
    .we           (reg_we),
    .addr         (reg_addr),
    .wdata        (reg_wdata),
    .done         (reg_done),
    .rdata        (reg_rdata),
    .cal_req      (spi_cal_req),
    .cal_we       (spi_cal_we),
    .cal_addr     (spi_cal_addr),
    .cal_wdata    (spi_cal_wdata),
    .cal_done     (spi_cal_done),
    .cal_rdata    (spi_cal_rdata),
    .ctx_req      (spi_ctx_req),
    .ctx_we       (spi_ctx_we),
    .ctx_addr     (spi_ctx_addr),
    .ctx_wdata    (spi_ctx_wdata),
    .ctx_done     (spi_ctx_done),
    .ctx_refused  (spi_ctx_refused),
    .ctx_rdata    (spi_ctx_rdata),
    .lane_enable  (lane_enable),
    .cm_window    (cm_window),
    .init_done    (eng_init_done),
    .engine_idle  (eng_idle),
    .lane_reset   (lane_reset),
    .fifo_overflow(fifo_overflow),
    .event_count  (event_count),
    .frame_error  (frame_error),
    .overrun      (overrun),
    .window_error (window_error),
    .drop_valid   (drop_valid),
    .drop_count   (drop_count),
    .restart_interval(restart_interval),
    .restart_request (restart_request),
    .restart_pending (restart_pending)
  );

endmodule
