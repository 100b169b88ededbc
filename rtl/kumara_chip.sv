// Kumara-SCC chip with its pad ring
module kumara_chip #(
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

  // core side of the pads
  logic       p2c_lnk0_clk;
  logic       p2c_lnk0_frame;
  logic [4:0] p2c_lnk0_data;
  logic       p2c_lnk1_clk;
  logic       p2c_lnk1_frame;
  logic [4:0] p2c_lnk1_data;
  logic       p2c_lnk2_clk;
  logic       p2c_lnk2_frame;
  logic [4:0] p2c_lnk2_data;
  logic       p2c_lnk3_clk;
  logic       p2c_lnk3_frame;
  logic [4:0] p2c_lnk3_data;
  logic       c2p_out_clk;
  logic [5:0] c2p_out_data;
  logic       p2c_spi_sclk;
  logic       p2c_spi_cs_n;
  logic       p2c_spi_mosi;
  logic       c2p_spi_miso;
  logic       p2c_core_clk;
  logic       p2c_rst_n;
  logic       p2c_test_mode;
  logic       p2c_scan_en;

  // west edge: links 0 and 1
  sg13g2_IOPadIn u_pad_lnk0_clk (
    .pad(lnk0_clk),
    .p2c(p2c_lnk0_clk)
  );

  sg13g2_IOPadIn u_pad_lnk0_frame (
    .pad(lnk0_frame),
    .p2c(p2c_lnk0_frame)
  );

  sg13g2_IOPadIn u_pad_lnk0_data_0 (
    .pad(lnk0_data[0]),
    .p2c(p2c_lnk0_data[0])
  );

  sg13g2_IOPadIn u_pad_lnk0_data_1 (
    .pad(lnk0_data[1]),
    .p2c(p2c_lnk0_data[1])
  );

  sg13g2_IOPadIn u_pad_lnk0_data_2 (
    .pad(lnk0_data[2]),
    .p2c(p2c_lnk0_data[2])
  );

  sg13g2_IOPadIn u_pad_lnk0_data_3 (
    .pad(lnk0_data[3]),
    .p2c(p2c_lnk0_data[3])
  );

  sg13g2_IOPadIn u_pad_lnk0_data_4 (
    .pad(lnk0_data[4]),
    .p2c(p2c_lnk0_data[4])
  );

  sg13g2_IOPadIn u_pad_lnk1_clk (
    .pad(lnk1_clk),
    .p2c(p2c_lnk1_clk)
  );

  sg13g2_IOPadIn u_pad_lnk1_frame (
    .pad(lnk1_frame),
    .p2c(p2c_lnk1_frame)
  );

  sg13g2_IOPadIn u_pad_lnk1_data_0 (
    .pad(lnk1_data[0]),
    .p2c(p2c_lnk1_data[0])
  );

  sg13g2_IOPadIn u_pad_lnk1_data_1 (
    .pad(lnk1_data[1]),
    .p2c(p2c_lnk1_data[1])
  );

  sg13g2_IOPadIn u_pad_lnk1_data_2 (
    .pad(lnk1_data[2]),
    .p2c(p2c_lnk1_data[2])
  );

  sg13g2_IOPadIn u_pad_lnk1_data_3 (
    .pad(lnk1_data[3]),
    .p2c(p2c_lnk1_data[3])
  );

  sg13g2_IOPadIn u_pad_lnk1_data_4 (
    .pad(lnk1_data[4]),
    .p2c(p2c_lnk1_data[4])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  // south edge: links 2 and 3
  sg13g2_IOPadIn u_pad_lnk2_clk (
    .pad(lnk2_clk),
    .p2c(p2c_lnk2_clk)
  );

  sg13g2_IOPadIn u_pad_lnk2_frame (
    .pad(lnk2_frame),
    .p2c(p2c_lnk2_frame)
  );

  sg13g2_IOPadIn u_pad_lnk2_data_0 (
    .pad(lnk2_data[0]),
    .p2c(p2c_lnk2_data[0])
  );

  sg13g2_IOPadIn u_pad_lnk2_data_1 (
    .pad(lnk2_data[1]),
    .p2c(p2c_lnk2_data[1])
  );

  sg13g2_IOPadIn u_pad_lnk2_data_2 (
    .pad(lnk2_data[2]),
    .p2c(p2c_lnk2_data[2])
  );

  sg13g2_IOPadIn u_pad_lnk2_data_3 (
    .pad(lnk2_data[3]),
    .p2c(p2c_lnk2_data[3])
  );

  sg13g2_IOPadIn u_pad_lnk2_data_4 (
    .pad(lnk2_data[4]),
    .p2c(p2c_lnk2_data[4])
  );

  sg13g2_IOPadIn u_pad_lnk3_clk (
    .pad(lnk3_clk),
    .p2c(p2c_lnk3_clk)
  );

  sg13g2_IOPadIn u_pad_lnk3_frame (
    .pad(lnk3_frame),
    .p2c(p2c_lnk3_frame)
  );

  sg13g2_IOPadIn u_pad_lnk3_data_0 (
    .pad(lnk3_data[0]),
    .p2c(p2c_lnk3_data[0])
  );

  sg13g2_IOPadIn u_pad_lnk3_data_1 (
    .pad(lnk3_data[1]),
    .p2c(p2c_lnk3_data[1])
  );

  sg13g2_IOPadIn u_pad_lnk3_data_2 (
    .pad(lnk3_data[2]),
    .p2c(p2c_lnk3_data[2])
  );

  sg13g2_IOPadIn u_pad_lnk3_data_3 (
    .pad(lnk3_data[3]),
    .p2c(p2c_lnk3_data[3])
  );

  sg13g2_IOPadIn u_pad_lnk3_data_4 (
    .pad(lnk3_data[4]),
    .p2c(p2c_lnk3_data[4])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  // east edge: output link and SPI
  sg13g2_IOPadOut30mA u_pad_out_clk (
    .c2p(c2p_out_clk),
    .pad(out_clk)
  );

  sg13g2_IOPadOut30mA u_pad_out_data_0 (
    .c2p(c2p_out_data[0]),
    .pad(out_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_1 (
    .c2p(c2p_out_data[1]),
    .pad(out_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_2 (
    .c2p(c2p_out_data[2]),
    .pad(out_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_3 (
    .c2p(c2p_out_data[3]),
    .pad(out_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_4 (
    .c2p(c2p_out_data[4]),
    .pad(out_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_5 (
    .c2p(c2p_out_data[5]),
    .pad(out_data[5])
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(p2c_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(p2c_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(p2c_spi_mosi)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .c2p(c2p_spi_miso),
    .pad(spi_miso)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();

  // north edge: clock, reset and test
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(p2c_core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(p2c_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(p2c_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(p2c_scan_en)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  kumara_core #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_core (
    .lnk0_clk  (p2c_lnk0_clk),
    .lnk0_frame(p2c_lnk0_frame),
    .lnk0_data (p2c_lnk0_data),
    .lnk1_clk  (p2c_lnk1_clk),
    .lnk1_frame(p2c_lnk1_frame),
    .lnk1_data (p2c_lnk1_data),
    .lnk2_clk  (p2c_lnk2_clk),
    .lnk2_frame(p2c_lnk2_frame),
    .lnk2_data (p2c_lnk2_data),
    .lnk3_clk  (p2c_lnk3_clk),
    .lnk3_frame(p2c_lnk3_frame),
    .lnk3_data (p2c_lnk3_data),
    .out_clk   (c2p_out_clk),
    .out_data  (c2p_out_data),
    .spi_sclk  (p2c_spi_sclk),
    .spi_cs_n  (p2c_spi_cs_n),
    .spi_mosi  (p2c_spi_mosi),
    .spi_miso  (c2p_spi_miso),
    .core_clk  (p2c_core_clk),
    .rst_n     (p2c_rst_n),
    .test_mode (p2c_test_mode),
    .scan_en   (p2c_scan_en)
  );

endmodule
