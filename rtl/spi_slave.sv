// Mode 0 SPI slave with its crossing into the core clock domain.
// The shift logic is cleared while spi_cs_n is high and counts the 56 bits of a
// transfer. A read is passed on after bit 40 and a write after bit 0, each by
// toggling a request over held words, and the core answers with an acknowledge
// toggle and a held read word that is loaded before data bit 31.
module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [14:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // transfer clear
  // In test mode only rst_n may clear, so an idle spi_cs_n cannot hold the scan flops.
  logic clear_n;

  assign clear_n = test_mode ? rst_n : (rst_n & ~cs_n);

  // receive side
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic        is_read;
  logic        req_toggle;
  logic        held_we;
  logic [14:0] held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge sclk or negedge clear_n) begin
    if (!clear_n) begin
      bit_count <= '0;
      shift_in  <= '0;
      is_read   <= 1'b0;
    end else begin
      shift_in <= {shift_in[29:0], mosi};
      if (bit_count != 6'd56) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        is_read <= mosi;
      end
    end
  end

  // Request toggle and held words survive spi_cs_n, because the core reads them after the transfer.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      held_we    <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else begin
      if (bit_count == 6'd15) begin
        held_addr <= {shift_in[13:0], mosi};
        if (is_read) begin
          held_we    <= 1'b0;
          req_toggle <= ~req_toggle;
        end
      end
      if (bit_count == 6'd55 && !is_read) begin
        held_we    <= 1'b1;
        held_wdata <= {shift_in, mosi};
        req_toggle <= ~req_toggle;
      end
    end
  end

  // transmit side
  logic        ack_toggle;
  logic        ack_synced;
  logic [31:0] held_rdata;
  logic [30:0] shift_out;
  logic        answered;

  sync_2ff u_ack_sync (
    .clk  (sclk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_synced)
  );

  assign answered = (ack_synced == req_toggle);

  // An unanswered read sends all ones, so a late core shows up as 0xFFFFFFFF.
  always_ff @(negedge sclk or negedge clear_n) begin
    if (!clear_n) begin
      miso      <= 1'b0;
      shift_out <= '0;
    end else if (is_read && bit_count == 6'd24) begin
      {miso, shift_out} <= answered ? held_rdata : 32'hFFFF_FFFF;
    end else if (is_read && bit_count > 6'd24 && bit_count < 6'd56) begin
      {miso, shift_out} <= {shift_out, 1'b0};
    end else begin
      miso <= 1'b0;
    end
  end

  // core side
  logic req_synced;
  logic req_seen;
  logic busy;
  logic ack_due;

  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (req_toggle),
    .q    (req_synced)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen   <= 1'b0;
      busy       <= 1'b0;
      ack_due    <= 1'b0;
      ack_toggle <= 1'b0;
      core_req   <= 1'b0;
      core_we    <= 1'b0;
      core_addr  <= '0;
      core_wdata <= '0;
      held_rdata <= '0;
    end else begin
      core_req <= 1'b0;
      ack_due  <= 1'b0;
      if (!busy && req_synced != req_seen) begin
        req_seen   <= req_synced;
        busy       <= 1'b1;
        core_req   <= 1'b1;
        core_we    <= held_we;
        core_addr  <= held_addr;
        core_wdata <= held_wdata;
      end
      if (busy && core_done) begin
        busy       <= 1'b0;
        ack_due    <= 1'b1;
        held_rdata <= core_rdata;
      end
      // The acknowledge trails the read word by one cycle, so the word is settled when the SPI side sees it.
      if (ack_due) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

endmodule
