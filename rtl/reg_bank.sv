// The register bank decodes SPI accesses into registers, calibration words and contexts.
// Register, unmapped and status accesses finish in one cycle, while calibration and
// context accesses are held until their unit answers. The access logic sits behind a
// clock gate that opens on a request, and the status counters run on the free clock.
module reg_bank #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      req,
  input  logic                      we,
  input  logic [14:0]               addr,
  input  logic [31:0]               wdata,
  output logic                      done,
  output logic [31:0]               rdata,
  output logic [1:0]                cal_req,
  output logic                      cal_we,
  output logic [7:0]                cal_addr,
  output logic [31:0]               cal_wdata,
  input  logic [1:0]                cal_done,
  input  logic [63:0]               cal_rdata,
  output logic [NUM_ENGINES-1:0]    ctx_req,
  output logic                      ctx_we,
  output logic [7:0]                ctx_addr,
  output logic [31:0]               ctx_wdata,
  input  logic [NUM_ENGINES-1:0]    ctx_done,
  input  logic [NUM_ENGINES-1:0]    ctx_refused,
  input  logic [NUM_ENGINES*32-1:0] ctx_rdata,
  output logic [3:0]                lane_enable,
  output logic [9:0]                cm_window,
  input  logic [NUM_ENGINES-1:0]    init_done,
  input  logic [NUM_ENGINES-1:0]    engine_idle,
  input  logic [3:0]                lane_reset,
  input  logic [3:0]                fifo_overflow,
  input  logic [15:0]               event_count,
  input  logic [3:0]                frame_error,
  input  logic [3:0]                overrun,
  input  logic [3:0]                window_error,
  input  logic                      drop_valid,
  input  logic [7:0]                drop_count,
  output logic [1:0]                restart_interval,
  output logic                      restart_request,
  input  logic [NUM_ENGINES-1:0]    restart_pending
);

  localparam logic [14:0] ADDR_LANE_ENABLE   = 15'h0800;
  localparam logic [14:0] ADDR_CM_WINDOW     = 15'h0801;
  localparam logic [14:0] ADDR_STATUS        = 15'h0802;
  localparam logic [14:0] ADDR_EVENT_COUNT   = 15'h0803;
  localparam logic [14:0] ADDR_FRAME_ERRORS  = 15'h0804;
  localparam logic [14:0] ADDR_WINDOW_ERRORS = 15'h0805;
  localparam logic [14:0] ADDR_DROPPED       = 15'h0806;
  localparam logic [14:0] ADDR_SPI_REFUSED   = 15'h0807;
  localparam logic [14:0] ADDR_ID            = 15'h0808;
  localparam logic [14:0] ADDR_RESTART       = 15'h0809;
  localparam logic [7:0]  REVISION           = 8'd2;

  // status counters
  logic [3:0][7:0] frame_errors;
  logic [3:0][7:0] window_errors;
  logic [15:0]     dropped;
  logic [15:0]     refused;
  logic [16:0]     dropped_sum;

  assign dropped_sum = {1'b0, dropped} + {9'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped       <= '0;
      refused       <= '0;
      frame_errors  <= '0;
      window_errors <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (frame_error[l] && overrun[l] && frame_errors[l] < 8'hFE) begin
          frame_errors[l] <= frame_errors[l] + 8'd2;
        end else if ((frame_error[l] || overrun[l]) && frame_errors[l] != 8'hFF) begin
          frame_errors[l] <= frame_errors[l] + 8'd1;
        end
        if (window_error[l] && window_errors[l] != 8'hFF) begin
          window_errors[l] <= window_errors[l] + 8'd1;
        end
      end
      if (drop_valid) begin
        dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end
      if ((|ctx_refused) && refused != 16'hFFFF) begin
        refused <= refused + 16'd1;
      end
    end
  end

  // clock gate
  logic gclk;
  logic cal_busy;
  logic ctx_busy;
  logic [NUM_ENGINES-1:0] ctx_pending;
  logic [1:0] cal_pending;

  clock_gate u_cg (
    .clk    (clk),
    .enable (req | cal_busy | ctx_busy | done),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // decode
  logic                   is_cal;
  logic                   is_ctx;
  logic [1:0]             engine;
  logic [NUM_ENGINES-1:0] engine_hit;
  logic [31:0]            status;
  logic [31:0]            register_value;

  assign is_cal   = (addr[14:9] == 6'd0);
  assign is_ctx   = (addr[14:10] == 5'b00001);
  assign engine   = addr[9:8];
  assign cal_we   = we;
  assign cal_addr = addr[7:0];
  assign cal_wdata = wdata;
  assign ctx_we   = we;
  assign ctx_addr = addr[7:0];
  assign ctx_wdata = wdata;

  always_comb begin
    engine_hit = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_hit[e] = is_ctx && (engine == 2'(e));
    end
  end

  always_comb begin
    status = '0;
    status[NUM_ENGINES-1:0]   = init_done;
    status[4 +: NUM_ENGINES]  = engine_idle;
    status[11:8]              = lane_reset;
    status[15:12]             = fifo_overflow;
  end

  logic [3:0] pending_bits;

  always_comb begin
    pending_bits = '0;
    pending_bits[NUM_ENGINES-1:0] = restart_pending;
  end

  always_comb begin
    case (addr)
      ADDR_LANE_ENABLE:   register_value = {28'd0, lane_enable};
      ADDR_CM_WINDOW:     register_value = {22'd0, cm_window};
      ADDR_STATUS:        register_value = status;
      ADDR_EVENT_COUNT:   register_value = {16'd0, event_count};
      ADDR_FRAME_ERRORS:  register_value = frame_errors;
      ADDR_WINDOW_ERRORS: register_value = window_errors;
      ADDR_DROPPED:       register_value = {16'd0, dropped};
      ADDR_SPI_REFUSED:   register_value = {16'd0, refused};
      ADDR_ID:            register_value = {16'h4B53, REVISION, 8'(NUM_ENGINES)};
      ADDR_RESTART:       register_value = {12'd0, pending_bits, 14'd0, restart_interval};
      default:            register_value = '0;
    endcase
  end

  // Each request is dropped in the cycle its unit answers, so the unit never sees it twice.
  assign cal_busy = |cal_pending;
  assign ctx_busy = |ctx_pending;
  assign cal_req  = cal_pending & ~cal_done;
  assign ctx_req  = ctx_pending & ~ctx_done;

  // access sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pending <= '0;
      ctx_pending <= '0;
      done        <= 1'b0;
      rdata       <= '0;
      lane_enable <= 4'hF;
      cm_window   <= 10'd16;
      restart_interval <= 2'd1;
      restart_request  <= 1'b0;
    end else begin
      done <= 1'b0;
      restart_request <= 1'b0;
      if (req) begin
        if (is_cal) begin
          cal_pending[addr[8]] <= 1'b1;
        end else if (|engine_hit) begin
          ctx_pending <= engine_hit;
        end else begin
          done  <= 1'b1;
          rdata <= we ? 32'd0 : register_value;
          if (we && addr == ADDR_LANE_ENABLE) begin
            lane_enable <= wdata[3:0];
          end
          if (we && addr == ADDR_CM_WINDOW) begin
            cm_window <= wdata[9:0];
          end
          // A request leaves the interval alone, so a restart never changes the schedule.
          if (we && addr == ADDR_RESTART) begin
            if (wdata[8]) begin
              restart_request <= 1'b1;
            end else begin
              restart_interval <= wdata[1:0];
            end
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (cal_pending[k] && cal_done[k]) begin
          cal_pending[k] <= 1'b0;
          done           <= 1'b1;
          rdata          <= cal_rdata[k*32 +: 32];
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (ctx_pending[e] && ctx_done[e]) begin
          ctx_pending[e] <= 1'b0;
          done           <= 1'b1;
          rdata          <= ctx_refused[e] ? 32'd0 : ctx_rdata[e*32 +: 32];
        end
      end
    end
  end

endmodule
