// Calibration SRAM arbiter for two lanes and the SPI port.
// The lanes share the SRAM round-robin and SPI takes any cycle they leave free. A lane asks at most
// every other cycle, but two lanes can still fill every cycle, so an SPI request that has waited two
// cycles takes the third. Read data and the done pulse come back three cycles after the grant.
module cal_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_req,
  input  logic [6:0]  a_strip,
  output logic        a_gnt,
  output logic        a_rvalid,
  output logic [31:0] a_rdata,

  input  logic        b_req,
  input  logic [6:0]  b_strip,
  output logic        b_gnt,
  output logic        b_rvalid,
  output logic [31:0] b_rdata,

  input  logic        spi_req,
  input  logic        spi_we,
  input  logic [7:0]  spi_addr,
  input  logic [31:0] spi_wdata,
  output logic        spi_done,
  output logic [31:0] spi_rdata,

  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  logic       spi_gnt;
  logic       spi_waiting;
  logic       spi_busy;
  logic [1:0] spi_wait;
  logic       prefer_a;
  logic [2:0] a_pipe;
  logic [2:0] b_pipe;
  logic [2:0] spi_pipe;

  // grants
  assign spi_busy    = |spi_pipe;
  assign spi_waiting = spi_req & ~spi_busy;
  assign spi_gnt     = spi_waiting & (spi_wait[1] | ~(a_req | b_req));
  assign a_gnt       = ~spi_gnt & a_req & (~b_req | prefer_a);
  assign b_gnt       = ~spi_gnt & b_req & (~a_req | ~prefer_a);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_wait <= '0;
      prefer_a <= 1'b1;
    end else begin
      if (spi_waiting && !spi_gnt) begin
        spi_wait <= spi_wait + {1'b0, ~spi_wait[1]};
      end else begin
        spi_wait <= '0;
      end
      if (a_gnt) begin
        prefer_a <= 1'b0;
      end else if (b_gnt) begin
        prefer_a <= 1'b1;
      end
    end
  end

  // SRAM request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en    <= 1'b0;
      ram_we    <= 1'b0;
      ram_addr  <= '0;
      ram_wdata <= '0;
    end else begin
      ram_en <= spi_gnt | a_gnt | b_gnt;
      ram_we <= spi_gnt & spi_we;
      if (spi_gnt) begin
        ram_addr <= spi_addr;
      end else if (a_gnt) begin
        ram_addr <= {1'b0, a_strip};
      end else if (b_gnt) begin
        ram_addr <= {1'b1, b_strip};
      end
      if (spi_gnt && spi_we) begin
        ram_wdata <= spi_wdata;
      end
    end
  end

  // return pipes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pipe   <= '0;
      b_pipe   <= '0;
      spi_pipe <= '0;
    end else begin
      a_pipe   <= {a_pipe[1:0], a_gnt};
      b_pipe   <= {b_pipe[1:0], b_gnt};
      spi_pipe <= {spi_pipe[1:0], spi_gnt};
    end
  end

  assign a_rvalid  = a_pipe[2];
  assign b_rvalid  = b_pipe[2];
  assign spi_done  = spi_pipe[2];
  assign a_rdata   = ram_rdata;
  assign b_rdata   = ram_rdata;
  assign spi_rdata = ram_rdata;

endmodule
