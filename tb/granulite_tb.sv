// GRANULITE-TCR testbench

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
  localparam logic [7:0] REG_TILE_CYCLES  = 8'h0B;
  localparam logic [7:0] REG_BIST_CYCLES  = 8'h0C;
  localparam logic [7:0] REG_BIST_FAIL    = 8'h10;

  localparam logic [31:0] CHIP_ID    = 32'h4752_4E31;
  localparam logic [31:0] POOL_RESET = {5'd0, 11'd900, 5'd0, 11'd1016};

  // STATUS register bits
  localparam logic [31:0] ENGINE_IDLE    = 32'h04;
  localparam logic [31:0] DISPLAY_ACTIVE = 32'h08;
  localparam logic [31:0] PCLK_LOST      = 32'h10;
  localparam logic [31:0] BIST_BUSY      = 32'h20;
  localparam logic [31:0] ENGINE_ERROR   = 32'h40;

  // status byte bits
  localparam int BYTE_ERROR    = 3;
  localparam int BYTE_IN_RESET = 4;

  // limits of the specification
  localparam int TILE_BUDGET  = 450;
  localparam int MBIST_CLAIM  = 10400;
  localparam int MBIST_WAIT   = 400;
  localparam int MBIST_LIMIT  = 11000;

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

  // Pull the shared data lines up, so that a line nobody drives reads 1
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

  // Core clock, period from +period_ns, held low while core_clock_run is clear
  real    period_ns = 9.71;
  bit     core_clock_run = 1'b1;
  longint core_cycles = 0;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = core_clock_run ? ~clk_core : 1'b0;
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // Flash clock after a core reset
  // The functional constraints drop the removal check of the core reset at the flash flops,
  // because the flash clock stays stopped until a flash request follows the release. No
  // flash_sck edge may come within 16 core cycles of the end of a pad or core soft reset.
  // Edges before the first reset and while rst_n is low are left out, because a gate-level
  // start state can toggle flash_sck then.
  longint core_reset_cycle = -1000;

  always @(posedge flash_sck)
    if (!test_mode && rst_n === 1'b1 && core_cycles - core_reset_cycle < 16)
      fail($sformatf("flash_sck rose %0d core cycles after a core reset", core_cycles - core_reset_cycle));

  // Host chip select against spi_sck
  // spi_cs_n clears the SPI transfer registers, so it may change only while spi_sck is idle.
  // It must fall at least 10 ns before the next rising edge of spi_sck and 20 ns after the last.
  realtime spi_rise_time = -1.0e9;
  realtime cs_fall_time = -1.0e9;

  always @(posedge spi_sck) begin
    if (!test_mode && !spi_cs_n && $realtime - cs_fall_time < 10.0)
      fail($sformatf("spi_sck rose %0.1f ns after spi_cs_n fell", $realtime - cs_fall_time));
    spi_rise_time = $realtime;
  end

  always @(negedge spi_cs_n) begin
    if (!test_mode && $realtime - spi_rise_time < 20.0)
      fail($sformatf("spi_cs_n fell %0.1f ns after spi_sck rose", $realtime - spi_rise_time));
    cs_fall_time = $realtime;
  end

  // Pixel clock, held low while pixel_run is clear
  // A held clock sleeps until pixel_run or pixel_ns changes, rather than waking every half
  // period for nothing. It counts the half periods it slept from the periods then in force,
  // and resumes on the edge a free-running process would have had.
  real pixel_ns  = 100.0;
  bit  pixel_run = 1'b1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    longint half_ps;
    longint edge_ps;
    real    held_ns;
    pclk_in = 1'b0;
    half_ps = longint'(pixel_ns * 500.0);
    forever begin
      #(real'(half_ps) / 1000.0);
      pclk_in = pixel_run ? ~pclk_in : 1'b0;
      half_ps = longint'(pixel_ns * 500.0);
      if (!pixel_run) begin
        edge_ps = now_ps();
        held_ns = pixel_ns;
        do begin
          @(pixel_run or pixel_ns);
          while (edge_ps + half_ps < now_ps()) begin
            edge_ps += half_ps;
            half_ps = longint'(held_ns * 500.0);
          end
          held_ns = pixel_ns;
        end while (!pixel_run);
        half_ps = edge_ps + half_ps - now_ps();
      end
    end
  end

  // Verdict

  int    errors = 0;
  string test_name = "";
  string case_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s (at %0t)", message, $time);
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + flash.errors + panel.errors;
    $display("bench: %s ended at %0.1f us after %0d core cycles, %0d errors (bench %0d, flash %0d, panel %0d)",
             test_name, $realtime / 1000.0, core_cycles, total, errors, flash.errors, panel.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, total);
    end
    $finish;
  endtask

  // End at once after a fault that leaves nothing sensible to check
  task automatic stop_bench(string message);
    fail(message);
    finish_bench();
  endtask

  // Watchdog on simulated time, moved by each test
  realtime deadline = 1.0e6;

  initial begin
    forever begin
      #10000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %s still running at %0.1f us", test_name, $realtime / 1000.0));
        finish_bench();
      end
    end
  end

  // SPI host engine: mode 0 at 20 ns, every phase quad, most significant nibble first.
  // A transfer sends spi_out for host_clocks clocks, then samples spi_io for the remaining clocks.
  logic [3:0] spi_out [0:4199];
  logic [3:0] spi_in [0:15];
  int         spi_clocks = 0;
  int         host_clocks = 0;
  bit         spi_go = 1'b0;
  bit         spi_abort = 1'b0;
  logic [3:0] host_data = 4'h0;
  bit         host_drive = 1'b0;
  realtime    cs_high_since = 0.0;
  realtime    reset_high_since = 0.0;
  longint     last_edge_cycle = 0;

  assign spi_io = host_drive ? host_data : 4'bz;

  always begin
    realtime gap;
    wait (spi_go);

    // keep spi_cs_n high for 80 ns, and 100 ns after rst_n rises
    gap = cs_high_since + 80.0 - $realtime;
    if (reset_high_since + 100.0 - $realtime > gap)
      gap = reset_high_since + 100.0 - $realtime;
    if (gap > 0.0)
      #(gap);
    spi_cs_n = 1'b0;

    // drive on the falling edge, sample just before the rising edge
    for (int i = 0; i < spi_clocks && !spi_abort; i++) begin
      host_drive = i < host_clocks;
      host_data = (i < host_clocks) ? spi_out[i] : 4'h0;
      #9;
      if (i < host_clocks && spi_io !== host_data)
        fail($sformatf("spi_io reads %b while the host drives %b", spi_io, host_data));
      if (i >= host_clocks)
        spi_in[(i - host_clocks) % 16] = spi_io;
      #1 spi_sck = 1'b1;
      last_edge_cycle = core_cycles;
      #10 spi_sck = 1'b0;
    end
    host_drive = 1'b0;

    // the target's data phase ends with the last clock
    #9;
    if (!spi_abort && host_clocks < spi_clocks && spi_io !== 4'hF)
      fail($sformatf("spi_io reads %b after the last clock of a reply, expected released", spi_io));
    #1 spi_cs_n = 1'b1;
    cs_high_since = $realtime;
    spi_abort = 1'b0;
    spi_go = 1'b0;
  end

  task automatic spi_transfer();
    spi_go = 1'b1;
    wait (!spi_go);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    spi_out[0] = 4'h0;
    spi_out[1] = 4'h1;
    spi_out[2] = address[7:4];
    spi_out[3] = address[3:0];
    for (int i = 0; i < 8; i++)
      spi_out[4 + i] = data[28 - 4 * i +: 4];
    spi_clocks = 12;
    host_clocks = 12;
    spi_transfer();
    if (address == REG_SOFT_RESET && data[0])
      core_reset_cycle = core_cycles;
  endtask

  // Read a register; the dummy clocks must find spi_io released
  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    spi_out[0] = 4'h0;
    spi_out[1] = 4'h2;
    spi_out[2] = address[7:4];
    spi_out[3] = address[3:0];
    spi_clocks = 20;
    host_clocks = 4;
    spi_transfer();
    for (int i = 0; i < 8; i++) begin
      if (spi_in[i] !== 4'hF)
        fail($sformatf("spi_io driven during dummy clock %0d of a register read (%b)", i, spi_in[i]));
      data[28 - 4 * i +: 4] = spi_in[8 + i];
    end
  endtask

  task automatic read_status(output logic [7:0] status);
    spi_out[0] = 4'h0;
    spi_out[1] = 4'h5;
    spi_clocks = 6;
    host_clocks = 2;
    spi_transfer();
    if (spi_in[0] !== 4'hF || spi_in[1] !== 4'hF)
      fail("spi_io driven during the dummy clocks of a status read");
    status = {spi_in[2], spi_in[3]};
  endtask

  // Display-list words for the next write
  logic [63:0] list_words [0:255];
  int          list_count = 0;

  task automatic write_list(int address, int count);
    spi_out[0] = 4'h0;
    spi_out[1] = 4'h3;
    for (int i = 0; i < 4; i++)
      spi_out[2 + i] = 4'((address >> (12 - 4 * i)) & 15);
    for (int word = 0; word < count; word++)
      for (int i = 0; i < 16; i++)
        spi_out[6 + 16 * word + i] = list_words[word][60 - 4 * i +: 4];
    spi_clocks = 6 + 16 * count;
    host_clocks = spi_clocks;
    spi_transfer();
  endtask

  // Register checks

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Expect the status byte error bit, which the read also clears
  task automatic expect_error(bit value, string what);
    logic [7:0] status;
    read_status(status);
    if (status[BYTE_ERROR] !== value)
      fail($sformatf("status byte %02h after %s, error bit expected %0d", status, what, value));
  endtask

  // Poll STATUS until (STATUS & mask) == value, a time-out ends the run
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit_us, string what);
    logic [31:0] data;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      read_register(REG_STATUS, data);
      if ((data & mask) == value)
        return;
      if ($realtime > limit)
        stop_bench($sformatf("%0.0f us without %s, STATUS %08h", limit_us, what, data));
      #2000;
    end
  endtask

  task automatic wait_idle(real limit_us, string what);
    wait_status(32'h7, ENGINE_IDLE, limit_us, what);
  endtask

  // Wait for the irq pin, return the core cycles since the last SPI edge
  task automatic wait_irq(real limit_us, string what, output longint cycles);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (irq !== 1'b1 && $realtime < limit)
      @(posedge clk_core);
    if (irq !== 1'b1)
      stop_bench($sformatf("%0.0f us without the interrupt for %s", limit_us, what));
    cycles = core_cycles - last_edge_cycle;
  endtask

  // Batches

  function automatic logic [63:0] box_word(logic [3:0] opcode, int x0, int y0, int x1, int y1, logic [27:0] low);
    return {opcode, 8'(x0), 8'(y0), 8'(x1), 8'(y1), low};
  endfunction

  function automatic void add_fill(int x0, int y0, int x1, int y1, logic [15:0] color);
    list_words[list_count] = box_word(4'h1, x0, y0, x1, y1, {12'h0, color});
    list_count++;
  endfunction

  function automatic void add_blend(int x0, int y0, int x1, int y1, logic [15:0] color, int alpha);
    list_words[list_count] = box_word(4'h2, x0, y0, x1, y1, {6'h0, 6'(alpha), color});
    list_count++;
  endfunction

  function automatic void add_copy(int x0, int y0, int x1, int y1, int address);
    list_words[list_count] = box_word(4'h3, x0, y0, x1, y1, 28'h0);
    list_words[list_count + 1] = {40'h0, 24'(address)};
    list_count += 2;
  endfunction

  // Paint the FILL and BLEND words of list_words into the expected image
  function automatic void paint_list();
    logic [63:0] word;
    for (int i = 0; i < list_count; i++) begin
      word = list_words[i];
      if (word[63:60] == 4'h1)
        panel.paint(int'(word[59:52]), int'(word[51:44]), int'(word[43:36]), int'(word[35:28]), word[15:0], 32);
      else if (word[63:60] == 4'h2)
        panel.paint(int'(word[59:52]), int'(word[51:44]), int'(word[43:36]), int'(word[35:28]), word[15:0], int'(word[21:16]));
    end
  endfunction

  // Fill a tile with one colour
  function automatic void add_tile(int tile, logic [15:0] color);
    add_fill(16 * (tile % 15), 16 * (tile / 15), 16 * (tile % 15) + 15, 16 * (tile / 15) + 15, color);
  endfunction

  task automatic kick(int half, int count);
    write_register(REG_KICK, {16'h0, 1'(half), 6'h0, 9'(count)});
  endtask

  // Write list_words into a half once it is free, and kick it
  task automatic send_batch(int half, int count);
    wait_status(32'(1 << half), 32'h0, 20000.0, $sformatf("half %0d free", half));
    write_list(256 * half, count);
    kick(half, count);
  endtask

  // Count the data lines of a hex file, skipping // comments, or return -1 when it is missing
  function automatic int count_lines(string file_name);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(file_name, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(text, handle) != 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    $fclose(handle);
    return lines;
  endfunction

  // Load tests/cases/NAME/list_N.hex into list_words, return 0 when it is missing
  function automatic bit load_list(string name, int number);
    string file_name;
    file_name = $sformatf("tests/cases/%s/list_%0d.hex", name, number);
    list_count = count_lines(file_name);
    if (list_count < 0) begin
      list_count = 0;
      return 1'b0;
    end
    if (list_count == 0 || list_count > 256)
      fail($sformatf("%s holds %0d words", file_name, list_count));
    $readmemh(file_name, list_words, 0, list_count - 1);
    return 1'b1;
  endfunction

  // Load a case's flash image and expected frame, the frame file name given
  task automatic load_case(string name, string frame);
    string file_name;
    flash.load($sformatf("tests/cases/%s/flash.hex", name));
    file_name = $sformatf("tests/cases/%s/%s", name, frame);
    if (count_lines(file_name) != 240 * 240)
      fail($sformatf("%s holds %0d pixels, expected %0d", file_name, count_lines(file_name), 240 * 240));
    else
      panel.load_expected(file_name);
  endtask

  // Send lists first to last of a case to alternate halves, return the number sent
  task automatic send_case(string name, int first, int last, output int sent);
    sent = 0;
    for (int n = first; n <= last; n++) begin
      if (!load_list(name, n))
        break;
      $display("%s: batch %0d, %0d words, half %0d", name, n, list_count, n % 2);
      send_batch(n % 2, list_count);
      sent++;
    end
    if (sent == 0)
      fail($sformatf("case %s has no list_%0d.hex", name, first));
  endtask

  // Display

  task automatic set_timing(int hf, int hs, int hb, int vf, int vs, int vb);
    write_register(REG_H_TIMING, {8'h0, 8'(hb), 8'(hs), 8'(hf)});
    write_register(REG_V_TIMING, {8'h0, 8'(vb), 8'(vs), 8'(vf)});
    panel.set_timing(hf, hs, hb, vf, vs, vb);
  endtask

  // Use short porches and a 20 ns pixel clock for image checks, to keep the runs short. A line
  // is then about 500 core cycles instead of at least 2,470, which still leaves the scanout
  // decoder room, but commits can wait on the row lock. Images stay exact; tile rebuild
  // times are only judged at the stated pixel clock.
  real fast_pixel_ns = 20.0;

  task automatic fast_display();
    pixel_ns = fast_pixel_ns;
    set_timing(2, 2, 2, 1, 1, 2);
  endtask

  task automatic stated_display();
    pixel_ns = 100.0;
    set_timing(8, 4, 8, 4, 2, 4);
  endtask

  // CONTROL as last written
  logic [31:0] control_value = 32'h0;

  task automatic write_control(logic [31:0] value);
    control_value = value;
    write_register(REG_CONTROL, value);
  endtask

  // Stop pclk_in while the display is off, because its edges cost simulation time
  task automatic display_on();
    pixel_run = 1'b1;
    write_control(control_value | 32'h1);
    wait_status(DISPLAY_ACTIVE, DISPLAY_ACTIVE, 2000.0, "display active");
  endtask

  task automatic display_off();
    write_control(control_value & ~32'h1);
    wait_status(DISPLAY_ACTIVE, 32'h0, 2000.0, "display inactive");
  endtask

  // Wait for lines first to last of a frame numbered above start, and compare them
  task automatic check_lines(int start, int first, int last, int max_level, string label);
    int      wrong;
    realtime limit;
    limit = $realtime + 2.0 * 250.0 * 260.0 * pixel_ns + 100000.0;
    while (panel.line_frame[last] <= start && $realtime < limit)
      #1000;
    if (panel.line_frame[last] <= start)
      stop_bench($sformatf("%s: line %0d of a new frame never shown", label, last));
    if (panel.line_frame[first] != panel.line_frame[last])
      fail($sformatf("%s: lines %0d and %0d come from different frames", label, first, last));
    wrong = panel.compare(first, last, max_level, label);
    $display("%s: lines %0d to %0d of frame %0d compared, %0d tile lines differ, %0d matched only truncated",
             label, first, last, panel.line_frame[last], wrong, panel.truncated_lines);
    if (wrong != 0)
      fail($sformatf("%s: %0d tile lines differ from the expected image", label, wrong));
  endtask

  task automatic check_frame(int start, int max_level, string label);
    realtime limit;
    limit = $realtime + 2.5 * 250.0 * 260.0 * pixel_ns + 100000.0;
    while (panel.frame_complete <= start && $realtime < limit)
      #1000;
    if (panel.frame_complete <= start)
      stop_bench($sformatf("%s: no whole frame shown", label));
    check_lines(start, 0, 239, max_level, label);
  endtask

  // Expect the panel outputs of a display held in reset
  function automatic void expect_display_stopped(string label);
    if (disp_pclk !== 1'b0 || disp_hsync !== 1'b1 || disp_vsync !== 1'b1 || disp_de !== 1'b0)
      fail($sformatf("%s: display pins pclk %b hsync %b vsync %b de %b, expected stopped (0 1 1 0)",
                     label, disp_pclk, disp_hsync, disp_vsync, disp_de));
  endfunction

  // Watch disp_pclk for a time and return the number of its rising edges
  task automatic count_pclk(real time_ns, output int edges);
    int first_count;
    first_count = panel.pixel_clocks;
    #(time_ns);
    edges = panel.pixel_clocks - first_count;
  endtask

  // Resets

  task automatic pad_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_high_since = $realtime;
    core_reset_cycle = core_cycles;
  endtask

  // Give clk_core a number of rising edges, then hold it low again
  task automatic step_core_clock(int edges);
    core_clock_run = 1'b1;
    repeat (edges) @(posedge clk_core);
    core_clock_run = 1'b0;
    @(negedge clk_core);
  endtask

  task automatic check_reset_state(string label);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, {label, ": ID"});
    expect_register(REG_CONTROL, 32'hF, 32'h0, {label, ": CONTROL"});
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h0, {label, ": IRQ_STATUS"});
    expect_register(REG_H_TIMING, 32'h00FF_FFFF, 32'h0008_0408, {label, ": H_TIMING"});
    expect_register(REG_V_TIMING, 32'h00FF_FFFF, 32'h0004_0204, {label, ": V_TIMING"});
    expect_register(REG_BIST_STATUS, 32'h0000_FFF7, 32'h0, {label, ": BIST_STATUS"});
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, {label, ": POOL_STATUS"});
    expect_register(REG_TILE_CYCLES, 32'h0000_FFFF, 32'h0, {label, ": TILE_CYCLES"});
    expect_register(REG_STATUS, 32'h7F, ENGINE_IDLE, {label, ": STATUS"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b", label, irq));
    if (flash_cs_n !== 1'b1)
      fail($sformatf("%s: flash_cs_n is %b", label, flash_cs_n));
    expect_display_stopped(label);
    panel.set_timing(8, 4, 8, 4, 2, 4);
  endtask

  // Memory BIST

  bit          kick_during_mbist = 1'b0;
  bit          march_pool_check = 1'b0;
  logic [31:0] march_pool;

  // Run MBIST with its interrupt, check the cycle count from BIST_CYCLES and the pins
  task automatic run_mbist(string label, bit display_check, output int cycles, output logic [11:0] failing);
    logic [31:0] data;
    longint      pin_cycles;
    longint      start_cycle;
    int          edges;
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(control_value | 32'h4);
    write_register(REG_BIST_CONTROL, 32'h1);
    start_cycle = last_edge_cycle;
    read_register(REG_BIST_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: BIST_STATUS %08h right after the start, expected busy", label, data));

    // A kick while MBIST runs is ignored and leaves its half free
    if (kick_during_mbist) begin
      kick(0, 1);
      expect_register(REG_STATUS, 32'h3, 32'h0, {label, ": halves after a kick during MBIST"});
    end

    // POOL_STATUS holds still during the March
    if (march_pool_check)
      expect_register(REG_POOL_STATUS, 32'h07FF_07FF, march_pool, {label, ": POOL_STATUS during the March"});

    // The display is disabled for the run
    if (display_check) begin
      #20000;
      count_pclk(3000.0, edges);
      if (edges != 0)
        fail($sformatf("%s: disp_pclk toggled %0d times during MBIST", label, edges));
      expect_display_stopped({label, " during MBIST"});
      expect_register(REG_STATUS, DISPLAY_ACTIVE | BIST_BUSY, BIST_BUSY, {label, ": STATUS during MBIST"});
    end
    wait_irq(400.0, label, pin_cycles);
    pin_cycles = core_cycles - start_cycle;
    read_register(REG_BIST_STATUS, data);
    if (data[2:0] !== 3'b010)
      fail($sformatf("%s: BIST_STATUS %08h after the run, expected done only", label, data));
    failing = data[15:4];
    read_register(REG_BIST_CYCLES, data);
    cycles = int'(data[15:0]);
    $display("%s: BIST_CYCLES %0d, %0d core cycles from the start write to the interrupt", label, cycles, pin_cycles);

    // The pin count adds the host bridge and interrupt latency, a few cycles
    if (pin_cycles < cycles || pin_cycles > cycles + 30)
      fail($sformatf("%s: BIST_CYCLES %0d disagrees with %0d cycles seen at the pins", label, cycles, pin_cycles));
    // A run started while the display scans may first wait for the scanout's line
    if (cycles >= MBIST_LIMIT)
      fail($sformatf("%s: MBIST took %0d cycles, over the %0d allowed", label, cycles, MBIST_LIMIT));
    else if (cycles >= MBIST_CLAIM + (display_check ? MBIST_WAIT : 0))
      fail($sformatf("%s: MBIST took %0d cycles, the specification claims fewer than %0d", label, cycles,
                     MBIST_CLAIM + (display_check ? MBIST_WAIT : 0)));
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, {label, ": IRQ_STATUS bist_done"});
    write_register(REG_IRQ_STATUS, 32'h4);
    #200;
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after clearing bist_done", label));
  endtask

  // Report each macro's flag and first failing address
  task automatic show_mbist(logic [11:0] failing);
    logic [31:0] data;
    for (int m = 0; m < 12; m++) begin
      read_register(REG_BIST_FAIL + 8'(m), data);
      $display("mbist: macro %0d %s, first failing address %0d", m, failing[m] ? "fails" : "passes", data[9:0]);
    end
  endtask

  // Helpers for the runs

  // Varied fills and blends over tile rows 0 to rows-1
  function automatic void add_pattern(int seed, int rows);
    int x;
    int y;
    int height;
    height = 16 * rows;
    add_fill(0, 0, 239, height - 1, 16'(16'h1234 + seed));
    for (int i = 0; i < 3 * rows; i++) begin
      x = (i * 37 + seed) % 220;
      y = (i * 53 + seed) % (height - 8);
      if (i % 3 == 2)
        add_blend(x, y, x + 20 + i % 17, y + 3 + i % 5, 16'(i * 2477 + seed * 31), 8 + i % 20);
      else
        add_fill(x, y, x + 20 + i % 17, y + 3 + i % 5, 16'(i * 2477 + seed * 31));
    end
  endfunction

  task automatic read_tile_cycles(output int cycles);
    logic [31:0] data;
    read_register(REG_TILE_CYCLES, data);
    cycles = int'(data[15:0]);
  endtask

  task automatic read_pool(output logic [31:0] pool);
    read_register(REG_POOL_STATUS, pool);
    $display("pool: F %0d D %0d", pool[10:0], pool[26:16]);
  endtask

  // Walk every directory entry and chain in the bank copies of the SRAM models. Each
  // chain must end after its count, no chunk may be in two places, and the chunks in
  // use and the deficit must match POOL_STATUS. Return the highest chunk in use.
  task automatic check_tile_store(string label, logic [31:0] pool, output int highest);
    bit          used [0:1023];
    logic [15:0] entry;
    logic [9:0]  chunk;
    logic [9:0]  link;
    int          count;
    int          chunks;
    int          deficit;
    int          misses;
    highest = 0;
    chunks = 0;
    deficit = 0;
    misses = 0;
    foreach (used[c])
      used[c] = 1'b0;

    for (int tile = 0; tile < 225; tile++) begin
      entry = granulite_tb_pkg::bank_copy[(tile % 32) / 4][tile / 32][16 * (tile % 4) +: 16];
      count = int'(entry[13:10]);
      deficit += count >= 4 ? 0 : 4 - count;
      if (entry[15:14] == 2'd0 && count != 0 || entry[15:14] == 2'd3 || entry[15:14] != 2'd0 && (count == 0 || count > 9) ||
          $isunknown(entry)) begin
        fail($sformatf("%s: tile %0d has directory entry %04h", label, tile, entry));
        misses++;
        continue;
      end

      // follow the chain
      chunk = entry[9:0];
      for (int k = 0; k < count; k++) begin
        if (chunk < 10'd8 || used[chunk]) begin
          fail($sformatf("%s: tile %0d link %0d is chunk %0d, %s", label, tile, k, chunk,
                         chunk < 10'd8 ? "in the directory" : "already in use"));
          misses++;
          break;
        end
        used[chunk] = 1'b1;
        chunks++;
        if (int'(chunk) > highest)
          highest = int'(chunk);
        link = granulite_tb_pkg::bank_copy[0][chunk][9:0];
        if (k == count - 1 && link !== 10'd0) begin
          fail($sformatf("%s: tile %0d ends at chunk %0d, whose link is %0d", label, tile, chunk, link));
          misses++;
        end
        chunk = link;
      end
    end

    $display("%s: tile store holds %0d chunks, highest %0d, deficit %0d", label, chunks, highest, deficit);
    if (misses == 0 && (chunks != 1016 - int'(pool[10:0]) || deficit != int'(pool[26:16])))
      fail($sformatf("%s: tile store holds %0d chunks with deficit %0d, POOL_STATUS says F %0d D %0d", label, chunks,
                     deficit, pool[10:0], pool[26:16]));
  endtask

  // Match the directory modes to the expected image. A tile whose expected pixels are all
  // 0x0000 must be stored blank, and every other tile must hold a chain.
  task automatic check_blank_tiles(string label);
    logic [15:0] entry;
    bit          black;
    int          blank;
    int          misses;
    blank = 0;
    misses = 0;
    for (int tile = 0; tile < 225; tile++) begin
      entry = granulite_tb_pkg::bank_copy[(tile % 32) / 4][tile / 32][16 * (tile % 4) +: 16];
      black = 1'b1;
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          if (panel.expected[(16 * (tile / 15) + y) * 240 + 16 * (tile % 15) + x] != 16'h0000)
            black = 1'b0;
      if (black)
        blank++;
      if (black != (entry[15:14] == 2'd0)) begin
        fail($sformatf("%s: tile %0d is %s but its directory entry is %04h", label, tile,
                       black ? "black" : "drawn", entry));
        misses++;
      end
    end
    $display("%s: %0d black tiles, %0d directory entries disagree", label, blank, misses);
  endtask

  // Expect no host error and no engine error
  task automatic expect_clean(string label);
    expect_error(1'b0, label);
    expect_register(REG_STATUS, ENGINE_ERROR, 32'h0, {label, ": STATUS error"});
  endtask

  // Wait until the panel shows active line number line (0 to 239)
  task automatic wait_line(int line, real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!(panel.in_frame && panel.active_line == line) && $realtime < limit)
      #500;
    if ($realtime >= limit)
      stop_bench($sformatf("line %0d never shown", line));
  endtask

  // Start the display and check that the first line shown starts a new frame. A display
  // started at the stated clock runs its vertical sync and back porch at the fast one up to the
  // last line before line 0, because they cost about 2,680 core cycles a line there and check
  // nothing. The scanout decodes one line ahead, so it is back at its stated lead by line 0.
  task automatic start_display(string label);
    int lines;
    int frames;
    real stated_ns;
    realtime limit;
    lines = panel.line_count;
    frames = panel.frame_number;
    stated_ns = pixel_ns;
    pixel_ns = fast_pixel_ns;
    display_on();
    limit = $realtime + 200000.0;
    while (panel.line_count == lines && $realtime < limit)
      #500;
    if (panel.line_count == lines)
      stop_bench($sformatf("%s: no line shown after enabling the display", label));
    if (panel.frame_number != frames + 1 || panel.line_index != 0)
      fail($sformatf("%s: the first line after enabling the display is not the start of a frame", label));
    while (stated_ns != fast_pixel_ns && panel.in_frame && panel.line_index < panel.v_sync + panel.v_back - 1 &&
           $realtime < limit)
      #500;
    pixel_ns = stated_ns;
    panel.strict = 1'b1;
  endtask

  // Restart the display, so that a new frame starts at once, and return the frame count before it
  task automatic restart_display(string label, output int mark);
    stop_display();
    mark = panel.frame_number;
    start_display(label);
  endtask

  // Stop the display and relax the panel checks until it starts again
  task automatic stop_display();
    panel.strict = 1'b0;
    display_off();
    pixel_run = 1'b0;
  endtask

  // Runs

  // workload: a screen of varied coded tiles, then one full-screen fill at the stated pixel clock
  task automatic test_workload();
    int          cycles;
    int          varied_cycles;
    longint      pin_cycles;
    longint      start;
    int          mark;
    int          sent;
    deadline = $realtime + 12.0e6;
    load_case(case_name, "frame_0.hex");

    $display("workload: varied screen with the display scanning");
    start_display("workload");
    start = core_cycles;
    send_case(case_name, 0, 0, sent);
    wait_idle(20000.0, "varied screen drawn");
    read_tile_cycles(varied_cycles);
    $display("workload: varied screen took %0d core cycles, longest tile %0d", core_cycles - start, varied_cycles);

    $display("workload: varied screen image");
    stop_display();
    fast_display();
    mark = panel.frame_number;
    start_display("workload");
    check_frame(mark, 0, "workload varied screen");

    // Cross-check TILE_CYCLES with the pins: the batch interrupt comes when the tile leaves
    // the renderer, so decode and render lie between kick and interrupt, encode and commit after it.
    $display("workload: one tile timed at the pins");
    stop_display();
    stated_display();
    write_register(REG_TILE_CYCLES, 32'h0);
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h2);
    list_count = 0;
    add_tile(112, 16'h7E0F);
    paint_list();
    write_list(256, list_count);
    kick(1, list_count);
    wait_irq(100.0, "one tile", pin_cycles);
    wait_idle(100.0, "one tile");
    read_tile_cycles(cycles);
    $display("workload: one tile took %0d cycles, %0d from kick to batch interrupt", cycles, pin_cycles);
    if (cycles < pin_cycles - 40 || cycles > pin_cycles + 300)
      fail($sformatf("workload: TILE_CYCLES %0d does not fit %0d cycles from kick to batch interrupt", cycles, pin_cycles));
    if (cycles > TILE_BUDGET)
      fail($sformatf("workload: one full-tile fill took %0d cycles, budget %0d", cycles, TILE_BUDGET));
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h0);

    $display("workload: full-screen fill with the display scanning");
    load_case(case_name, "frame.hex");
    start_display("workload");
    write_register(REG_TILE_CYCLES, 32'h0);
    start = core_cycles;
    send_case(case_name, 1, 1, sent);
    wait_idle(20000.0, "full-screen fill");
    read_tile_cycles(cycles);
    $display("workload: full-screen fill took %0d core cycles", core_cycles - start);
    $display("FIGURE tile_cycles %0d", cycles);
    if (cycles > TILE_BUDGET)
      fail($sformatf("workload: longest tile rebuild %0d cycles, budget %0d", cycles, TILE_BUDGET));
    if (cycles == 0)
      fail("workload: TILE_CYCLES reads 0 after 225 rebuilt tiles");

    // A fill hides the old pixels, so the pool shows that every tile now holds one chunk
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, {5'd0, 11'd675, 5'd0, 11'd791}, "workload: POOL_STATUS after the fill");
    stop_display();
    fast_display();
    mark = panel.frame_number;
    start_display("workload");
    check_lines(mark, 0, 63, 0, "workload final screen");
    expect_clean("workload");
  endtask

  // draw: every draw operation against the model, frame by frame
  task automatic test_draw();
    int mark;
    int sent;
    string frames [2];
    deadline = $realtime + 8.0e6;
    frames[0] = "frame_0.hex";
    frames[1] = "frame.hex";
    fast_display();
    start_display("draw");
    for (int n = 0; n < 2; n++) begin
      load_case(case_name, frames[n]);
      send_case(case_name, n, n, sent);
      wait_idle(20000.0, "draw batch");
      check_blank_tiles($sformatf("draw batch %0d", n));
      stop_display();
      mark = panel.frame_number;
      start_display("draw");
      if (n == 0)
        check_lines(mark, 0, 127, 0, "draw batch 0, rows 0 to 7");
      else
        check_frame(mark, 0, "draw batch 1");
    end
    if (flash.reads == 0)
      fail("draw: no flash read seen");
    $display("draw: %0d flash reads, %0d bytes", flash.reads, flash.bytes_read);
    expect_clean("draw");
  endtask

  // pool: the pool running low and truncation (R7), and identical redraws (R8)
  task automatic test_pool();
    logic [31:0] pool;
    logic [31:0] redrawn;
    int          mark;
    int          highest;
    int          sent;
    deadline = $realtime + 12.0e6;
    fast_display();

    $display("pool: a screen of 4-chunk tiles stays lossless");
    send_case(case_name, 0, 0, sent);
    wait_idle(20000.0, "4-chunk screen");
    read_pool(pool);
    if (pool[26:16] != 11'd0 || pool[10:0] != 11'd116)
      fail($sformatf("pool: 4-chunk screen leaves F %0d D %0d, expected F 116 D 0", pool[10:0], pool[26:16]));

    // Every tile starts blank and is drawn once, so no chunk is freed and lowest-first
    // allocation fills chunks 8 to 907 exactly.
    check_tile_store("pool: 4-chunk screen", pool, highest);
    if (highest != 907)
      fail($sformatf("pool: 4-chunk screen reaches chunk %0d, lowest-first allocation stops at 907", highest));

    $display("pool: a 1.8:1 screen is stored partly truncated, with no allocation failure");
    send_case(case_name, 1, 1, sent);
    wait_idle(20000.0, "1.8:1 screen");
    read_pool(pool);
    if (pool[26:16] != 11'd0)
      fail($sformatf("pool: 1.8:1 screen leaves D %0d, expected 0", pool[26:16]));
    check_tile_store("pool: 1.8:1 screen", pool, highest);
    expect_clean("pool 1.8:1 screen");

    // Both redraws cover rows 0 to 2 only. The model stores tile 0 truncated in the first
    // (M 16 is below the low mark), so the image is compared with the model here, and the
    // second redraw must change nothing.
    $display("pool: first identical redraw of rows 0 to 2, against the model");
    load_case(case_name, "frame.hex");
    send_case(case_name, 2, 2, sent);
    wait_idle(20000.0, "first redraw");
    read_pool(pool);
    mark = panel.frame_number;
    start_display("pool");
    check_frame(mark, 3, "pool first redraw");

    // compare with the stripes as drawn, to count the lines stored truncated at each level
    panel.clear_expected(16'h0000);
    for (int n = 0; n < 3; n++) begin
      void'(load_list(case_name, n));
      paint_list();
    end
    if (panel.compare(0, 239, 3, "pool first redraw, as drawn") != 0)
      fail("pool: the first redraw differs from the stripes as drawn by more than truncation");
    $display("pool: tile lines at levels 0 to 3: %0d %0d %0d %0d", panel.level_lines[0], panel.level_lines[1],
             panel.level_lines[2], panel.level_lines[3]);
    if (panel.level_lines[1] == 0 || panel.level_lines[2] == 0 || panel.level_lines[3] == 0)
      fail("pool: the 1.8:1 screen does not show truncation levels 1, 2 and 3");
    panel.keep_shown();

    // Keep the display scanning the dense screen through the second redraw. The walks that
    // free the 45 old chains then meet scanout reads, and must still free exactly those chains.
    $display("pool: second identical redraw of rows 0 to 2 changes no tile, with the display scanning");
    send_case(case_name, 3, 3, sent);
    wait_idle(20000.0, "second redraw");
    read_pool(redrawn);
    if (redrawn[26:0] != pool[26:0])
      fail($sformatf("pool: redraw moves POOL_STATUS from F %0d D %0d to F %0d D %0d",
                     pool[10:0], pool[26:16], redrawn[10:0], redrawn[26:16]));
    check_tile_store("pool: second redraw", redrawn, highest);
    restart_display("pool", mark);
    check_lines(mark, 0, 47, 0, "pool second redraw, rows 0 to 2");
    expect_clean("pool");
  endtask

  // batches: a second kick during the first batch (R2), and a range in flight (S3)
  task automatic test_batches();
    int mark;
    int count;
    deadline = $realtime + 8.0e6;
    load_case(case_name, "frame.hex");
    fast_display();

    $display("batches: background");
    void'(load_list(case_name, 0));
    send_batch(0, list_count);
    wait_idle(20000.0, "background");

    $display("batches: a blend over rows 0 to 3, and a second batch kicked while it renders");
    void'(load_list(case_name, 1));
    send_batch(1, list_count);
    void'(load_list(case_name, 2));
    send_batch(0, list_count);
    expect_register(REG_STATUS, 32'h3, 32'h3, "batches: both halves busy after the second kick");
    wait_idle(20000.0, "blends");

    // Both lists are written first, so the second kick lands while the first batch's last
    // tiles, which are in row 3, are still in flight.
    $display("batches: two kicks back to back on one tile row");
    void'(load_list(case_name, 3));
    write_list(256, list_count);
    count = list_count;
    void'(load_list(case_name, 4));
    write_list(0, list_count);
    kick(1, count);
    kick(0, list_count);
    wait_idle(20000.0, "back-to-back batches");
    test_busy_kicks();

    mark = panel.frame_number;
    start_display("batches");
    check_lines(mark, 0, 95, 0, "batches");
    expect_clean("batches");
  endtask

  // A kick of a half in use is ignored. It adds, replaces and loses no batch, and sets no
  // error. The boxes lie in tile rows 4 and 5, below the rows of the case.
  task automatic test_busy_kicks();
    logic [7:0] status;
    int         count;
    $display("batches: the half of a blend kicked again while it renders");
    list_count = 0;
    add_fill(0, 64, 63, 79, 16'h001F);
    paint_list();
    send_batch(0, list_count);
    wait_idle(200.0, "fill under the blend");
    list_count = 0;
    add_blend(0, 64, 63, 79, 16'hF800, 8);
    paint_list();
    send_batch(1, list_count);
    repeat (300) @(posedge clk_core);
    kick(1, list_count);
    expect_error(1'b0, "a kick of the busy half 1");
    wait_idle(200.0, "blend");

    $display("batches: the rendering half kicked again while the other half waits behind it");
    write_register(REG_IRQ_STATUS, 32'hF);
    list_count = 0;
    add_fill(0, 80, 239, 95, 16'h7BEF);
    paint_list();
    send_batch(0, list_count);
    count = list_count;
    repeat (300) @(posedge clk_core);
    list_count = 0;
    add_fill(128, 64, 239, 79, 16'h07E0);
    paint_list();
    write_list(256, list_count);
    kick(1, list_count);
    repeat (200) @(posedge clk_core);
    kick(0, count);
    read_status(status);
    $display("batches: status byte %02h right after the second kick of half 0", status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("batches: status byte %02h right after a kick of the busy half 0, expected both halves busy", status));
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h0, "batches: IRQ_STATUS while both batches are drawn");
    expect_error(1'b0, "a kick of the busy half 0");
    wait_idle(500.0, "both halves");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h3, "batches: IRQ_STATUS after both batches");
    write_register(REG_IRQ_STATUS, 32'hF);
  endtask

  // watchface: a 90-word watch face and its rebuild time
  task automatic test_watchface();
    int     cycles;
    int     mark;
    int     sent;
    longint start;
    deadline = $realtime + 8.0e6;
    load_case(case_name, "frame.hex");
    start_display("watchface");
    write_register(REG_TILE_CYCLES, 32'h0);
    start = core_cycles;
    send_case(case_name, 0, 0, sent);
    wait_idle(20000.0, "watch face");
    read_tile_cycles(cycles);
    $display("watchface: %0d core cycles for the batch, longest tile %0d", core_cycles - start, cycles);
    $display("FIGURE watchface_tile_cycles %0d", cycles);

    // Check the image at the panel's own timing and 100 ns pixel clock
    restart_display("watchface", mark);
    check_lines(mark, 0, 47, 0, "watchface at the stated pixel clock, rows 0 to 2");
    expect_clean("watchface");
  endtask

  // mbist: refusal while busy, one run, its figure, every macro passing, then the store blank
  task automatic test_mbist();
    int          cycles;
    int          mark;
    logic [11:0] failing;
    logic [31:0] data;
    deadline = $realtime + 4.0e6;

    $display("mbist: start refused while the engine is busy");
    list_count = 0;
    add_pattern(3, 2);
    paint_list();
    send_batch(0, list_count);
    write_register(REG_BIST_CONTROL, 32'h1);
    read_register(REG_BIST_STATUS, data);
    if (data[2:0] !== 3'b100)
      fail($sformatf("mbist: BIST_STATUS %08h after a start while busy, expected refused only", data));
    wait_idle(2000.0, "pattern drawn");
    expect_register(REG_BIST_STATUS, 32'h7, 32'h4, "mbist: BIST_STATUS refused is sticky");

    // The pattern's tiles were blank before, so no old chain is walked when MBIST starts
    $display("mbist: run, with a kick while it runs");
    read_pool(march_pool);
    march_pool_check = 1'b1;
    kick_during_mbist = 1'b1;
    run_mbist("mbist", 1'b0, cycles, failing);
    kick_during_mbist = 1'b0;
    march_pool_check = 1'b0;
    $display("FIGURE mbist_cycles %0d", cycles);
    show_mbist(failing);
    if (failing != 12'h0)
      fail($sformatf("mbist: failing macros %03h, expected none", failing));
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, "mbist: POOL_STATUS after MBIST");

    $display("mbist: store blank after MBIST, and drawing works again");
    fast_display();
    panel.clear_expected(16'h0000);
    mark = panel.frame_number;
    start_display("mbist");
    check_lines(mark, 0, 31, 0, "mbist blank store");
    list_count = 0;
    add_tile(1, 16'hF81F);
    add_tile(17, 16'h07FF);
    add_tile(3, 16'h0000);
    paint_list();
    send_batch(1, list_count);
    wait_idle(200.0, "tiles after MBIST");

    // Tile 3 is filled black, so it must stay blank and take no chunk
    read_pool(data);
    if (data[10:0] != 11'd1014 || data[26:16] != 11'd898)
      fail($sformatf("mbist: F %0d D %0d after two filled tiles and a black one, expected F 1014 D 898",
                     data[10:0], data[26:16]));
    restart_display("mbist", mark);
    check_lines(mark, 0, 31, 0, "mbist draw after");
    stop_display();
    test_rebuild_times();
    test_mbist_walk();
    test_bist_done();
    test_tile_cycles_limit();
    expect_clean("mbist");
  endtask

  // Fixed tiles of the rebuild case, with the model's old and new chain lengths and rebuild times
  int timing_tile [1:3];
  int timing_old [1:3];
  int timing_new [1:3];
  int timing_cycles [1:3];

  task automatic load_timing();
    int handle;
    int batch;
    handle = $fopen("tests/cases/rebuild/timing.txt", "r");
    if (handle == 0)
      stop_bench("tests/cases/rebuild/timing.txt missing");
    for (int n = 1; n <= 3; n++)
      if ($fscanf(handle, "batch %d tile %d old %d new %d cycles %d\n", batch, timing_tile[n], timing_old[n],
                  timing_new[n], timing_cycles[n]) != 5 || batch != n)
        stop_bench($sformatf("tests/cases/rebuild/timing.txt: line %0d unreadable", n));
    $fclose(handle);
  endtask

  // Time one full-tile fill over each fixed tile, display off, against the model
  task automatic test_rebuild_times();
    int cycles;
    int sent;
    $display("mbist: rebuild times of fixed tiles against the model, display off");
    load_timing();
    send_case("rebuild", 0, 0, sent);
    wait_idle(200.0, "fixed tiles drawn");
    for (int n = 1; n <= 2; n++) begin
      write_register(REG_TILE_CYCLES, 32'h0);
      send_case("rebuild", n, n, sent);
      wait_idle(100.0, "fixed tile rebuilt");
      read_tile_cycles(cycles);
      $display("mbist: tile %0d over a %0d-chunk chain took %0d cycles, model %0d", timing_tile[n], timing_old[n],
               cycles, timing_cycles[n]);
      if (cycles != timing_cycles[n])
        fail($sformatf("mbist: tile %0d over a %0d-chunk chain took %0d cycles, the model gives %0d", timing_tile[n],
                       timing_old[n], cycles, timing_cycles[n]));
    end
  endtask

  // Start MBIST while the old chain of the stripe tile is still walked. The commit comes 139
  // cycles after the batch interrupt (the fill's encode and commit), a register write lands
  // about 30 cycles after it begins, and the walk frees one chunk every 5 cycles. A write begun
  // 124 cycles after the interrupt lands about 15 cycles into the 45-cycle walk.
  localparam int WALK_START_DELAY = 124;

  task automatic test_mbist_walk();
    logic [31:0] start_pool;
    logic [31:0] march_read;
    logic [31:0] data;
    longint      pin_cycles;
    int          free_low;
    int          deficit;
    $display("mbist: MBIST started during the walk of tile %0d's %0d-chunk chain", timing_tile[3], timing_old[3]);
    read_pool(start_pool);
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h6);
    void'(load_list("rebuild", 3));
    send_batch(1, list_count);
    wait_irq(100.0, "stripe tile", pin_cycles);
    repeat (WALK_START_DELAY) @(posedge clk_core);
    write_register(REG_BIST_CONTROL, 32'h1);
    read_register(REG_BIST_STATUS, data);
    if (data[0] !== 1'b1 || data[2] !== 1'b0)
      fail($sformatf("mbist: BIST_STATUS %08h after a start during the walk, expected busy and not refused", data));

    // The walk is dropped, so F leaves out at least one chunk of the old chain
    read_pool(march_read);
    free_low = int'(start_pool[10:0]) - timing_new[3];
    deficit = int'(start_pool[26:16]) + (timing_new[3] < 4 ? 4 - timing_new[3] : 0) - (timing_old[3] < 4 ? 4 - timing_old[3] : 0);
    $display("mbist: F %0d during the March, %0d of the old chain's %0d chunks freed", march_read[10:0],
             int'(march_read[10:0]) - free_low, timing_old[3]);
    if (int'(march_read[26:16]) != deficit || int'(march_read[10:0]) < free_low || int'(march_read[10:0]) >= free_low + timing_old[3])
      fail($sformatf("mbist: F %0d D %0d during a March started in the walk, expected D %0d and F %0d to %0d",
                     march_read[10:0], march_read[26:16], deficit, free_low, free_low + timing_old[3] - 1));

    write_register(REG_IRQ_STATUS, 32'h3);
    #200;
    wait_irq(400.0, "MBIST during the walk", pin_cycles);
    expect_register(REG_BIST_STATUS, 32'hFFF7, 32'h2, "mbist: BIST_STATUS after the run during the walk");
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, "mbist: POOL_STATUS after the run during the walk");
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h0);
  endtask

  // Poll BIST_STATUS until the run in progress ends
  task automatic wait_bist_end(string what, output logic [31:0] data);
    realtime limit;
    limit = $realtime + 400000.0;
    do begin
      #2000;
      read_register(REG_BIST_STATUS, data);
    end while (data[0] !== 1'b0 && $realtime < limit);
    if (data[0] !== 1'b0)
      stop_bench($sformatf("mbist: %s still busy after 400 us", what));
  endtask

  // BIST_STATUS done is held from the end of a run until the next run starts, whatever the
  // host does with IRQ_STATUS bist_done
  task automatic test_bist_done();
    logic [31:0] data;
    $display("mbist: BIST_STATUS done after IRQ_STATUS bist_done is cleared");
    expect_register(REG_BIST_STATUS, 32'hFFF7, 32'h2, "mbist: BIST_STATUS once bist_done of the last run is cleared");

    $display("mbist: a run started while bist_done of the run before is still set");
    write_register(REG_BIST_CONTROL, 32'h1);
    wait_bist_end("the first of two runs", data);
    if (data[2:0] !== 3'b010)
      fail($sformatf("mbist: BIST_STATUS %08h after the first of two runs, expected done only", data));
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "mbist: IRQ_STATUS bist_done after the first of two runs");
    write_register(REG_BIST_CONTROL, 32'h1);
    repeat (200) @(posedge clk_core);
    read_register(REG_BIST_STATUS, data);
    $display("mbist: BIST_STATUS %08h 200 cycles into the second run", data);
    if (data[2:0] !== 3'b001)
      fail($sformatf("mbist: BIST_STATUS %08h 200 cycles into the second run, expected busy only", data));
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "mbist: IRQ_STATUS bist_done of the first run during the second");
    wait_bist_end("the second of two runs", data);
    if (data[2:0] !== 3'b010)
      fail($sformatf("mbist: BIST_STATUS %08h after the second of two runs, expected done only", data));
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_register(REG_BIST_STATUS, 32'h7, 32'h2, "mbist: BIST_STATUS once bist_done of the second run is cleared");

    $display("mbist: a refused start leaves done set");
    list_count = 0;
    add_tile(40, 16'h3A5C);
    add_tile(41, 16'hC5A3);
    send_batch(0, list_count);
    write_register(REG_BIST_CONTROL, 32'h1);
    expect_register(REG_BIST_STATUS, 32'h7, 32'h6, "mbist: BIST_STATUS after a refused start");
    wait_idle(200.0, "tiles behind the refused start");
    write_register(REG_IRQ_STATUS, 32'hF);
  endtask

  // One tile under twelve copies, each row of which waits for its own flash read, takes
  // longer than TILE_CYCLES can count
  localparam int LONG_TILE_COPIES = 12;

  task automatic test_tile_cycles_limit();
    int     cycles;
    longint start;
    $display("mbist: TILE_CYCLES of a tile under %0d copies", LONG_TILE_COPIES);
    write_register(REG_TILE_CYCLES, 32'h0);
    list_count = 0;
    for (int n = 0; n < LONG_TILE_COPIES; n++)
      add_copy(112, 112, 127, 127, 'h1000 + 'h200 * n);
    write_list(0, list_count);
    kick(0, list_count);
    start = last_edge_cycle;
    wait_idle(2000.0, "tile under copies");
    read_tile_cycles(cycles);
    $display("mbist: the tile took %0d core cycles from kick to idle, TILE_CYCLES reads %0d", core_cycles - start, cycles);
    if (core_cycles - start <= 65535 + 1000)
      fail($sformatf("mbist: the tile under copies took only %0d core cycles, too few to reach the limit", core_cycles - start));
    if (cycles != 65535)
      fail($sformatf("mbist: TILE_CYCLES reads %0d after a tile of over 65,535 cycles, expected 65535", cycles));
  endtask

  // mbist_stuck: one stuck bit in every macro of one parity, then of the other, so that each
  // macro's collar is seen both failing with its own first address and passing
  task automatic test_mbist_stuck();
    int          cycles;
    logic [11:0] stuck_set;
    logic [11:0] failing;
    deadline = $realtime + 4.0e6;

    for (int run = 0; run < 2; run++) begin
      stuck_set = 12'h0;
      for (int m = 0; m < 12; m++) begin
        stuck_on[m] = m % 2 == run;
        stuck_address[m] = 19 + 17 * m + 3 * run;
        stuck_bit[m] = (5 * m + 11 * run) % 32;
        stuck_value[m] = ((m / 2) % 2) != run;
        stuck_set[m] = stuck_on[m];
        if (stuck_on[m])
          $display("mbist_stuck: macro %0d, bit %0d of word %0d stuck at %0d", m, stuck_bit[m], stuck_address[m],
                   stuck_value[m]);
      end
      run_mbist("mbist_stuck", 1'b0, cycles, failing);
      if (failing != stuck_set) begin
        fail($sformatf("mbist_stuck: failing macros %03h, expected %03h", failing, stuck_set));
        show_mbist(failing);
      end
      for (int m = 0; m < 12; m++)
        if (stuck_on[m])
          expect_register(REG_BIST_FAIL + 8'(m), 32'h3FF, 32'(stuck_address[m]),
                          $sformatf("mbist_stuck: macro %0d first failing address", m));
    end

    for (int m = 0; m < 12; m++)
      stuck_on[m] = 1'b0;
    expect_clean("mbist_stuck");
  endtask

  // spi: every opcode, register read-back, error stickiness, busy halves, core reset, empty kicks
  task automatic test_spi();
    logic [31:0] data;
    logic [31:0] previous;
    logic [7:0]  status;
    logic [7:0]  first_status;
    longint      cycles;
    int          mark;
    bit          seen_reset;
    bit          refused;
    int          lines;
    deadline = $realtime + 6.0e6;

    $display("spi: register read-back");
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'hF, 32'hE, "spi: CONTROL");
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'hF, 32'h0, "spi: CONTROL cleared");
    write_register(REG_H_TIMING, 32'h00A5_5A3C);
    expect_register(REG_H_TIMING, 32'h00FF_FFFF, 32'h00A5_5A3C, "spi: H_TIMING");
    write_register(REG_V_TIMING, 32'h005A_A5C3);
    expect_register(REG_V_TIMING, 32'h00FF_FFFF, 32'h005A_A5C3, "spi: V_TIMING");

    // The line total of 555 pixels sets bits of the line counter that the stated 260 and
    // the short 246 leave clear, so a few lines of it are checked at the pins.
    $display("spi: three lines of the timing read back");
    pixel_ns = fast_pixel_ns;
    panel.set_timing(8'h3C, 8'h5A, 8'hA5, 8'hC3, 8'hA5, 8'h5A);
    lines = panel.line_count;
    start_display("spi");
    while (panel.line_count < lines + 4 && $realtime < deadline)
      #1000;
    if (panel.line_count < lines + 4)
      fail("spi: fewer than three whole lines shown with the timing read back");
    stop_display();
    set_timing(8, 4, 8, 4, 2, 4);
    expect_register(REG_H_TIMING, 32'h00FF_FFFF, 32'h0008_0408, "spi: H_TIMING restored");

    $display("spi: read-only registers ignore writes");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "spi: ID after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h7F, ENGINE_IDLE, "spi: STATUS after a write");
    write_register(REG_POOL_STATUS, 32'h0);
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, "spi: POOL_STATUS after a write");
    write_register(REG_BIST_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_BIST_STATUS, 32'hFFF7, 32'h0, "spi: BIST_STATUS after a write");
    read_register(REG_BIST_CYCLES, previous);
    write_register(REG_BIST_CYCLES, 32'hFFFF_FFFF);
    expect_register(REG_BIST_CYCLES, 32'hFFFF, previous, "spi: BIST_CYCLES after a write");
    read_register(REG_BIST_FAIL + 8'd5, previous);
    write_register(REG_BIST_FAIL + 8'd5, 32'hFFFF_FFFF);
    expect_register(REG_BIST_FAIL + 8'd5, 32'h3FF, previous, "spi: BIST_FAIL_ADDRESS after a write");

    $display("spi: status byte");
    read_status(status);
    if ((status & 8'h3F) !== 8'h04)
      fail($sformatf("spi: status byte %02h, expected 04 under 3F", status));

    $display("spi: list write, kick and batch interrupt");
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h2);
    list_count = 0;
    add_tile(0, 16'hF800);
    add_tile(16, 16'h07E0);
    paint_list();
    write_list(256, list_count);
    kick(1, list_count);
    wait_irq(200.0, "batch 1", cycles);
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h2, "spi: IRQ_STATUS after batch 1");
    write_register(REG_IRQ_STATUS, 32'h1);
    #200;
    if (irq !== 1'b1)
      fail("spi: irq cleared by writing 1 to another IRQ_STATUS bit");
    write_register(REG_IRQ_STATUS, 32'h2);
    #200;
    if (irq !== 1'b0)
      fail("spi: irq still high after IRQ_STATUS was cleared");
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h0, "spi: IRQ_STATUS cleared");
    write_control(32'h0);
    wait_idle(100.0, "batch 1");
    expect_error(1'b0, "a kick and a list write");

    $display("spi: writes into a busy half are refused");
    list_count = 0;
    add_pattern(4, 2);
    paint_list();
    write_list(0, list_count);
    kick(0, list_count);
    list_words[0] = box_word(4'h1, 0, 0, 15, 15, {12'h0, 16'h001F});
    write_list(256 + 7, 1);
    expect_error(1'b0, "a list write into the free half");
    write_list(0, 1);
    expect_register(REG_STATUS, 32'h1, 32'h1, "spi: half 0 still busy after the refused write");
    expect_error(1'b1, "a list write into the busy half");
    expect_error(1'b0, "a second status read");
    write_list(3, 1);
    read_register(REG_ID, data);
    write_register(REG_H_TIMING, 32'h0008_0408);
    expect_error(1'b1, "a refused write and two other transfers");
    expect_error(1'b0, "the status read that took the error");
    wait_idle(5000.0, "pattern drawn");

    // Kick half 0 again unchanged: had a refused word landed, tile 0 would turn blue
    list_count = 0;
    add_pattern(4, 2);
    paint_list();
    kick(0, list_count);
    wait_idle(5000.0, "pattern drawn again");
    fast_display();
    mark = panel.frame_number;
    start_display("spi");
    check_lines(mark, 0, 31, 0, "spi refused words");
    stop_display();

    $display("spi: a kick that marks no tile returns its half at once");
    write_register(REG_IRQ_STATUS, 32'hF);
    if (!load_list("empty", 0))
      stop_bench("spi: tests/cases/empty/list_0.hex missing");
    write_list(256, list_count);
    kick(1, list_count);
    #1000;
    read_status(status);
    if (status[1] !== 1'b0)
      fail($sformatf("spi: status byte %02h, half 1 still busy 1 us after a kick that marks no tile", status));
    kick(0, 0);
    #1000;
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("spi: status byte %02h, half 0 still busy 1 us after an empty kick", status));
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h3, "spi: IRQ_STATUS after two empty kicks");
    write_register(REG_IRQ_STATUS, 32'hF);

    $display("spi: the empty kick behind a busy batch returns once that batch is issued");
    list_count = 0;
    add_pattern(5, 3);
    paint_list();
    write_list(0, list_count);
    kick(0, list_count);
    kick(1, 2);
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("spi: status byte %02h right after both kicks, expected both halves busy", status));
    do
      read_status(status);
    while (status[1] && $realtime < deadline);
    if (status[0] !== 1'b1)
      fail($sformatf("spi: status byte %02h, half 1 returned only after half 0 finished", status));
    wait_idle(5000.0, "pattern behind the empty kick");

    $display("spi: transfers while the core is in reset");
    write_register(REG_SOFT_RESET, 32'h1);
    read_status(first_status);
    seen_reset = first_status[BYTE_IN_RESET];
    read_register(REG_ID, data);
    read_status(status);
    refused = status[BYTE_ERROR];
    seen_reset = seen_reset || status[BYTE_IN_RESET];
    if (refused && data !== 32'h0)
      fail($sformatf("spi: refused read returned %08h", data));
    if (!refused && data !== CHIP_ID)
      fail($sformatf("spi: read after core reset returned %08h without error", data));
    $display("spi: first status %02h after the core reset, the next read %s", first_status, refused ? "refused" : "served");

    write_register(REG_SOFT_RESET, 32'h1);
    write_register(REG_H_TIMING, 32'h0003_0201);
    read_status(status);
    refused = refused || status[BYTE_ERROR];
    seen_reset = seen_reset || status[BYTE_IN_RESET];
    read_register(REG_H_TIMING, data);
    if (status[BYTE_ERROR] && data[23:0] !== 24'h080408)
      fail($sformatf("spi: refused H_TIMING write took effect (%08h)", data));
    if (!status[BYTE_ERROR] && data[23:0] !== 24'h030201)
      fail($sformatf("spi: H_TIMING write after core reset lost without error (%08h)", data));
    if (!seen_reset)
      fail("spi: no transfer right after a core soft reset saw the core in reset, so refusal went unchecked");
    do
      read_status(status);
    while (status[BYTE_IN_RESET] && $realtime < deadline);
    expect_error(1'b0, "the reset polls");

    // One refused word leaves the error toggles of both sides set. A core reset taken while
    // spi_sck is stopped must bring the core side back to the same state, or the next
    // transfers report an error that no transfer caused.
    $display("spi: one refused word, then a core reset with spi_sck stopped");
    wait_idle(5000.0, "core reset");
    list_count = 0;
    add_pattern(6, 2);
    paint_list();
    write_list(0, list_count);
    kick(0, list_count);
    list_words[0] = box_word(4'h1, 0, 0, 15, 15, {12'h0, 16'h001F});
    write_list(0, 1);
    expect_error(1'b1, "a single refused word");
    expect_error(1'b0, "the status read that took that error");
    wait_idle(5000.0, "pattern before the core reset");
    write_register(REG_SOFT_RESET, 32'h1);
    #2000;
    expect_error(1'b0, "a core reset that followed a single refused word");
    expect_error(1'b0, "a second status read after that core reset");
    set_timing(8, 4, 8, 4, 2, 4);
    expect_clean("spi");
  endtask

  // resets: each reset alone in mid-traffic with an access right after it ends, then test_mode
  task automatic test_resets();
    logic [31:0] data;
    logic [7:0]  status;
    int          mark;
    int          edges;
    int          lines;
    deadline = $realtime + 12.0e6;
    fast_display();

    $display("resets: reset pad during a list write, a batch and scanning");
    list_count = 0;
    add_pattern(6, 2);
    paint_list();
    send_batch(0, list_count);
    wait_idle(5000.0, "pattern");
    start_display("resets");
    list_count = 0;
    add_pattern(7, 2);
    send_batch(0, list_count);
    #3000;
    fork
      write_list(256, 200);
    join_none
    #20000;
    panel.strict = 1'b0;
    rst_n = 1'b0;
    spi_abort = 1'b1;
    wait (!spi_go);
    #50;
    expect_display_stopped("reset pad held");
    if (flash_cs_n !== 1'b1 || irq !== 1'b0)
      fail($sformatf("resets: flash_cs_n %b irq %b during the reset pad", flash_cs_n, irq));
    #150;
    rst_n = 1'b1;
    reset_high_since = $realtime;
    core_reset_cycle = core_cycles;

    // first access after the reset pad: the earliest read
    read_register(REG_ID, data);
    if (data !== CHIP_ID)
      fail($sformatf("resets: first read after the reset pad returned %08h", data));
    expect_error(1'b0, "the first read after the reset pad");
    check_reset_state("after the reset pad");
    fast_display();
    panel.clear_expected(16'h0000);
    mark = panel.frame_number;
    start_display("resets");
    check_lines(mark, 0, 31, 0, "resets store blank after the reset pad");
    stop_display();

    $display("resets: reset pad, then a write as the first access");
    pad_reset(200.0);
    write_register(REG_CONTROL, 32'h0000_000E);
    expect_error(1'b0, "the first write after the reset pad");
    expect_register(REG_CONTROL, 32'hF, 32'hE, "resets: first write after the reset pad");
    write_register(REG_CONTROL, 32'h0);
    check_reset_state("after the second reset pad");

    // Stop clk_core before the release, so that the host can act between its edges
    $display("resets: reset pad released with clk_core stopped, the core takes transfers from the ninth edge");
    rst_n = 1'b0;
    #200;
    @(negedge clk_core);
    core_clock_run = 1'b0;
    #20;
    rst_n = 1'b1;
    reset_high_since = $realtime;
    core_reset_cycle = core_cycles;
    read_status(status);
    if (!status[BYTE_IN_RESET])
      fail($sformatf("resets: status byte %02h with clk_core stopped since rst_n rose, core domain not in reset", status));

    // expect a write after eight edges to be dropped
    step_core_clock(8);
    write_register(REG_CONTROL, 32'h0000_000E);
    read_status(status);
    if (!status[BYTE_IN_RESET] || !status[BYTE_ERROR])
      fail($sformatf("resets: status byte %02h after 8 clk_core edges from rst_n rising and a write, expected in reset and error",
                     status));

    // expect the ninth edge to let transfers in
    step_core_clock(1);
    read_status(status);
    if (status[BYTE_IN_RESET] || status[BYTE_ERROR])
      fail($sformatf("resets: status byte %02h after 9 clk_core edges from rst_n rising, expected out of reset and no error",
                     status));
    core_clock_run = 1'b1;
    check_reset_state("after the reset pad with clk_core stopped");

    $display("resets: core soft reset during a batch and scanning");
    fast_display();
    list_count = 0;
    add_pattern(8, 2);
    paint_list();
    send_batch(1, list_count);
    wait_idle(5000.0, "pattern");
    start_display("resets");
    list_count = 0;
    add_pattern(9, 2);
    send_batch(0, list_count);
    #20000;
    panel.strict = 1'b0;
    write_register(REG_SOFT_RESET, 32'h1);
    do
      read_status(status);
    while (status[BYTE_IN_RESET] && $realtime < deadline);

    // first access once the status shows the core out of reset
    write_register(REG_V_TIMING, 32'h0002_0101);
    expect_error(1'b0, "the first write after the core soft reset");
    expect_register(REG_V_TIMING, 32'h00FF_FFFF, 32'h0002_0101, "resets: first write after the core soft reset");
    expect_register(REG_CONTROL, 32'h1, 32'h0, "resets: display_enable after the core soft reset");
    expect_register(REG_STATUS, 32'h7F, ENGINE_IDLE, "resets: STATUS after the core soft reset");
    expect_register(REG_POOL_STATUS, 32'h07FF_07FF, POOL_RESET, "resets: POOL_STATUS after the core soft reset");

    // the display stays stopped until enabled, then starts at a new frame
    count_pclk(3.0 * 260.0 * pixel_ns, edges);
    if (edges != 0)
      fail($sformatf("resets: disp_pclk toggled %0d times after the core soft reset", edges));
    expect_display_stopped("after the core soft reset");
    fast_display();
    panel.clear_expected(16'h0000);
    mark = panel.frame_number;
    start_display("resets");
    check_lines(mark, 0, 31, 0, "resets store blank after the core soft reset");
    list_count = 0;
    add_tile(16, 16'hFFE0);
    add_tile(18, 16'h07FF);
    paint_list();
    send_batch(1, list_count);
    wait_idle(200.0, "tiles after the core soft reset");
    restart_display("resets", mark);
    check_lines(mark, 0, 31, 0, "resets drawing after the core soft reset");

    $display("resets: display soft reset mid-frame during a batch");
    list_count = 0;
    add_pattern(10, 2);
    paint_list();
    send_batch(0, list_count);

    // Reset on line 40, while the batch is still rendering. It runs from line 32 to about 45.
    wait_line(40, 3000.0);
    panel.strict = 1'b0;
    mark = panel.frame_number;
    write_register(REG_SOFT_RESET, 32'h2);
    read_register(REG_CONTROL, data);
    expect_error(1'b0, "the first read after the display soft reset");
    if (data[0] !== 1'b1)
      fail($sformatf("resets: CONTROL %08h after the display soft reset, display_enable lost", data));

    // scanning restarts at a new frame
    #(4.0 * 260.0 * pixel_ns);
    if (panel.frame_number == mark)
      fail("resets: no new frame within four lines of the display soft reset");
    panel.strict = 1'b1;
    wait_idle(5000.0, "batch across the display soft reset");
    restart_display("resets", mark);
    check_lines(mark, 0, 31, 0, "resets after the display soft reset");
    expect_clean("resets");
    check_test_mode();
    test_row_zero_stopped();
  endtask

  // Kick list_words, poll the status byte until both halves are free and the engine is idle,
  // and return the core cycles from the kick. A batch still busy after limit cycles fails, and
  // is then waited for, so that the next step starts idle.
  task automatic time_batch(int half, longint limit, string label, output longint cycles);
    logic [7:0] status;
    longint     start;
    bit         seen_busy;
    write_list(256 * half, list_count);
    kick(half, list_count);
    start = last_edge_cycle;
    seen_busy = 1'b0;
    do begin
      read_status(status);
      if (status[2:0] != 3'b100)
        seen_busy = 1'b1;
    end while (status[2:0] != 3'b100 && core_cycles - start < limit);
    cycles = core_cycles - start;
    if (status[2:0] != 3'b100) begin
      fail($sformatf("resets: %s: batch still busy %0d core cycles after its kick", label, cycles));
      wait_idle(8000.0, label);
      $display("resets: %s: batch done after %0d core cycles", label, core_cycles - start);
    end else begin
      $display("resets: %s: batch done after %0d core cycles", label, cycles);
    end
    if (!seen_busy)
      fail($sformatf("resets: %s: status byte never showed the batch busy", label));
  endtask

  // Tiles of row 0 with the display enabled and pclk_in stopped. A scanout that has not seen a
  // frame start holds no row, so these tiles must be drawn about as fast as with the display
  // disabled. The two cases after a display soft reset leave the frame start toggle at either level.
  task automatic test_row_zero_stopped();
    longint reference;
    longint cycles;
    longint limit;
    real    frame_ns;
    int     mark;
    deadline = $realtime + 30.0e6;
    panel.strict = 1'b0;

    $display("resets: rows 0 and 1 drawn with the display disabled");
    pixel_run = 1'b0;
    pad_reset(200.0);
    panel.abandon();
    list_count = 0;
    add_fill(0, 0, 239, 31, 16'h4208);
    time_batch(0, 100000, "display disabled", reference);
    limit = reference + reference / 4;

    $display("resets: rows 0 and 1 drawn with the display enabled and pclk_in stopped since the reset pad");
    write_control(32'h1);
    list_count = 0;
    add_fill(0, 0, 239, 31, 16'h8410);
    time_batch(1, limit, "pclk_in stopped since the reset pad", cycles);
    display_off();

    pixel_ns = fast_pixel_ns;
    set_timing(1, 1, 1, 1, 1, 1);
    frame_ns = 243.0 * 243.0 * pixel_ns;
    for (int frames = 0; frames < 2; frames++) begin
      $display("resets: display soft reset with pclk_in stopped %0.1f frames after the display starts", frames + 0.3);
      mark = panel.frame_number;
      pixel_run = 1'b1;
      write_control(32'h1);
      while (panel.frame_number <= mark + frames && $realtime < deadline)
        #500;
      #(0.3 * frame_ns);
      pixel_run = 1'b0;
      #2000;
      write_register(REG_SOFT_RESET, 32'h2);
      repeat (100) @(posedge clk_core);
      list_count = 0;
      add_fill(0, 0, 239, 31, 16'(16'h2945 + 16'h4208 * frames));
      time_batch(frames % 2, limit, $sformatf("display soft reset in frame %0d", frames + 1), cycles);
      display_off();
      panel.abandon();
    end

    $display("resets: rows 0 and 1 after the display soft resets");
    fast_display();
    panel.clear_expected(16'h0000);
    paint_list();
    mark = panel.frame_number;
    start_display("resets");
    check_lines(mark, 0, 31, 0, "resets rows 0 and 1 after the display soft resets");
    stop_display();
    expect_clean("resets rows 0 and 1");
  endtask

  // Test mode

  longint pclk_rises = 0;
  longint flash_sck_rises = 0;

  always @(posedge disp_pclk)
    pclk_rises++;

  always @(posedge flash_sck)
    flash_sck_rises++;

  // Watch the pins in test mode for a number of core cycles. Both forwarded clocks must follow
  // clk_core, and no data line may be driven by the chip.
  task automatic watch_test_mode(int cycles, bit held, string label);
    longint pclk_first;
    longint sck_first;
    int     driven;
    int     active;
    pclk_first = pclk_rises;
    sck_first = flash_sck_rises;
    driven = 0;
    active = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (spi_io !== 4'hF || flash_io !== 4'hF)
        driven++;
      if (held && (disp_hsync !== 1'b1 || disp_vsync !== 1'b1 || disp_de !== 1'b0))
        active++;
      if (held && (irq !== 1'b0 || flash_cs_n !== 1'b1))
        active++;
    end
    $display("resets: test_mode, %s: %0d disp_pclk and %0d flash_sck edges in %0d core cycles", label,
             pclk_rises - pclk_first, flash_sck_rises - sck_first, cycles);
    if (pclk_rises - pclk_first < cycles - 2 || pclk_rises - pclk_first > cycles + 2)
      fail($sformatf("resets: test_mode, %s: disp_pclk rose %0d times in %0d core cycles", label,
                     pclk_rises - pclk_first, cycles));
    if (flash_sck_rises - sck_first < cycles - 2 || flash_sck_rises - sck_first > cycles + 2)
      fail($sformatf("resets: test_mode, %s: flash_sck rose %0d times in %0d core cycles", label,
                     flash_sck_rises - sck_first, cycles));
    if (driven != 0)
      fail($sformatf("resets: test_mode, %s: spi_io or flash_io driven in %0d core cycles", label, driven));
    if (active != 0)
      fail($sformatf("resets: test_mode, %s: display, irq or flash_cs_n out of reset in %0d core cycles", label, active));
  endtask

  // test_mode overrides: clk_core on the pixel and flash clocks, the pixel clock gate open
  // through its test pin, resets straight from rst_n, and the data pads as inputs
  task automatic check_test_mode();
    int lines;
    $display("resets: test_mode high with pclk_in stopped and rst_n low");
    panel.strict = 1'b0;
    pixel_run = 1'b0;
    rst_n = 1'b0;
    #200;
    test_mode = 1'b1;
    #100;
    watch_test_mode(100, 1'b1, "rst_n low");

    // The display domain leaves reset with rst_n and runs from clk_core at the reset timing,
    // although display_enable is clear.
    $display("resets: test_mode high, rst_n high");
    panel.set_timing(8, 4, 8, 4, 2, 4);
    panel.abandon();
    lines = panel.line_count;
    @(negedge clk_core);
    rst_n = 1'b1;
    panel.strict = 1'b1;
    watch_test_mode(3 * 260 + 20, 1'b0, "rst_n high");
    if (panel.line_count - lines != 4)
      fail($sformatf("resets: test_mode: %0d lines started in %0d core cycles after rst_n rose, expected 4",
                     panel.line_count - lines, 3 * 260 + 20));
    panel.strict = 1'b0;

    // a status read clocked by clk_core must find spi_io still an input
    spi_cs_n = 1'b0;
    host_drive = 1'b1;
    host_data = 4'h0;
    @(negedge clk_core);
    host_data = 4'h5;
    @(negedge clk_core);
    host_drive = 1'b0;
    watch_test_mode(10, 1'b0, "status read on clk_core");
    spi_cs_n = 1'b1;
    cs_high_since = $realtime;

    $display("resets: back to func mode through the reset pad");
    rst_n = 1'b0;
    #100;
    test_mode = 1'b0;
    pixel_run = 1'b1;
    #100;
    pad_reset(200.0);
    panel.abandon();
    check_reset_state("after test_mode");
    expect_clean("resets after test_mode");
  endtask

  // lock: kicks timed just before row locks at the stated pixel clock (R1)
  int lock_longest = 0;

  // Wait for a panel line, reading and clearing TILE_CYCLES every 10 us to place any slow tile
  task automatic wait_line_timed(int line, real limit_us);
    realtime limit;
    realtime next_read;
    int      cycles;
    limit = $realtime + limit_us * 1000.0;
    next_read = $realtime;
    while (!(panel.in_frame && panel.active_line == line) && $realtime < limit) begin
      if ($realtime >= next_read) begin
        read_tile_cycles(cycles);
        if (cycles > lock_longest)
          lock_longest = cycles;
        if (cycles > TILE_BUDGET) begin
          fail($sformatf("lock: a tile took %0d cycles, committing before panel line %0d of frame %0d",
                         cycles, panel.line_index, panel.frame_number));
          write_register(REG_TILE_CYCLES, 32'h0);
        end
        next_read = $realtime + 10000.0;
      end
      #500;
    end
    if ($realtime >= limit)
      stop_bench($sformatf("line %0d never shown", line));
  endtask

  task automatic test_lock();
    int cycles;
    int mark;
    int rows [3];
    real offsets [3];
    deadline = $realtime + 10.0e6;
    panel.clear_expected(16'h0000);

    // tiles that are not blank, so every rebuild decodes a chain
    list_count = 0;
    add_pattern(11, 4);
    paint_list();
    send_batch(0, list_count);
    wait_idle(5000.0, "background");

    // Row r locks when the scanout starts display line 16r, up to two lines ahead of the panel,
    // and is blocked from the line before. Each kick fills a whole row, so its 15 tiles issue
    // over about three lines around that time.
    $display("lock: row kicks at the stated pixel clock");
    stated_display();

    // Run vertical blanking and the first lines at the fast pixel clock. The stated clock returns
    // on line 6, five lines before the first kick, so the scanout is back at its stated lead by then.
    pixel_ns = fast_pixel_ns;
    start_display("lock");
    write_register(REG_TILE_CYCLES, 32'h0);
    wait_line_timed(6, 20000.0);
    pixel_ns = 100.0;
    rows[0] = 1;
    rows[1] = 2;
    rows[2] = 3;
    offsets[0] = 4.0;
    offsets[1] = 2.5;
    offsets[2] = 1.5;
    for (int k = 0; k < 3; k++) begin
      wait_line_timed(16 * rows[k] - int'(offsets[k]) - 1, 20000.0);
      #((1.0 - (offsets[k] - $floor(offsets[k]))) * 260.0 * pixel_ns);
      list_count = 0;
      add_fill(0, 16 * rows[k], 239, 16 * rows[k] + 15, 16'(16'h4000 + 16'h0111 * rows[k]));
      paint_list();
      $display("lock: row %0d kicked on panel line %0d", rows[k], panel.active_line);
      send_batch(k % 2, list_count);
    end
    wait_line_timed(16 * 4, 20000.0);
    wait_idle(2000.0, "rows 1 to 3");

    // Row 0 locks at the frame start, after vertical blanking. With rows 1 to 3 committed, the
    // lines up to 232 run at the fast pixel clock to save time, and the end of the frame at the
    // stated one.
    pixel_ns = fast_pixel_ns;
    wait_line_timed(232, 20000.0);
    pixel_ns = 100.0;
    wait_line_timed(237, 20000.0);
    list_count = 0;
    add_fill(0, 0, 119, 15, 16'h5A5A);
    paint_list();
    $display("lock: row 0 kicked on panel line %0d", panel.active_line);
    send_batch(0, list_count);
    while (!(panel.in_frame && panel.line_index == 240 + 4 + 2 + 1) && $realtime < deadline)
      #500;
    list_count = 0;
    add_fill(120, 0, 239, 15, 16'hA5A5);
    paint_list();
    $display("lock: row 0 kicked in vertical blanking");
    send_batch(1, list_count);
    wait_line_timed(16, 20000.0);
    wait_idle(2000.0, "row kicks");
    read_tile_cycles(cycles);
    if (cycles > lock_longest)
      lock_longest = cycles;
    if (cycles > TILE_BUDGET)
      fail($sformatf("lock: a tile took %0d cycles after the row 0 kicks", cycles));
    $display("lock: longest tile rebuild %0d cycles", lock_longest);
    $display("FIGURE lock_tile_cycles %0d", lock_longest);

    stop_display();
    fast_display();
    mark = panel.frame_number;
    start_display("lock");
    check_lines(mark, 0, 63, 0, "lock");
    expect_clean("lock");
  endtask

  // display: pixel clock loss mid-row, MBIST while scanning, MBIST with pclk_in stopped (R3)
  task automatic test_display();
    logic [31:0] data;
    logic [11:0] failing;
    int          cycles;
    int          mark;
    realtime     stopped;
    real         frame_ns;
    deadline = $realtime + 14.0e6;
    fast_display();

    $display("display: pclk_in stopped mid-row with a batch on the locked row");
    list_count = 0;
    add_pattern(12, 2);
    paint_list();
    send_batch(0, list_count);
    wait_idle(5000.0, "pattern");
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h8);
    start_display("display");
    wait_line(24, 3000.0);
    #(120.0 * pixel_ns);
    panel.strict = 1'b0;
    pixel_run = 1'b0;
    stopped = $realtime;
    list_count = 0;
    add_fill(0, 16, 239, 31, 16'h3C3C);
    add_blend(40, 10, 200, 28, 16'hFFFF, 10);
    paint_list();
    send_batch(1, list_count);

    // Loss is one frame time without a line-buffer read, 6.5 ms at the stated timing. Watch the
    // irq pin rather than poll STATUS, because host traffic over that time dominates the run.
    frame_ns = 250.0 * 260.0 * 100.0;
    while (irq !== 1'b1 && $realtime < stopped + 1.3 * frame_ns)
      #1000;
    if (irq !== 1'b1)
      stop_bench($sformatf("display: no interrupt %0.0f us after pclk_in stopped", ($realtime - stopped) / 1000.0));
    $display("display: pclk_lost interrupt %0.0f us after pclk_in stopped", ($realtime - stopped) / 1000.0);
    if ($realtime - stopped < 0.95 * frame_ns)
      fail($sformatf("display: pclk_lost %0.0f us after pclk_in stopped, before one frame time",
                     ($realtime - stopped) / 1000.0));
    wait_status(DISPLAY_ACTIVE, 32'h0, 20.0, "the display disabled by the pixel clock loss");
    expect_register(REG_STATUS, PCLK_LOST, PCLK_LOST, "display: STATUS pclk_lost after the loss");
    expect_register(REG_STATUS, DISPLAY_ACTIVE, 32'h0, "display: display_active after pclk_lost");
    expect_register(REG_CONTROL, 32'h1, 32'h0, "display: display_enable after pclk_lost");
    expect_register(REG_IRQ_STATUS, 32'h8, 32'h8, "display: IRQ_STATUS pclk_lost");
    if (irq !== 1'b1)
      fail("display: irq not asserted on pixel clock loss");
    expect_display_stopped("after pclk_lost");
    wait_idle(200.0, "engine idle after pclk_lost");

    $display("display: restart after pclk_lost");
    pixel_run = 1'b1;
    write_register(REG_IRQ_STATUS, 32'h8);
    #200;
    if (irq !== 1'b0)
      fail("display: irq still high after clearing pclk_lost");
    write_control(32'h0);
    expect_register(REG_STATUS, PCLK_LOST, PCLK_LOST, "display: STATUS pclk_lost held until display_enable is written 1");
    mark = panel.frame_number;
    start_display("display");
    check_lines(mark, 0, 31, 0, "display after pclk restart");
    expect_register(REG_STATUS, PCLK_LOST, 32'h0, "display: pclk_lost after the restart");

    $display("display: MBIST started while scanning");
    panel.strict = 1'b0;
    mark = panel.frame_number;
    run_mbist("display", 1'b1, cycles, failing);
    if (failing != 12'h0)
      fail($sformatf("display: MBIST while scanning fails macros %03h", failing));
    panel.clear_expected(16'h0000);
    wait_status(DISPLAY_ACTIVE, DISPLAY_ACTIVE, 200.0, "display active again after MBIST");
    while (panel.frame_number == mark && $realtime < deadline)
      #500;
    panel.strict = 1'b1;
    check_lines(mark, 0, 31, 0, "display blank after MBIST");
    expect_register(REG_STATUS, 32'h7, ENGINE_IDLE, "display: engine idle after MBIST");

    $display("display: MBIST with pclk_in stopped mid-row");
    list_count = 0;
    add_pattern(13, 2);
    paint_list();
    send_batch(0, list_count);
    wait_idle(2000.0, "pattern");
    restart_display("display", mark);
    wait_line(20, 3000.0);
    #(60.0 * pixel_ns);
    panel.strict = 1'b0;
    pixel_run = 1'b0;
    #2000;
    run_mbist("display", 1'b0, cycles, failing);
    if (failing != 12'h0)
      fail($sformatf("display: MBIST with pclk_in stopped fails macros %03h", failing));
    expect_register(REG_STATUS, 32'h7, ENGINE_IDLE, "display: engine idle after MBIST with pclk_in stopped");
    pixel_run = 1'b1;
    stop_display();
    panel.clear_expected(16'h0000);
    list_count = 0;
    add_tile(2, 16'h1F1F);
    add_tile(20, 16'hE0E0);
    paint_list();
    send_batch(1, list_count);
    wait_idle(200.0, "tiles after MBIST");
    mark = panel.frame_number;
    start_display("display");
    check_lines(mark, 0, 31, 0, "display after MBIST with pclk_in stopped");
    expect_clean("display");
    test_long_blanking();
  endtask

  // The loss count runs for one frame time at the stated timing. Lines of 243 pixels at 100 ns
  // with 255 sync and 13 back porch lines put the end of the first active line 269 lines
  // (6.54 ms) after the frame start, just past that count.
  localparam int LOSS_CYCLES = 669500;
  localparam int LONG_SYNC   = 255;
  localparam int LONG_BACK   = 13;

  // A running pixel clock is never lost, however long the vertical blanking
  task automatic test_long_blanking();
    logic [31:0] data;
    real         blanking_ns;
    real         loss_ns;
    int          mark;
    deadline = $realtime + 8.0e6;
    stop_display();
    pixel_ns = 100.0;
    set_timing(1, 1, 1, 1, LONG_SYNC, LONG_BACK);
    blanking_ns = (LONG_SYNC + LONG_BACK + 1) * 243.0 * pixel_ns;
    loss_ns = LOSS_CYCLES * period_ns;
    $display("display: %0.0f us from the frame start to the end of the first active line, loss count %0.0f us",
             blanking_ns / 1000.0, loss_ns / 1000.0);
    if (blanking_ns < loss_ns + 10000.0)
      stop_bench("display: the long blanking does not outlast the loss count");
    write_register(REG_IRQ_STATUS, 32'hF);
    write_control(32'h8);
    mark = panel.frame_number;
    display_on();
    while (panel.frame_number == mark && $realtime < deadline)
      #500;
    panel.strict = 1'b1;

    // read the status just after the loss count would end
    #(panel.frame_time + loss_ns + 3000.0 - $realtime);
    read_register(REG_STATUS, data);
    $display("display: STATUS %08h %0.0f us after the frame start", data, ($realtime - panel.frame_time) / 1000.0);
    if ((data & (PCLK_LOST | DISPLAY_ACTIVE)) !== DISPLAY_ACTIVE)
      fail($sformatf("display: STATUS %08h in a long blanking with pclk_in running, expected display_active without pclk_lost",
                     data));
    expect_register(REG_CONTROL, 32'h1, 32'h1, "display: display_enable in a long blanking");
    expect_register(REG_IRQ_STATUS, 32'h8, 32'h0, "display: IRQ_STATUS pclk_lost in a long blanking");
    if (irq !== 1'b0)
      fail("display: irq raised in a long blanking");

    // check the first lines of the frame at the fast clock
    pixel_ns = fast_pixel_ns;
    check_lines(mark, 0, 31, 0, "display after a long blanking");
    expect_register(REG_STATUS, PCLK_LOST | DISPLAY_ACTIVE, DISPLAY_ACTIVE, "display: STATUS after a long blanking");
    stop_display();
    write_control(32'h0);
    expect_clean("display after a long blanking");
  endtask

  // Start every run from the reset pad
  initial begin
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "spi";
    case_name = test_name;
    void'($value$plusargs("fast_pixel_ns=%f", fast_pixel_ns));
    void'($value$plusargs("case=%s", case_name));
    $display("bench: test %s, clk_core period %0.2f ns", test_name, period_ns);

    // Raise rst_n for a few clocks first, so that every asynchronous reset sees an edge
    #60;
    pad_reset(200.0);
    flash.armed = 1'b1;
    check_reset_state("reset");

    case (test_name)
      "workload":    test_workload();
      "draw":        test_draw();
      "pool":        test_pool();
      "resets":      test_resets();
      "lock":        test_lock();
      "batches":     test_batches();
      "display":     test_display();
      "mbist":       test_mbist();
      "mbist_stuck": test_mbist_stuck();
      "spi":         test_spi();
      "watchface":   test_watchface();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
