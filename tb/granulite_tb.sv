// GRANULITE-TCR top-level testbench

`timescale 1ns / 1ps

module granulite_tb;

  import granulite_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h03;
  localparam logic [7:0] REG_KICK         = 8'h04;
  localparam logic [7:0] REG_SOFT_RESET   = 8'h05;
  localparam logic [7:0] REG_H_TIMING     = 8'h06;
  localparam logic [7:0] REG_V_TIMING     = 8'h07;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST_STATUS  = 8'h09;
  localparam logic [7:0] REG_POOL_STATUS  = 8'h0A;
  localparam logic [7:0] REG_BIST_FAIL    = 8'h10;

  localparam logic [31:0] POOL_RESET = {5'd0, 11'd900, 5'd0, 11'd1016};

  // chip pins
  logic       clk_core;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  wire  [3:0] spi_io;
  wire        flash_sck;
  wire        flash_cs_n;
  wire  [3:0] flash_io;
  wire [15:0] disp_rgb;
  wire        disp_pclk;
  wire        disp_hsync;
  wire        disp_vsync;
  wire        disp_de;
  logic       pclk_in;
  wire        irq;
  logic       test_mode;
  logic       scan_en;

  granulite_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_io     (spi_io),
    .flash_sck  (flash_sck),
    .flash_cs_n (flash_cs_n),
    .flash_io   (flash_io),
    .disp_rgb   (disp_rgb),
    .disp_pclk  (disp_pclk),
    .disp_hsync (disp_hsync),
    .disp_vsync (disp_vsync),
    .disp_de    (disp_de),
    .pclk_in    (pclk_in),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  flash_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .io   (flash_io)
  );

  panel_monitor panel (
    .pclk    (disp_pclk),
    .hsync_n (disp_hsync),
    .vsync_n (disp_vsync),
    .de      (disp_de),
    .rgb     (disp_rgb)
  );

  // host data pins
  logic [3:0] host_data;
  logic       host_drive;

  assign spi_io = host_drive ? host_data : 4'bz;

  // core clock
  real period_ns = 9.71;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  longint core_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // pixel clock, stopped low while pclk_run is clear
  bit pclk_run = 1'b1;

  initial begin
    pclk_in = 1'b0;
    forever begin
      #50;
      pclk_in = pclk_run ? ~pclk_in : 1'b0;
    end
  end

  // error count and result line
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR: %s (at %0t)", message, $time);
    errors++;
  endfunction

  task automatic finish_bench();
    errors += flash.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("bench: %0d errors", errors);
    $error("bench failed");
    $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 200000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0d us", limit_us));
    finish_bench();
  end

  // SPI host, mode 0 at 20 ns, all phases quad
  realtime cs_release_time = 0;
  longint  cs_release_cycle = 0;
  realtime reset_release_time = 0;

  task automatic spi_begin();
    while ($realtime < cs_release_time + 80.0 || $realtime < reset_release_time + 100.0)
      #1;
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_end();
    host_drive = 1'b0;
    #10;
    spi_cs_n = 1'b1;
    cs_release_time = $realtime;
    cs_release_cycle = core_cycles;
  endtask

  task automatic spi_send(logic [3:0] nibble);
    host_drive = 1'b1;
    host_data = nibble;
    #10 spi_sck = 1'b1;
    #10 spi_sck = 1'b0;
  endtask

  task automatic spi_dummy();
    host_drive = 1'b0;
    #10 spi_sck = 1'b1;
    #10 spi_sck = 1'b0;
  endtask

  // Sample just before the rising edge, since the target launches on the previous rising edge
  task automatic spi_receive(output logic [3:0] nibble);
    host_drive = 1'b0;
    #9;
    nibble = spi_io;
    if ($isunknown(nibble))
      fail("SPI read data unknown");
    #1 spi_sck = 1'b1;
    #10 spi_sck = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    spi_begin();
    spi_send(4'h0);
    spi_send(4'h1);
    spi_send(address[7:4]);
    spi_send(address[3:0]);
    for (int i = 7; i >= 0; i--)
      spi_send(data[4*i +: 4]);
    spi_end();
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [3:0] nibble;
    spi_begin();
    spi_send(4'h0);
    spi_send(4'h2);
    spi_send(address[7:4]);
    spi_send(address[3:0]);
    repeat (8) spi_dummy();
    for (int i = 7; i >= 0; i--) begin
      spi_receive(nibble);
      data[4*i +: 4] = nibble;
    end
    spi_end();
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [3:0] nibble;
    spi_begin();
    spi_send(4'h0);
    spi_send(4'h5);
    repeat (2) spi_dummy();
    spi_receive(nibble);
    status[7:4] = nibble;
    spi_receive(nibble);
    status[3:0] = nibble;
    spi_end();
  endtask

  logic [63:0] list_words [0:255];
  int          list_count;

  task automatic write_list(int address, int count);
    spi_begin();
    spi_send(4'h0);
    spi_send(4'h3);
    for (int i = 3; i >= 0; i--)
      spi_send(4'((address >> (4 * i)) & 15));
    for (int word = 0; word < count; word++)
      for (int i = 15; i >= 0; i--)
        spi_send(list_words[word][4*i +: 4]);
    spi_end();
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_us, string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REG_STATUS, data);
      if ((data & mask) == value) return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("timeout waiting for %s, STATUS %08h", what, data));
        return;
      end
      #1000;
    end
  endtask

  task automatic wait_idle(int limit_us);
    wait_status(32'h7, 32'h4, limit_us, "engine idle");
  endtask

  // Send list_words as one batch into a half and kick it
  task automatic send_batch(int half, int count);
    wait_status(32'(1 << half), 32'h0, 5000, $sformatf("half %0d free", half));
    write_list(half * 256, count);
    write_register(REG_KICK, {16'h0, 1'(half), 6'h0, 9'(count)});
  endtask

  // Load tests/cases/<case>/list_<n>.hex into list_words, return 0 when missing
  function automatic bit load_list(string case_name, int number);
    string file_name;
    int    handle;
    file_name = $sformatf("tests/cases/%s/list_%0d.hex", case_name, number);
    handle = $fopen(file_name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    for (int i = 0; i < 256; i++)
      list_words[i] = 64'hxxxx_xxxx_xxxx_xxxx;
    $readmemh(file_name, list_words);
    list_count = 0;
    while (list_count < 256 && !$isunknown(list_words[list_count]))
      list_count++;
    return 1'b1;
  endfunction

  // Build a FILL command and paint it into the expected frame
  function automatic logic [63:0] fill_word(int x0, int y0, int x1, int y1, logic [15:0] color);
    return {4'h1, 8'(x0), 8'(y0), 8'(x1), 8'(y1), 12'h0, color};
  endfunction

  task automatic add_fill(int x0, int y0, int x1, int y1, logic [15:0] color);
    list_words[list_count] = fill_word(x0, y0, x1, y1, color);
    list_count++;
    panel.fill_expected(x0, y0, x1, y1, color);
  endtask

  // Fill list with varied rectangles over every tile
  task automatic build_fill_batch(int seed);
    list_count = 0;
    add_fill(0, 0, 239, 239, 16'(16'h1234 + seed));
    for (int i = 0; i < 40; i++)
      add_fill((i * 37 + seed) % 240, (i * 53 + seed) % 240, (i * 37 + seed) % 240 + 20 + i % 17,
               (i * 53 + seed) % 240 + 9 + i % 23, 16'(i * 2477 + seed * 31));
  endtask

  // Capture a frame and compare it
  task automatic check_frame(int max_level, bit allow_blank_tiles, string label);
    int frame_errors;
    int truncated_lines;
    $display("%s: capturing frame", label);
    panel.capture(frame_errors);
    errors += frame_errors;
    panel.compare(max_level, allow_blank_tiles, frame_errors, truncated_lines);
    if (frame_errors != 0)
      fail($sformatf("%s: %0d tiles differ from the expected frame", label, frame_errors));
  endtask

  task automatic enable_display(logic [31:0] extra);
    write_register(REG_CONTROL, 32'h1 | extra);
    wait_status(32'h8, 32'h8, 20000, "display active");
  endtask

  // Reset the chip through the pad
  task automatic pad_reset();
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic check_reset_state(string label);
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4752_4E31, {label, " ID"});
    expect_register(REG_CONTROL, 32'hF, 32'h0, {label, " CONTROL"});
    expect_register(REG_STATUS, 32'h7F, 32'h04, {label, " STATUS"});
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, {label, " POOL_STATUS"});
  endtask

  // Run a model case: send every list, then compare the frame
  task automatic run_case(string case_name, int max_level);
    int load_errors;
    int batches;
    panel.load_expected($sformatf("tests/cases/%s/frame.hex", case_name), load_errors);
    errors += load_errors;
    flash.load($sformatf("tests/cases/%s/flash.hex", case_name));
    batches = 0;
    while (load_list(case_name, batches)) begin
      $display("%s: batch %0d, %0d words", case_name, batches, list_count);
      send_batch(batches % 2, list_count);
      batches++;
    end
    if (batches == 0)
      fail($sformatf("case %s has no list_0.hex", case_name));
    wait_idle(100000);
    enable_display(32'h0);
    check_frame(max_level, 1'b0, case_name);
  endtask

  // tile timing from the scheduler and commit ports, the only place issue and commit are visible
  longint issue_cycle [0:255];
  longint tile_cycles_max = 0;

`ifndef GRANULITE_TB_NO_PEEK
  always @(posedge clk_core) begin
    if (dut.u_core.decode_start)
      issue_cycle[dut.u_core.decode_tile] <= core_cycles;
    if (dut.u_core.commit_request && dut.u_core.commit_grant)
      if (core_cycles - issue_cycle[dut.u_core.commit_tile] > tile_cycles_max)
        tile_cycles_max <= core_cycles - issue_cycle[dut.u_core.commit_tile];
  end
