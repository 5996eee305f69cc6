// Reset from unknown state bench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF = 4.855;
  localparam real PIXEL_HALF = 50.0;
  localparam integer RESET_CYCLES = 64;
  localparam integer RUN_CYCLES = 10000;
  localparam integer CONTROLS = 15;

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_sck = 1'b0;
  reg         pclk_in = 1'b0;
  wire [15:0] disp_rgb;
  wire [3:0]  flash_io;
  wire [3:0]  spi_io;
  wire        disp_de;
  wire        disp_hsync;
  wire        disp_pclk;
  wire        disp_vsync;
  wire        flash_cs_n;
  wire        flash_sck;
  wire        irq;

  // spi_io and flash_io are left undriven, so a released pad floats to Z
  granulite_chip dut (
    .clk_core   (clk_core),
    .disp_de    (disp_de),
    .disp_hsync (disp_hsync),
    .disp_pclk  (disp_pclk),
    .disp_vsync (disp_vsync),
    .flash_cs_n (flash_cs_n),
    .flash_sck  (flash_sck),
    .irq        (irq),
    .pclk_in    (pclk_in),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .spi_cs_n   (spi_cs_n),
    .spi_sck    (spi_sck),
    .test_mode  (test_mode),
    .disp_rgb   (disp_rgb),
    .flash_io   (flash_io),
    .spi_io     (spi_io)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(PIXEL_HALF) pclk_in = ~pclk_in;

  // gather the control outputs and pad enables
  wire [3:0] spi_enable = {dut.u_pad_spi_io_3.c2p_en, dut.u_pad_spi_io_2.c2p_en,
                           dut.u_pad_spi_io_1.c2p_en, dut.u_pad_spi_io_0.c2p_en};
  wire [3:0] flash_enable = {dut.u_pad_flash_io_3.c2p_en, dut.u_pad_flash_io_2.c2p_en,
                             dut.u_pad_flash_io_1.c2p_en, dut.u_pad_flash_io_0.c2p_en};
  wire [CONTROLS-1:0] controls = {flash_enable, spi_enable, irq, flash_sck, flash_cs_n,
                                  disp_de, disp_vsync, disp_hsync, disp_pclk};

  function automatic [8*16-1:0] control_name(input integer index);
    case (index)
      0: control_name = "disp_pclk";
      1: control_name = "disp_hsync";
      2: control_name = "disp_vsync";
      3: control_name = "disp_de";
      4: control_name = "flash_cs_n";
      5: control_name = "flash_sck";
      6: control_name = "irq";
      7: control_name = "spi_io[0] oe";
      8: control_name = "spi_io[1] oe";
      9: control_name = "spi_io[2] oe";
      10: control_name = "spi_io[3] oe";
      11: control_name = "flash_io[0] oe";
      12: control_name = "flash_io[1] oe";
      13: control_name = "flash_io[2] oe";
      14: control_name = "flash_io[3] oe";
      default: control_name = "?";
    endcase
  endfunction

  reg         checking = 1'b0;
  integer     unknown [0:CONTROLS-1];
  real        first_unknown [0:CONTROLS-1];
  integer     pad_unknown [0:7];
  integer     pad_driven [0:7];
  integer     samples = 0;
  integer     index;
  integer     cycle;
  integer     failures;
  reg   [7:0] pads;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = -1.0;
    end
    for (index = 0; index < 8; index = index + 1) begin
      pad_unknown[index] = 0;
      pad_driven[index] = 0;
    end
  end

  // sample every nanosecond after the release
  always #1 begin
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index] = unknown[index] + 1;
        end
      end
      pads = {flash_io, spi_io};
      for (index = 0; index < 8; index = index + 1) begin
        if (pads[index] === 1'bx)
          pad_unknown[index] = pad_unknown[index] + 1;
        else if (pads[index] !== 1'bz)
          pad_driven[index] = pad_driven[index] + 1;
      end
    end
  end

  initial begin
    $display("reset_x: func mode, clk_core 9.71 ns, pclk_in 100 ns, spi_cs_n high, every flop unknown");

    // hold reset with the clocks running
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    $display("reset_x: at the end of reset: controls %b (flash oe, spi oe, irq, flash_sck, flash_cs_n, de, vsync, hsync, pclk), spi_io %b, flash_io %b",
             controls, spi_io, flash_io);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_x: rst_n released at %0.2f ns after %0d core cycles", $realtime, RESET_CYCLES);
    $fflush;

    // run and watch the controls
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(posedge clk_core);
      if (cycle % 500 == 499) begin
        $display("reset_x: cycle %0d of %0d after the release", cycle + 1, RUN_CYCLES);
        $fflush;
      end
    end
    checking = 1'b0;
    $display("reset_x: at the end: controls %b, spi_io %b, flash_io %b", controls, spi_io, flash_io);

    failures = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] != 0)
        failures = failures + 1;
      $display("reset_x: %0s: %0d unknown samples of %0d%0s", control_name(index), unknown[index], samples,
               unknown[index] != 0 ? ", UNKNOWN" : "");
      if (unknown[index] != 0)
        $display("reset_x: %0s first unknown at %0.2f ns", control_name(index), first_unknown[index]);
    end
    for (index = 0; index < 8; index = index + 1) begin
      if (pad_unknown[index] != 0)
        failures = failures + 1;
      $display("reset_x: pad %0s[%0d]: %0d unknown, %0d driven, %0d released samples",
               index < 4 ? "spi_io" : "flash_io", index % 4, pad_unknown[index], pad_driven[index],
               samples - pad_unknown[index] - pad_driven[index]);
    end
    $display("reset_x: %0d core cycles after the release, %0d samples", RUN_CYCLES, samples);
    if (failures == 0)
      $display("reset_x: PASS");
    else
      $display("reset_x: FAIL (%0d signals unknown)", failures);
    $finish;
  end

endmodule
