// SPI mode 0 master, 100 ns clock, 56-bit transfers
`timescale 1ns / 1ps

package kumara_spi_pkg;
  import kumara_tb_pkg::*;

  class spi_driver;
    localparam real HALF_NS = 50.0;
    localparam real MOSI_DELAY_NS = 20.0;
    localparam int  BITS = 56;

    virtual kumara_pins pins;
    virtual kumara_outputs outputs;
    real gap_ns;
    bit  busy;
    bit  abort_request;
    real cs_rose_at;
    real started_at;

    function new(input virtual kumara_pins bench_pins, input virtual kumara_outputs chip_outputs);
      pins = bench_pins;
      outputs = chip_outputs;
      gap_ns = 200.0;
      busy = 0;
      abort_request = 0;
      cs_rose_at = 0.0;
      started_at = 0.0;
      pins.spi_sclk = 1'b0;
      pins.spi_cs_n = 1'b0;
      pins.spi_mosi = 1'b0;
    endfunction

    // spi_cs_n starts low and rises at 20 ns, so the SPI clear sees an edge even in two-state simulation
    task power_up();
      #20;
      pins.spi_cs_n = 1'b1;
      cs_rose_at = $realtime;
    endtask

    function real ready_at();
      return cs_rose_at + gap_ns;
    endfunction

    // Waits, but gives up within 50 ns after a reset cuts the transfer short. Every reset lasts at least
    // 60 ns, so the transfer has ended before rst_n rises, and each bit needs only one or two wake-ups.
    task pause(input real length);
      real deadline = $realtime + length;
      real step;

      while (!abort_request && $realtime < deadline - 0.0005) begin
        step = deadline - $realtime;
        #((step > 50.0) ? 50.0 : step);
      end
    endtask

    // Bit 55 is read (1) or write (0), then 15 address bits, 8 turnaround bits and 32 data bits.
    // Bit i is sampled on the rising edge 50 + 100 i ns after spi_cs_n falls.
    task transfer(input bit read, input logic [14:0] address, input logic [31:0] wdata, input int bits,
                  output logic [31:0] rdata, output bit completed);
      logic [55:0] command = {read, address, 8'h00, wdata};

      while (busy)
        #10;
      busy = 1;
      rdata = '0;
      completed = 0;
      if ($realtime < ready_at())
        #(ready_at() - $realtime);

      started_at = $realtime;
      pins.spi_cs_n = 1'b0;
      pins.spi_mosi = command[55];
      pause(HALF_NS);
      for (int i = 0; i < bits && !abort_request; i++) begin
        pins.spi_sclk = 1'b1;
        if (i >= 24)
          rdata[55 - i] = outputs.spi_miso;
        else if (outputs.spi_miso !== 1'b0)
          board.fail($sformatf("spi_miso is %b in bit %0d of a transfer to 0x%04h", outputs.spi_miso, 55 - i, address));
        if (i == BITS - 1) begin
          completed = 1;
          if (!read)
            board.spi_write_done(address, wdata, $realtime);
        end
        pause(HALF_NS);
        pins.spi_sclk = 1'b0;
        if (i == bits - 1)
          break;
        pause(MOSI_DELAY_NS);
        pins.spi_mosi = command[54 - i];
        pause(HALF_NS - MOSI_DELAY_NS);
      end
      pause(MOSI_DELAY_NS);

      pins.spi_sclk = 1'b0;
      pins.spi_cs_n = 1'b1;
      pins.spi_mosi = 1'b0;
      cs_rose_at = $realtime;
      busy = 0;
    endtask
  endclass

endpackage
