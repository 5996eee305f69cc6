// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  integer chain_first [0:7];
  integer chain_length [0:7];

  `include "scan_probes.vh"

  // The first LONGEST cycles flush the unknown start state, because while a
  // flop that selects a clock mux is still unknown the simulation can corrupt
  // shift data that no chip would.
  localparam integer FLUSH = LONGEST;
  localparam integer CYCLES = FLUSH + 2 * LONGEST + 64;
  localparam integer WINDOW = 128;

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b1;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
  reg         spi_cs_n = 1'b1;
  reg         spi_sck = 1'b0;
  reg         pclk_in = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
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

  // heads are inputs in test mode
  assign spi_io = scan_in[3:0];
  assign flash_io = scan_in[7:4];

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

  reg [CYCLES-1:0] sent [0:7];
  reg [CYCLES-1:0] seen [0:7];
  reg [FLOPS-1:0]  level_high;
  reg [FLOPS-1:0]  level_low;
  reg [FLOPS-1:0]  high_now;
  reg [FLOPS-1:0]  low_now;
  reg [FLOPS-1:0]  irregular;
  reg [FLOPS-1:0]  reset_level;
  reg [FLOPS-1:0]  enable_level;
  reg [FLOPS-1:0]  blocked;
  reg [30:0]       lfsr [0:7];
  integer          expected [0:7];
  integer          falling [0:7];
  integer          unclocked [0:7];
  integer          held [0:7];
  integer          cycle;
  integer          chain;
  integer          index;
  integer          half;
  integer          delay;
  integer          measured;
  integer          compared;
  integer          mismatches;
  integer          unknown;
  integer          early_unknown;
  integer          failures;
  reg              match;
  reg              good;
  string           delay_text;

  initial begin
    failures = 0;
    blocked = {FLOPS{1'b0}};
    irregular = {FLOPS{1'b0}};
    for (chain = 0; chain < 8; chain = chain + 1)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;

    // hold spi_cs_n low on request, as a diagnostic outside the test procedure
    if ($test$plusargs("spi_cs_n_low"))
      spi_cs_n = 1'b0;
    $display("scan_shift: shift mode, %0d chains, %0d flops, %0d cycles at 40 ns with %0d to flush, spi_cs_n %b",
             8, FLOPS, CYCLES, FLUSH, spi_cs_n);
    #20;

    // shift pseudo-random bits through every chain
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      clk_core = 1'b1;
      #5;
      if (cycle >= FLUSH)
        read_clk_pins(high_now);
      #5;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], scan_in[chain]};
        sent[chain][cycle] = scan_in[chain];
      end
      #10;
      clk_core = 1'b0;
      #5;

      // mark flops whose clock, reset or scan enable leaves shift after the flush
      if (cycle >= FLUSH) begin
        read_clk_pins(low_now);
        read_reset_b_pins(reset_level);
        read_sce_pins(enable_level);
        if (cycle == FLUSH) begin
          level_high = high_now;
          level_low = low_now;
        end
        irregular = irregular | (high_now ^ level_high) | (low_now ^ level_low);
        blocked = blocked | ~reset_level | ~enable_level | (reset_level ^ reset_level) | (enable_level ^ enable_level);
      end
      #10;
      for (chain = 0; chain < 8; chain = chain + 1)
        seen[chain][cycle] = disp_rgb[chain];
      if (cycle % 500 == 499) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush;
      end
      #5;
    end

    // derive the stages of each chain from the clock phase of its flops
    for (chain = 0; chain < 8; chain = chain + 1) begin
      half = 0;
      falling[chain] = 0;
      unclocked[chain] = 0;
      held[chain] = 0;
      for (index = chain_first[chain]; index < chain_first[chain] + chain_length[chain]; index = index + 1) begin
        if (irregular[index] !== 1'b0) begin
          half = half + 2;
          unclocked[chain] = unclocked[chain] + 1;
          if (unclocked[chain] <= 3)
            $display("scan_shift: chain %0d flop %0d %0s has no steady clock", chain, index - chain_first[chain], flop_name(index));
        end else if (level_high[index] === 1'b1 && level_low[index] === 1'b0) begin
          half = (half % 2 == 0) ? half + 2 : half + 1;
        end else if (level_high[index] === 1'b0 && level_low[index] === 1'b1) begin
          half = (half % 2 == 1) ? half + 2 : half + 1;
          falling[chain] = falling[chain] + 1;
        end else begin
          half = half + 2;
          unclocked[chain] = unclocked[chain] + 1;
          if (unclocked[chain] <= 3)
            $display("scan_shift: chain %0d flop %0d %0s has no clock edge", chain, index - chain_first[chain], flop_name(index));
        end
        if (blocked[index] !== 1'b0) begin
          held[chain] = held[chain] + 1;
          if (held[chain] <= 3)
            $display("scan_shift: chain %0d flop %0d %0s left shift (reset or scan enable)", chain, index - chain_first[chain], flop_name(index));
        end
      end
      expected[chain] = half / 2;
    end

    // compare each output with its input delayed by the expected stages
    for (chain = 0; chain < 8; chain = chain + 1) begin
      compared = 0;
      mismatches = 0;
      unknown = 0;
      early_unknown = 0;
      for (cycle = expected[chain]; cycle < FLUSH + expected[chain]; cycle = cycle + 1)
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
          early_unknown = early_unknown + 1;
      for (cycle = FLUSH + expected[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        compared = compared + 1;
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
          unknown = unknown + 1;
        else if (seen[chain][cycle] !== sent[chain][cycle - expected[chain]])
          mismatches = mismatches + 1;
      end

      // find the delay the netlist really has
      measured = -1;
      for (delay = 0; delay <= CYCLES - FLUSH - WINDOW && measured < 0; delay = delay + 1) begin
        match = 1'b1;
        for (cycle = FLUSH + delay; cycle < CYCLES && match; cycle = cycle + 1)
          if (seen[chain][cycle] !== sent[chain][cycle - delay])
            match = 1'b0;
        if (match)
          measured = delay;
      end
      if (measured < 0)
        delay_text = "none";
      else
        delay_text = $sformatf("%0d", measured);

      good = mismatches == 0 && unknown == 0 && unclocked[chain] == 0 && held[chain] == 0 && compared >= WINDOW && measured == expected[chain];
      if (!good)
        failures = failures + 1;
      $display("scan_shift: chain %0d to disp_rgb[%0d]: %0d flops, %0d falling edge, %0d unclocked, %0d out of shift, stages expected %0d measured %0s, %0d bits compared, %0d mismatches, %0d unknown (%0d while flushing), %0s",
               chain, chain, chain_length[chain], falling[chain], unclocked[chain], held[chain],
               expected[chain], delay_text, compared, mismatches, unknown, early_unknown, good ? "ok" : "MISMATCH");
    end

    if (failures == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL (%0d chains)", failures);
    $finish;
  end

endmodule
