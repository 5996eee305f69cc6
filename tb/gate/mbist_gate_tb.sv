// Memory BIST exit bench

`timescale 1ns / 1ps

module mbist_gate_tb;

  localparam real CORE_HALF = 4.855;
  localparam real PIXEL_HALF = 50.0;
  localparam integer RESET_CYCLES = 64;
  localparam integer MACROS = 12;
  localparam real IDLE_LIMIT_US = 200.0;
  localparam real RUN_LIMIT_US = 400.0;
  localparam real WATCHDOG_US = 1000.0;

  // register map
  localparam [7:0] REG_ID           = 8'h00;
  localparam [7:0] REG_CONTROL      = 8'h01;
  localparam [7:0] REG_STATUS       = 8'h02;
  localparam [7:0] REG_IRQ_STATUS   = 8'h03;
  localparam [7:0] REG_BIST_CONTROL = 8'h08;
  localparam [7:0] REG_BIST_STATUS  = 8'h09;
  localparam [7:0] REG_BIST_CYCLES  = 8'h0C;
  localparam [7:0] REG_BIST_FAIL    = 8'h10;

  localparam [31:0] CHIP_ID = 32'h4752_4E31;
  localparam [31:0] ENGINE_IDLE = 32'h04;
  localparam [31:0] IRQ_BIST_ENABLE = 32'h04;

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_sck = 1'b0;
  reg         pclk_in = 1'b0;
  reg         host_drive = 1'b0;
  reg  [3:0]  host_data = 4'h0;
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

  // Pull the data lines up, so that a released line reads 1
  assign spi_io = host_drive ? host_data : 4'bz;
  pullup (spi_io[0]);
  pullup (spi_io[1]);
  pullup (spi_io[2]);
  pullup (spi_io[3]);
  pullup (flash_io[0]);
  pullup (flash_io[1]);
  pullup (flash_io[2]);
  pullup (flash_io[3]);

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

  integer core_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  integer errors = 0;

  task error(input string message);
    begin
      errors = errors + 1;
      $display("mbist_gate: ERROR: %0s (at %0.1f ns)", message, $realtime);
    end
  endtask

  // stop a run that hangs in simulated time
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("mbist_gate: watchdog: still running at %0.1f us", $realtime / 1000.0);
    $display("mbist_gate: bench FAIL (watchdog)");
    $finish;
  end

  // drive the host SPI in mode 0, every phase quad, most significant nibble first
  reg  [3:0] spi_out [0:11];
  reg  [3:0] spi_in [0:15];
  real       cs_high_since = -1.0e9;
  real       reset_high_since = 0.0;
  integer    last_edge_cycle = 0;
  integer    clock;
  real       gap;

  // send host_clocks nibbles, then sample spi_io for the rest of the clocks
  task spi_transfer(input integer clocks, input integer host_clocks);
    begin
      gap = cs_high_since + 80.0 - $realtime;
      if (reset_high_since + 100.0 - $realtime > gap)
        gap = reset_high_since + 100.0 - $realtime;
      if (gap > 0.0)
        #(gap);
      spi_cs_n = 1'b0;
      for (clock = 0; clock < clocks; clock = clock + 1) begin
        host_drive = clock < host_clocks;
        host_data = clock < host_clocks ? spi_out[clock] : 4'h0;
        #9;
        if (clock >= host_clocks)
          spi_in[clock - host_clocks] = spi_io;
        #1 spi_sck = 1'b1;
        last_edge_cycle = core_cycles;
        #10 spi_sck = 1'b0;
      end
      host_drive = 1'b0;
      #10 spi_cs_n = 1'b1;
      cs_high_since = $realtime;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    integer index;
    begin
      spi_out[0] = 4'h0;
      spi_out[1] = 4'h1;
      spi_out[2] = address[7:4];
      spi_out[3] = address[3:0];
      for (index = 0; index < 8; index = index + 1)
        spi_out[4 + index] = data[28 - 4 * index +: 4];
      spi_transfer(12, 12);
    end
  endtask

  // read a register, whose dummy clocks must find spi_io released
  task read_register(input [7:0] address, output [31:0] data);
    integer index;
    begin
      spi_out[0] = 4'h0;
      spi_out[1] = 4'h2;
      spi_out[2] = address[7:4];
      spi_out[3] = address[3:0];
      spi_transfer(20, 4);
      for (index = 0; index < 8; index = index + 1) begin
        if (spi_in[index] !== 4'hF)
          error($sformatf("spi_io reads %b in dummy clock %0d of a read of register %02h", spi_in[index], index, address));
        data[28 - 4 * index +: 4] = spi_in[8 + index];
      end
      if (^data === 1'bx)
        error($sformatf("register %02h reads %h with unknown bits", address, data));
    end
  endtask

  function string macro_name(input integer macro);
    if (macro < 8)
      macro_name = $sformatf("tile bank %0d", macro);
    else if (macro == 8)
      macro_name = "display list";
    else if (macro < 11)
      macro_name = $sformatf("render buffer %0d", macro - 9);
    else
      macro_name = "line buffer";
  endfunction

  reg  [31:0] data;
  reg  [11:0] failing;
  real        limit;
  integer     start_cycle;
  integer     pin_cycles;
  integer     mbist_cycles;
  integer     macro;

  initial begin
    $display("mbist_gate: func mode, clk_core %0.2f ns, spi_sck 20 ns, pclk_in %0.0f ns", 2 * CORE_HALF, 2 * PIXEL_HALF);

    // hold reset with the clocks running
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1 rst_n = 1'b1;
    reset_high_since = $realtime;
    $display("mbist_gate: rst_n released at %0.2f ns", $realtime);

    // check that the host reaches the registers
    read_register(REG_ID, data);
    if (data !== CHIP_ID)
      error($sformatf("ID reads %08h, expected %08h", data, CHIP_ID));
    $display("mbist_gate: ID %08h", data);

    // wait for the engine to finish the tile store initialization
    limit = $realtime + IDLE_LIMIT_US * 1000.0;
    read_register(REG_STATUS, data);
    while ((data & ENGINE_IDLE) !== ENGINE_IDLE && $realtime < limit) begin
      #2000;
      read_register(REG_STATUS, data);
    end
    if ((data & ENGINE_IDLE) !== ENGINE_IDLE) begin
      error($sformatf("engine not idle %0.0f us after reset, STATUS %08h", IDLE_LIMIT_US, data));
      $display("mbist_gate: bench FAIL (%0d errors)", errors);
      $finish;
    end
    $display("mbist_gate: engine idle at %0.2f us, STATUS %08h", $realtime / 1000.0, data);
    read_register(REG_BIST_STATUS, data);
    if (data[2:0] !== 3'b000)
      error($sformatf("BIST_STATUS %08h before the start, expected neither busy, done nor refused", data));

    // start MBIST with its interrupt enabled
    write_register(REG_IRQ_STATUS, 32'hF);
    write_register(REG_CONTROL, IRQ_BIST_ENABLE);
    write_register(REG_BIST_CONTROL, 32'h1);
    start_cycle = last_edge_cycle;
    $display("mbist_gate: MBIST started at %0.2f us", $realtime / 1000.0);
    read_register(REG_BIST_STATUS, data);
    if (data[0] !== 1'b1)
      error($sformatf("BIST_STATUS %08h right after the start, expected busy", data));

    // wait for the interrupt and count the core cycles at the pins
    limit = $realtime + RUN_LIMIT_US * 1000.0;
    while (irq !== 1'b1 && $realtime < limit) begin
      @(posedge clk_core);
      if ((core_cycles - start_cycle) % 2000 == 0)
        $display("mbist_gate: %0d core cycles since the start", core_cycles - start_cycle);
    end
    pin_cycles = core_cycles - start_cycle;
    if (irq !== 1'b1) begin
      error($sformatf("no interrupt %0.0f us after the start, irq %b", RUN_LIMIT_US, irq));
      $display("mbist_gate: bench FAIL (%0d errors)", errors);
      $finish;
    end
    $display("mbist_gate: irq at %0.2f us", $realtime / 1000.0);

    // read the results back
    read_register(REG_BIST_STATUS, data);
    $display("mbist_gate: BIST_STATUS %08h", data);
    if (data[2:0] !== 3'b010)
      error($sformatf("BIST_STATUS %08h after the run, expected done only", data));
    failing = data[15:4];
    read_register(REG_BIST_CYCLES, data);
    mbist_cycles = data[15:0];
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      read_register(REG_BIST_FAIL + macro, data);
      if (failing[macro] === 1'b1)
        $display("mbist_gate: macro %0d (%0s) FAIL, first failing address %0d", macro, macro_name(macro), data[9:0]);
      else if (failing[macro] === 1'b0)
        $display("mbist_gate: macro %0d (%0s) pass", macro, macro_name(macro));
      else
        error($sformatf("macro %0d fail flag unknown", macro));
    end

    // The pin count adds the host bridge and the interrupt latency, a few cycles
    $display("mbist_gate: %0d core cycles from the start write to the interrupt", pin_cycles);
    $display("mbist_gate: mbist_cycles %0d", mbist_cycles);
    if (pin_cycles < mbist_cycles || pin_cycles > mbist_cycles + 30)
      error($sformatf("BIST_CYCLES %0d disagrees with %0d cycles seen at the pins", mbist_cycles, pin_cycles));

    if (errors == 0)
      $display("mbist_gate: bench PASS");
    else
      $display("mbist_gate: bench FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
