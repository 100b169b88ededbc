// Two-port 256x32 SRAM with registered read data on both ports.
// A read issued in cycle k is valid on rdata from cycle k+2 until the next read on that port.
module sram_dp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_en),
    .A_WEN      (a_we),
    .A_REN      (a_en & ~a_we),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (32'h0),
    .A_BIST_BM  (32'h0),
    .B_CLK      (clk),
    .B_MEN      (b_en),
    .B_WEN      (b_we),
    .B_REN      (b_en & ~b_we),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN (32'h0),
    .B_BIST_BM  (32'h0)
  );

  // read data registers beside the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      a_read_q <= a_en & ~a_we;
      b_read_q <= b_en & ~b_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else if (a_read_q) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else if (b_read_q) begin
      b_rdata <= b_dout;
    end
  end

endmodule