`endif

  // Run MBIST from BIST_CONTROL, return cycles and fail flags
  task automatic run_mbist(output longint cycles, output logic [11:0] failing);
    logic [31:0] data;
    longint start;
    longint measured;
    write_register(REG_IRQ_STATUS, 32'hF);
    write_register(REG_CONTROL, 32'h4);
    write_register(REG_BIST_CONTROL, 32'h1);
    start = cs_release_cycle;
    measured = 0;
    fork
      begin
        @(posedge irq);
        measured = core_cycles - start;
      end
      begin
        #200000;
        measured = -1;
      end
    join_any
    disable fork;
    cycles = measured;
    if (cycles < 0)
      fail("MBIST done interrupt missing");
    read_register(REG_BIST_STATUS, data);
    if (data[2:0] != 3'b010)
      fail($sformatf("BIST_STATUS %08h after MBIST, expected done", data));
    failing = data[15:4];
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 10400)
      fail($sformatf("MBIST took %0d cycles, limit 10400", cycles));
    for (int m = 0; m < 12; m++) begin
      read_register(REG_BIST_FAIL + 8'(m), data);
      $display("mbist: macro %0d %s, first failing address %0d", m, failing[m] ? "FAIL" : "pass", data[9:0]);
    end
    write_register(REG_IRQ_STATUS, 32'hF);
  endtask

  function automatic string macro_part(int m);
    if (m < 8) return $sformatf("g_bank[%0d]", m);
    if (m == 8) return "u_display_list";
    if (m < 11) return $sformatf("g_buffer[%0d]", m - 9);
    return "u_scanout_decoder";
  endfunction

  // runs
  string test_name;
  string case_name;

  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    logic [11:0] failing;
    longint      cycles;

    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    host_drive = 1'b0;
    host_data = 4'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "spi";
    $display("bench: test %s, clk_core period %0.2f ns", test_name, period_ns);
    panel.clear_expected(16'h0000);

    // release reset
    #100;
    pad_reset();
    check_reset_state("reset");

    case (test_name)

      "spi": begin
        $display("spi: registers");
        expect_register(REG_H_TIMING, 32'h00FF_FFFF, 32'h0008_0408, "H_TIMING reset");
        expect_register(REG_V_TIMING, 32'h00FF_FFFF, 32'h0004_0204, "V_TIMING reset");
        write_register(REG_CONTROL, 32'h0000_000E);
        expect_register(REG_CONTROL, 32'hF, 32'hE, "CONTROL");
        write_register(REG_H_TIMING, 32'h0003_0201);
        expect_register(REG_H_TIMING, 32'h00FF_FFFF, 32'h0003_0201, "H_TIMING");
        write_register(REG_ID, 32'h0);
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4752_4E31, "ID after write");

        $display("spi: status byte");
        read_status(status);
        if (status !== 8'h04)
          fail($sformatf("status byte %02h, expected 04", status));

        $display("spi: write into a busy half");
        build_fill_batch(3);
        send_batch(0, list_count);
        write_list(0, 4);
        read_status(status);
        if (status[0] && !status[3])
          fail("write into busy half 0 did not set the error bit");
        if (!status[0])
          $display("spi: half 0 already free, busy write not exercised");
        read_status(status);
        if (status[3])
          fail("error bit not cleared by READ_STATUS");
        wait_idle(20000);

        $display("spi: batch interrupt");
        write_register(REG_IRQ_STATUS, 32'hF);
        write_register(REG_CONTROL, 32'h2);
        list_count = 1;
        list_words[0] = fill_word(0, 0, 15, 15, 16'hF800);
        send_batch(1, 1);
        wait_idle(20000);
        if (irq !== 1'b1)
          fail("irq not asserted after batch with irq_batch_enable");
        expect_register(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after batch 1");
        write_register(REG_IRQ_STATUS, 32'h2);
        #200;
        if (irq !== 1'b0)
          fail("irq still asserted after IRQ_STATUS clear");
      end

      "draw", "workload", "pool": begin
        case_name = test_name;
        void'($value$plusargs("case=%s", case_name));
        tile_cycles_max = 0;
        run_case(case_name, test_name == "draw" ? 0 : 3);
        if (test_name == "workload")
          $display("FIGURE tile_cycles %0d", tile_cycles_max);
      end

      "batches": begin
        $display("batches: second kick during the first batch");
        build_fill_batch(1);
        write_list(0, list_count);
        write_register(REG_KICK, {16'h0, 1'b0, 6'h0, 9'(list_count)});
        list_count = 0;
        add_fill(100, 100, 180, 140, 16'h07E0);
        write_list(256, list_count);
        write_register(REG_KICK, {16'h0, 1'b1, 6'h0, 9'(list_count)});
        wait_idle(50000);

        $display("batches: empty batch");
        write_register(REG_IRQ_STATUS, 32'hF);
        write_register(REG_KICK, {16'h0, 1'b0, 6'h0, 9'd0});
        wait_status(32'h1, 32'h0, 1000, "empty batch half 0 returned");
        expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after empty batch");
        enable_display(32'h0);
        check_frame(0, 1'b0, "batches");
      end

      "lock": begin
        // kick row 0 at the end of vertical blanking, then row 7 just before its lock
        int row_line;
        enable_display(32'h0);
        list_count = 0;
        add_fill(0, 0, 239, 15, 16'hFFE0);
        add_fill(32, 0, 200, 30, 16'h001F);
        @(negedge disp_vsync);
        repeat (4 + 2 + 4 - 2) @(negedge disp_hsync);
        #24000;
        $display("lock: kick for row 0 at %0t", $time);
        write_list(0, list_count);
        write_register(REG_KICK, {16'h0, 1'b0, 6'h0, 9'(list_count)});
        list_count = 0;
        add_fill(0, 112, 239, 127, 16'hF81F);
        row_line = 4 + 2 + 4 + 7 * 16 - 1;
        while (row_line > 9) begin
          @(negedge disp_hsync);
          row_line--;
        end
        #24000;
        $display("lock: kick for row 7 at %0t", $time);
        write_list(256, list_count);
        write_register(REG_KICK, {16'h0, 1'b1, 6'h0, 9'(list_count)});
        check_frame(0, 1'b1, "lock frame during commits");
        wait_idle(20000);
        check_frame(0, 1'b0, "lock frame after commits");
      end

      "resets": begin
        $display("resets: pad reset mid-batch");
        build_fill_batch(5);
        send_batch(0, list_count);
        #3000;
        pad_reset();
        read_register(REG_ID, data);
        if (data !== 32'h4752_4E31)
          fail($sformatf("first access after pad reset read ID %08h", data));
        check_reset_state("after pad reset");

        $display("resets: core soft reset mid-batch");
        panel.clear_expected(16'h0000);
        build_fill_batch(6);
        send_batch(0, list_count);
        #3000;
        write_register(REG_SOFT_RESET, 32'h1);
        do read_status(status); while (status[4]);
        write_register(REG_H_TIMING, 32'h0008_0408);
        read_status(status);
        if (status[3])
          fail("first access after core soft reset was refused");
        wait_idle(1000);
        expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, "POOL_STATUS after core soft reset");
        expect_register(REG_CONTROL, 32'h1, 32'h0, "CONTROL after core soft reset");

        $display("resets: display soft reset mid-frame");
        panel.clear_expected(16'h0000);
        build_fill_batch(7);
        send_batch(1, list_count);
        wait_idle(20000);
        enable_display(32'h0);
        @(negedge disp_vsync);
        #5000000;
        write_register(REG_SOFT_RESET, 32'h2);
        read_register(REG_CONTROL, data);
        if (data[0] !== 1'b1)
          fail("display_enable lost after display soft reset");
        check_frame(0, 1'b0, "frame after display soft reset");
      end

      "display": begin
        $display("display: draw and scan");
        build_fill_batch(9);
        send_batch(0, list_count);
        wait_idle(20000);
        write_register(REG_IRQ_STATUS, 32'hF);
        enable_display(32'h8);

        $display("display: stop pclk_in mid-row");
        @(negedge disp_vsync);
        #3000000;
        pclk_run = 1'b0;
        wait_status(32'h18, 32'h10, 20000, "pclk_lost");
        if (irq !== 1'b1)
          fail("irq not asserted on pixel clock loss");
        if (disp_de !== 1'b0 || disp_hsync !== 1'b1 || disp_vsync !== 1'b1 || disp_pclk !== 1'b0)
          fail("display outputs not idle after pixel clock loss");
        pclk_run = 1'b1;
        write_register(REG_IRQ_STATUS, 32'h8);
        write_register(REG_CONTROL, 32'h1);
        wait_status(32'h8, 32'h8, 20000, "display active after pclk restart");
        check_frame(0, 1'b0, "frame after pclk restart");

        $display("display: MBIST while scanning");
        run_mbist(cycles, failing);
        if (failing != 0)
          fail($sformatf("MBIST reports failing macros %03h", failing));
        panel.clear_expected(16'h0000);
        enable_display(32'h0);
        check_frame(0, 1'b0, "blank frame after MBIST");

        $display("display: core soft reset mid-frame");
        build_fill_batch(10);
        send_batch(0, list_count);
        wait_idle(20000);
        @(negedge disp_vsync);
        #4000000;
        write_register(REG_SOFT_RESET, 32'h1);
        do read_status(status); while (status[4]);
        expect_register(REG_CONTROL, 32'h1, 32'h0, "CONTROL after core soft reset");
        panel.clear_expected(16'h0000);
        build_fill_batch(11);
        send_batch(1, list_count);
        wait_idle(20000);
        enable_display(32'h0);
        check_frame(0, 1'b0, "frame after core soft reset");
      end

      "mbist": begin
        run_mbist(cycles, failing);
        if (failing != 0)
          fail($sformatf("MBIST reports failing macros %03h", failing));
        check_reset_state("after MBIST");
      end

      "mbist_stuck": begin
        int macro;
        macro = 5;
        void'($value$plusargs("stuck_macro=%d", macro));
        stuck_enable = 1'b1;
        stuck_macro = macro_part(macro);
        stuck_bit = 13;
        stuck_value = 1'b1;
        stuck_address = 37;
        $display("mbist_stuck: bit %0d of word %0d stuck at %0d in macro %0d (%s)",
                 stuck_bit, stuck_address, stuck_value, macro, stuck_macro);
        run_mbist(cycles, failing);
        if (failing != 12'(1 << macro))
          fail($sformatf("MBIST failing macros %03h, expected only macro %0d", failing, macro));
        expect_register(REG_BIST_FAIL + 8'(macro), 32'h3FF, 32'(stuck_address), "first failing address");
      end

      default:
        fail($sformatf("unknown test %s", test_name));

    endcase

    finish_bench();
  end

endmodule
