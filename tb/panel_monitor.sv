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

  logic [15:0] expected [0:PIXELS-1];
  logic [15:0] captured [0:PIXELS-1];

  // Sample on the falling edge, because data launched on one rising edge is taken by the panel at the next
  logic        sample_hsync_n;
  logic        sample_vsync_n;
  logic        sample_de;
  logic [15:0] sample_rgb;

  always @(negedge pclk) begin
    sample_hsync_n <= hsync_n;
    sample_vsync_n <= vsync_n;
    sample_de      <= de;
    sample_rgb     <= rgb;
  end

  function automatic logic [15:0] truncate(logic [15:0] pixel, int level);
    logic [15:0] mask;
    logic [4:0]  low;
    low = 5'((1 << level) - 1);
    mask = ~({low, 11'b0} | {5'b0, 1'b0, low, 5'b0} | {11'b0, low});
    return pixel & mask;
  endfunction

  // Fill the expected frame with one colour
  task automatic clear_expected(logic [15:0] color);
    for (int i = 0; i < PIXELS; i++)
      expected[i] = color;
  endtask

  // Paint a clipped rectangle into the expected frame
  task automatic fill_expected(int x0, int y0, int x1, int y1, logic [15:0] color);
    for (int y = y0; y <= y1 && y < WIDTH; y++)
      for (int x = x0; x <= x1 && x < WIDTH; x++)
        expected[y * WIDTH + x] = color;
  endtask

  // Load the expected frame, a missing file counts as an error
  task automatic load_expected(string file_name, output int errors);
    int handle;
    errors = 0;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("ERROR: expected frame %s not found", file_name);
      errors = 1;
      return;
    end
    $fclose(handle);
    for (int i = 0; i < PIXELS; i++)
      expected[i] = 16'hxxxx;
    $readmemh(file_name, expected);
    if ($isunknown(expected[PIXELS-1])) begin
      $display("ERROR: expected frame %s holds fewer than %0d words", file_name, PIXELS);
      errors = 1;
    end
  endtask

  // Capture the next whole frame and check its line structure
  task automatic capture(output int errors);
    int  index;
    int  line_pixels;
    int  lines;
    bit  previous_vsync_n;
    bit  previous_de;
    errors = 0;
    index = 0;
    lines = 0;
    line_pixels = 0;

    // wait for frame start
    previous_vsync_n = 1'b0;
    forever begin
      @(posedge pclk);
      if (previous_vsync_n && !sample_vsync_n) break;
      previous_vsync_n = sample_vsync_n;
    end

    // collect active pixels
    previous_de = 1'b0;
    while (lines < WIDTH) begin
      @(posedge pclk);
      if (!sample_vsync_n && index > 0) begin
        $display("ERROR: panel: vsync asserted after %0d active lines", lines);
        errors++;
        break;
      end
      if (sample_de) begin
        if (!sample_hsync_n) begin
          $display("ERROR: panel: de and hsync asserted together");
          errors++;
        end
        captured[index] = sample_rgb;
        index++;
        line_pixels++;
      end else if (previous_de) begin
        if (line_pixels != WIDTH) begin
          $display("ERROR: panel: line %0d has %0d active pixels", lines, line_pixels);
          errors++;
        end
        lines++;
        line_pixels = 0;
        if (index != lines * WIDTH)
          index = lines * WIDTH;
      end
      previous_de = sample_de;
    end
    $display("panel: captured %0d lines at %0t", lines, $time);
  endtask

  // Compare per tile line, allowing truncation up to max_level and, if allowed, tiles still blank
  task automatic compare(int max_level, bit allow_blank_tiles, output int errors, output int truncated_lines);
    int  level;
    int  matched;
    int  shown;
    int  blank_tiles;
    bit  tile_blank;
    bit  tile_match;
    errors = 0;
    shown = 0;
    truncated_lines = 0;
    blank_tiles = 0;
    for (int tile_y = 0; tile_y < 15; tile_y++) begin
      for (int tile_x = 0; tile_x < 15; tile_x++) begin
        tile_blank = 1'b1;
        tile_match = 1'b1;
        for (int line = 0; line < 16; line++) begin
          int base;
          base = (tile_y * 16 + line) * WIDTH + tile_x * 16;
          matched = -1;
          for (level = 0; level <= max_level && matched < 0; level++) begin
            bit equal;
            equal = 1'b1;
            for (int x = 0; x < 16; x++)
              if (captured[base + x] !== truncate(expected[base + x], level))
                equal = 1'b0;
            if (equal) matched = level;
          end
          for (int x = 0; x < 16; x++)
            if (captured[base + x] !== 16'h0000)
              tile_blank = 1'b0;
          if (matched < 0) begin
            tile_match = 1'b0;
            if (!allow_blank_tiles && shown < 8) begin
              $display("ERROR: panel: tile %0d line %0d (x %0d, y %0d) got %04h expected %04h",
                       tile_y * 15 + tile_x, line, tile_x * 16, tile_y * 16 + line,
                       captured[base], expected[base]);
              shown++;
            end
          end else if (matched > 0) begin
            truncated_lines++;
          end
        end
        if (!tile_match) begin
          if (allow_blank_tiles && tile_blank) begin
            blank_tiles++;
          end else begin
            errors++;
            if (allow_blank_tiles && shown < 8) begin
              $display("ERROR: panel: tile %0d is neither blank nor the new content", tile_y * 15 + tile_x);
              shown++;
            end
          end
        end
      end
    end
    $display("panel: %0d tiles wrong, %0d truncated lines, %0d tiles still blank", errors, truncated_lines, blank_tiles);
  endtask

endmodule
