// Panel monitor

`timescale 1ns / 1ps

module panel_monitor (
  input logic        pclk,
  input logic        hsync_n,
  input logic        vsync_n,
  input logic        de,
  input logic [15:0] rgb
);

  localparam int WIDTH  = 240;
  localparam int PIXELS = WIDTH * WIDTH;

  // expected and shown images, and the frame in which each line was last shown
  logic [15:0] expected [0:PIXELS-1];
  logic [15:0] shown [0:PIXELS-1];
  int          line_frame [0:WIDTH-1];

  // timing the panel expects, in pixels and lines
  int h_front = 8;
  int h_sync  = 4;
  int h_back  = 8;
  int v_front = 4;
  int v_sync  = 2;
  int v_back  = 4;

  // frame counters: frames started, and the number of the last frame seen whole.
  // Checks start when the testbench first starts the display, since outputs mean nothing before reset.
  int frame_number   = 0;
  int frame_complete = 0;
  int errors         = 0;
  bit strict         = 1'b0;
  int pixel_clocks   = 0;
  int line_count     = 0;
  realtime frame_time = 0.0;

  // Sample on the falling edge, because data launched on one rising edge is taken by the panel at the next
  logic        sample_hsync_n = 1'b1;
  logic        sample_vsync_n = 1'b1;
  logic        sample_de      = 1'b0;
  logic [15:0] sample_rgb     = 16'h0000;

  initial begin
    for (int i = 0; i < PIXELS; i++) begin
      expected[i] = 16'h0000;
      shown[i] = 16'h0000;
    end
    for (int y = 0; y < WIDTH; y++)
      line_frame[y] = 0;
  end

  function automatic void error(string message);
    if (strict) begin
      errors++;
      if (errors <= 12)
        $display("ERROR: panel: %s (frame %0d, at %0t)", message, frame_number, $time);
    end
  endfunction

  // Line and frame structure
  bit in_frame      = 1'b0;
  bit frame_good    = 1'b0;
  int line_index    = 0;
  int column        = 0;
  int active_line   = 0;
  int active_pixels = 0;
  int de_start      = 0;
  int hsync_low     = 0;
  int vsync_low     = 0;
  int first_active  = -1;
  bit previous_hsync_n = 1'b1;
  bit previous_vsync_n = 1'b1;
  bit previous_de      = 1'b0;
  bit line_open        = 1'b0;

  // End the current line and check its length
  function automatic void close_line();
    if (!line_open)
      return;
    if (column != h_sync + h_back + WIDTH + h_front)
      error($sformatf("line %0d lasts %0d pixel clocks, expected %0d", line_index, column,
                      h_sync + h_back + WIDTH + h_front));
    line_open = 1'b0;
  endfunction

  // End the current frame and check its line counts
  function automatic void close_frame();
    if (!in_frame)
      return;
    if (line_index + 1 != v_sync + v_back + WIDTH + v_front)
      error($sformatf("frame has %0d lines, expected %0d", line_index + 1, v_sync + v_back + WIDTH + v_front));
    if (vsync_low != v_sync)
      error($sformatf("vsync low for %0d lines, expected %0d", vsync_low, v_sync));
    if (first_active != v_sync + v_back)
      error($sformatf("first active line at %0d, expected %0d", first_active, v_sync + v_back));
    if (active_line != WIDTH)
      error($sformatf("frame has %0d active lines", active_line));
    in_frame = 1'b0;
  endfunction

  always @(negedge pclk) begin
    sample_hsync_n = hsync_n;
    sample_vsync_n = vsync_n;
    sample_de = de;
    sample_rgb = rgb;
    pixel_clocks++;

    // start a line at the hsync edge, and a frame where vsync falls with it
    if (previous_hsync_n && !sample_hsync_n) begin
      close_line();
      line_count++;
      if (previous_vsync_n && !sample_vsync_n) begin
        close_frame();
        frame_number++;
        frame_time = $realtime;
        in_frame = 1'b1;
        frame_good = 1'b1;
        line_index = 0;
        active_line = 0;
        vsync_low = 0;
        first_active = -1;
      end else if (in_frame) begin
        line_index++;
      end
      line_open = 1'b1;
      column = 0;
      hsync_low = 0;
      active_pixels = 0;
      de_start = -1;
      if (!sample_vsync_n)
        vsync_low++;
    end else if (!previous_vsync_n != !sample_vsync_n && previous_hsync_n == sample_hsync_n) begin
      error("vsync changed away from the hsync edge");
    end

    if (line_open) begin
      if (!sample_hsync_n)
        hsync_low++;
      if (!sample_hsync_n && previous_hsync_n == 1'b0 && column >= h_sync)
        error($sformatf("hsync low for more than %0d pixel clocks", h_sync));
      if (sample_hsync_n && !previous_hsync_n && hsync_low != h_sync)
        error($sformatf("hsync low for %0d pixel clocks, expected %0d", hsync_low, h_sync));

      // collect active pixels
      if (sample_de) begin
        if (!sample_hsync_n)
          error("de high during hsync");
        if (!previous_de) begin
          de_start = column;
          if (column != h_sync + h_back)
            error($sformatf("de rises %0d pixel clocks into the line, expected %0d", column, h_sync + h_back));
          if (!in_frame || line_index < v_sync + v_back || active_line >= WIDTH)
            error($sformatf("de high on line %0d outside the active lines", line_index));
          if (first_active < 0)
            first_active = line_index;
        end
        if (active_pixels < WIDTH && active_line < WIDTH)
          shown[active_line * WIDTH + active_pixels] = sample_rgb;
        active_pixels++;
      end else begin
        if (previous_de) begin
          if (active_pixels != WIDTH)
            error($sformatf("line %0d has %0d active pixels", line_index, active_pixels));
          if (in_frame && active_line < WIDTH) begin
            line_frame[active_line] = frame_number;
            active_line++;
            if (active_line == WIDTH && frame_good)
              frame_complete = frame_number;
          end
        end
      end
      column++;
    end

    previous_hsync_n = sample_hsync_n;
    previous_vsync_n = sample_vsync_n;
    previous_de = sample_de;
  end

  // Drop the frame in progress, for example when the display is stopped
  function automatic void abandon();
    in_frame = 1'b0;
    frame_good = 1'b0;
    line_open = 1'b0;
    previous_hsync_n = 1'b1;
    previous_vsync_n = 1'b1;
    previous_de = 1'b0;
  endfunction

  // Set the timing the panel expects
  function automatic void set_timing(int hf, int hs, int hb, int vf, int vs, int vb);
    h_front = hf;
    h_sync = hs;
    h_back = hb;
    v_front = vf;
    v_sync = vs;
    v_back = vb;
  endfunction

  // Expected image

  function automatic void clear_expected(logic [15:0] color);
    for (int i = 0; i < PIXELS; i++)
      expected[i] = color;
  endfunction

  function automatic logic [15:0] blend_pixel(logic [15:0] source, logic [15:0] destination, int alpha);
    int red;
    int green;
    int blue;
    red = (int'(source[15:11]) * alpha + int'(destination[15:11]) * (32 - alpha) + 16) >> 5;
    green = (int'(source[10:5]) * alpha + int'(destination[10:5]) * (32 - alpha) + 16) >> 5;
    blue = (int'(source[4:0]) * alpha + int'(destination[4:0]) * (32 - alpha) + 16) >> 5;
    return {5'(red), 6'(green), 5'(blue)};
  endfunction

  // Paint a FILL (alpha 32) or BLEND box, clipped as the chip clips it
  function automatic void paint(int x0, int y0, int x1, int y1, logic [15:0] color, int alpha);
    if (x1 > WIDTH - 1) x1 = WIDTH - 1;
    if (y1 > WIDTH - 1) y1 = WIDTH - 1;
    if (alpha > 32) alpha = 32;
    for (int y = y0; y <= y1; y++)
      for (int x = x0; x <= x1; x++)
        expected[y * WIDTH + x] = (alpha == 32) ? color : blend_pixel(color, expected[y * WIDTH + x], alpha);
  endfunction

  // Load the expected image, whose length the testbench has checked
  function automatic void load_expected(string file_name);
    $readmemh(file_name, expected);
  endfunction

  function automatic logic [15:0] truncate(logic [15:0] pixel, int level);
    logic [4:0] low;
    low = 5'((1 << level) - 1);
    return pixel & ~{low, 1'b0, low, low};
  endfunction

  // Compare shown lines first to last per tile line, allowing truncation up to max_level
  // Returns the number of tile lines that differ, and counts the lines matched only when truncated.
  int truncated_lines = 0;
  int level_lines [0:3];

  function automatic int compare(int first, int last, int max_level, string label);
    int wrong;
    int matched;
    bit equal;
    int base;
    wrong = 0;
    truncated_lines = 0;
    for (int level = 0; level < 4; level++)
      level_lines[level] = 0;
    for (int y = first; y <= last; y++) begin
      for (int tile_x = 0; tile_x < 15; tile_x++) begin
        base = y * WIDTH + tile_x * 16;
        matched = -1;
        for (int level = 0; level <= max_level && matched < 0; level++) begin
          equal = 1'b1;
          for (int x = 0; x < 16; x++)
            if (shown[base + x] !== truncate(expected[base + x], level))
              equal = 1'b0;
          if (equal)
            matched = level;
        end
        if (matched > 0)
          truncated_lines++;
        if (matched >= 0)
          level_lines[matched]++;
        if (matched < 0) begin
          wrong++;
          if (wrong <= 6) begin
            string shown_text;
            string expected_text;
            shown_text = "";
            expected_text = "";
            for (int x = 0; x < 16; x++) begin
              shown_text = {shown_text, $sformatf(" %04h", shown[base + x])};
              expected_text = {expected_text, $sformatf(" %04h", expected[base + x])};
            end
            $display("ERROR: panel: %s: tile %0d line %0d (x %0d, y %0d) shows%s", label, (y / 16) * 15 + tile_x,
                     y % 16, tile_x * 16, y, shown_text);
            $display("       expected%s", expected_text);
          end
        end
      end
    end
    return wrong;
  endfunction

  // Copy the shown image into the expected one, to check that it does not change later
  function automatic void keep_shown();
    for (int i = 0; i < PIXELS; i++)
      expected[i] = shown[i];
  endfunction

endmodule
