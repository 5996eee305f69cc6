// GRANULITE-TCR chip

module granulite_chip (
  input  wire clk_core,
  input  wire rst_n,
  input  wire spi_sck,
  input  wire spi_cs_n,
  inout  wire [3:0] spi_io,
  output wire flash_sck,
  output wire flash_cs_n,
  inout  wire [3:0] flash_io,
  output wire [15:0] disp_rgb,
  output wire disp_pclk,
  output wire disp_hsync,
  output wire disp_vsync,
  output wire disp_de,
  input  wire pclk_in,
  output wire irq,
  input  wire test_mode,
  input  wire scan_en
);

  wire core_clk_core;
  wire core_rst_n;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_pclk_in;
  wire core_test_mode;
  wire core_scan_en;
  wire [3:0] spi_io_in;
  wire [3:0] spi_io_out;
  wire [3:0] spi_io_oe;
  wire [3:0] flash_io_in;
  wire [3:0] flash_io_out;
  wire [3:0] flash_io_oe;
  wire core_flash_sck;
  wire core_flash_cs_n;
  wire [15:0] core_disp_rgb;
  wire core_disp_pclk;
  wire core_disp_hsync;
  wire core_disp_vsync;
  wire core_disp_de;
  wire core_irq;

  sg13g2_IOPadIOVss u_pad_iovss_w ();

  sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  sg13g2_IOPadVss u_pad_vss_w0 ();

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadInOut16mA u_pad_spi_io_0 (
    .pad(spi_io[0]),
    .c2p(spi_io_out[0]),
    .c2p_en(spi_io_oe[0]),
    .p2c(spi_io_in[0])
  );

  sg13g2_IOPadInOut16mA u_pad_spi_io_1 (
    .pad(spi_io[1]),
    .c2p(spi_io_out[1]),
    .c2p_en(spi_io_oe[1]),
    .p2c(spi_io_in[1])
  );

  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  sg13g2_IOPadVss u_pad_vss_w1 ();

  sg13g2_IOPadInOut16mA u_pad_spi_io_2 (
    .pad(spi_io[2]),
    .c2p(spi_io_out[2]),
    .c2p_en(spi_io_oe[2]),
    .p2c(spi_io_in[2])
  );

  sg13g2_IOPadInOut16mA u_pad_spi_io_3 (
    .pad(spi_io[3]),
    .c2p(spi_io_out[3]),
    .c2p_en(spi_io_oe[3]),
    .p2c(spi_io_in[3])
  );

  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  sg13g2_IOPadIOVss u_pad_iovss_n ();

  sg13g2_IOPadOut16mA u_pad_flash_sck (
    .pad(flash_sck),
    .c2p(core_flash_sck)
  );

  sg13g2_IOPadOut16mA u_pad_flash_cs_n (
    .pad(flash_cs_n),
    .c2p(core_flash_cs_n)
  );

  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  sg13g2_IOPadVss u_pad_vss_n0 ();

  sg13g2_IOPadInOut16mA u_pad_flash_io_0 (
    .pad(flash_io[0]),
    .c2p(flash_io_out[0]),
    .c2p_en(flash_io_oe[0]),
    .p2c(flash_io_in[0])
  );

  sg13g2_IOPadInOut16mA u_pad_flash_io_1 (
    .pad(flash_io[1]),
    .c2p(flash_io_out[1]),
    .c2p_en(flash_io_oe[1]),
    .p2c(flash_io_in[1])
  );

  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  sg13g2_IOPadVss u_pad_vss_n1 ();

  sg13g2_IOPadInOut16mA u_pad_flash_io_2 (
    .pad(flash_io[2]),
    .c2p(flash_io_out[2]),
    .c2p_en(flash_io_oe[2]),
    .p2c(flash_io_in[2])
  );

  sg13g2_IOPadInOut16mA u_pad_flash_io_3 (
    .pad(flash_io[3]),
    .c2p(flash_io_out[3]),
    .c2p_en(flash_io_oe[3]),
    .p2c(flash_io_in[3])
  );

  sg13g2_IOPadVdd u_pad_vdd_n2 ();

  sg13g2_IOPadVss u_pad_vss_n2 ();

  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  sg13g2_IOPadIOVss u_pad_iovss_e ();

  sg13g2_IOPadOut16mA u_pad_disp_rgb_9 (
    .pad(disp_rgb[9]),
    .c2p(core_disp_rgb[9])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_10 (
    .pad(disp_rgb[10]),
    .c2p(core_disp_rgb[10])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_11 (
    .pad(disp_rgb[11]),
    .c2p(core_disp_rgb[11])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_12 (
    .pad(disp_rgb[12]),
    .c2p(core_disp_rgb[12])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_13 (
    .pad(disp_rgb[13]),
    .c2p(core_disp_rgb[13])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_14 (
    .pad(disp_rgb[14]),
    .c2p(core_disp_rgb[14])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_15 (
    .pad(disp_rgb[15]),
    .c2p(core_disp_rgb[15])
  );

  sg13g2_IOPadOut16mA u_pad_disp_de (
    .pad(disp_de),
    .c2p(core_disp_de)
  );

  sg13g2_IOPadOut16mA u_pad_disp_vsync (
    .pad(disp_vsync),
    .c2p(core_disp_vsync)
  );

  sg13g2_IOPadOut16mA u_pad_disp_hsync (
    .pad(disp_hsync),
    .c2p(core_disp_hsync)
  );

  sg13g2_IOPadOut16mA u_pad_disp_pclk (
    .pad(disp_pclk),
    .c2p(core_disp_pclk)
  );

  sg13g2_IOPadIn u_pad_pclk_in (
    .pad(pclk_in),
    .p2c(core_pclk_in)
  );

  sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  sg13g2_IOPadIOVss u_pad_iovss_s ();

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_0 (
    .pad(disp_rgb[0]),
    .c2p(core_disp_rgb[0])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_1 (
    .pad(disp_rgb[1]),
    .c2p(core_disp_rgb[1])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_2 (
    .pad(disp_rgb[2]),
    .c2p(core_disp_rgb[2])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_3 (
    .pad(disp_rgb[3]),
    .c2p(core_disp_rgb[3])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_4 (
    .pad(disp_rgb[4]),
    .c2p(core_disp_rgb[4])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_5 (
    .pad(disp_rgb[5]),
    .c2p(core_disp_rgb[5])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_6 (
    .pad(disp_rgb[6]),
    .c2p(core_disp_rgb[6])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_7 (
    .pad(disp_rgb[7]),
    .c2p(core_disp_rgb[7])
  );

  sg13g2_IOPadOut16mA u_pad_disp_rgb_8 (
    .pad(disp_rgb[8]),
    .c2p(core_disp_rgb[8])
  );

  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  granulite_core u_core (
    .clk_core(core_clk_core),
    .rst_n(core_rst_n),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_io_in(spi_io_in),
    .spi_io_out(spi_io_out),
    .spi_io_oe(spi_io_oe),
    .flash_sck(core_flash_sck),
    .flash_cs_n(core_flash_cs_n),
    .flash_io_in(flash_io_in),
    .flash_io_out(flash_io_out),
    .flash_io_oe(flash_io_oe),
    .disp_rgb(core_disp_rgb),
    .disp_pclk(core_disp_pclk),
    .disp_hsync(core_disp_hsync),
    .disp_vsync(core_disp_vsync),
    .disp_de(core_disp_de),
    .pclk_in(core_pclk_in),
    .irq(core_irq),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en)
  );

endmodule
