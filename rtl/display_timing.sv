// Display timing generator

module display_timing (
  input  logic clk_pix,
  input  logic rst_n,
  input  logic [7:0] h_front,
  input  logic [7:0] h_sync,
  input  logic [7:0] h_back,
  input  logic [7:0] v_front,
  input  logic [7:0] v_sync,
  input  logic [7:0] v_back,
  input  logic timing_request,
  output logic timing_acknowledge,
  output logic [7:0] linebuf_read_address,
  input  logic [31:0] linebuf_read_data,
  output logic pix_frame_start_toggle,
  output logic pix_line_done_toggle,
  output logic pix_line_end_toggle,
  output logic [15:0] disp_rgb,
  output logic disp_hsync,
  output logic disp_vsync,
  output logic disp_de
);

  logic [9:0] h_count;
  logic [9:0] v_count;
  logic [9:0] h_total;
  logic [9:0] v_total;
  logic [9:0] h_active_start;
  logic [9:0] v_active_start;
  logic request_synced;
  logic timing_update;
  logic timing_loaded;
  logic [7:0] next_h_front;
  logic [7:0] next_h_sync;
  logic [7:0] next_h_back;
  logic [7:0] next_v_front;
  logic [7:0] next_v_sync;
  logic [7:0] next_v_back;
  logic [7:0] frame_h_front;
  logic [7:0] frame_h_sync;
  logic [7:0] frame_h_back;
  logic [7:0] frame_v_front;
  logic [7:0] frame_v_sync;
  logic [7:0] frame_v_back;
  logic h_active;
  logic v_active;
  logic line_end;
  logic frame_end;
  logic frame_load;
  logic started;
  logic [9:0] h_pixel;
  logic [9:0] v_line;
  logic active_delay1;
  logic active_delay2;
  logic select_delay1;
  logic select_delay2;
  logic hsync_delay1;
  logic hsync_delay2;
  logic vsync_delay1;
  logic vsync_delay2;

  // Take the timing registers from the core
  // The core holds its shadow copy while the request differs from the acknowledge.
  sync_2ff u_request_sync (
    .clk(clk_pix),
    .rst_n(rst_n),
    .d(timing_request),
    .q(request_synced)
  );

  assign timing_update = request_synced != timing_acknowledge;

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      next_h_front <= 8'd8;
      next_h_sync <= 8'd4;
      next_h_back <= 8'd8;
      next_v_front <= 8'd4;
      next_v_sync <= 8'd2;
      next_v_back <= 8'd4;
      timing_acknowledge <= 1'b0;
      timing_loaded <= 1'b0;
    end else if (timing_update) begin
      next_h_front <= h_front;
      next_h_sync <= h_sync;
      next_h_back <= h_back;
      next_v_front <= v_front;
      next_v_sync <= v_sync;
      next_v_back <= v_back;
      timing_acknowledge <= request_synced;
      timing_loaded <= 1'b1;
    end
  end

  // Derive line and frame lengths from the values taken at frame start
  assign h_active_start = 10'(frame_h_sync) + 10'(frame_h_back);
  assign v_active_start = 10'(frame_v_sync) + 10'(frame_v_back);
  assign h_total = h_active_start + 10'd240 + 10'(frame_h_front);
  assign v_total = v_active_start + 10'd240 + 10'(frame_v_front);
  assign line_end = (h_count == h_total - 10'd1);
  assign frame_end = line_end && (v_count == v_total - 10'd1);

  // Start once the first timing values have arrived, and take new ones at every frame end
  assign frame_load = frame_end || (timing_loaded && !started);
  assign h_active = (h_count >= h_active_start) && (h_count < h_active_start + 10'd240);
  assign v_active = (v_count >= v_active_start) && (v_count < v_active_start + 10'd240);
  assign h_pixel = h_count - h_active_start;
  assign v_line = v_count - v_active_start;

  // Count pixels and lines
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= 10'd0;
      v_count <= 10'd0;
      frame_h_front <= 8'd8;
      frame_h_sync <= 8'd4;
      frame_h_back <= 8'd8;
      frame_v_front <= 8'd4;
      frame_v_sync <= 8'd2;
      frame_v_back <= 8'd4;
      pix_frame_start_toggle <= 1'b0;
      pix_line_done_toggle <= 1'b0;
      pix_line_end_toggle <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= timing_loaded;
      if (line_end || !started) begin
        h_count <= 10'd0;
      end else begin
        h_count <= h_count + 10'd1;
      end
      if (frame_load) begin
        v_count <= 10'd0;
        frame_h_front <= next_h_front;
        frame_h_sync <= next_h_sync;
        frame_h_back <= next_h_back;
        frame_v_front <= next_v_front;
        frame_v_sync <= next_v_sync;
        frame_v_back <= next_v_back;
        pix_frame_start_toggle <= !pix_frame_start_toggle;
      end else if (line_end) begin
        v_count <= v_count + 10'd1;
      end
      if (line_end && v_active) begin
        pix_line_done_toggle <= !pix_line_done_toggle;
      end
      if (line_end) begin
        pix_line_end_toggle <= !pix_line_end_toggle;
      end
    end
  end

  // Address the line buffer two cycles ahead of the output
  // Odd lines sit in the upper half of the line buffer
  assign linebuf_read_address = {v_line[0], h_pixel[7:1]};

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      active_delay1 <= 1'b0;
      active_delay2 <= 1'b0;
      select_delay1 <= 1'b0;
      select_delay2 <= 1'b0;
      hsync_delay1 <= 1'b1;
      hsync_delay2 <= 1'b1;
      vsync_delay1 <= 1'b1;
      vsync_delay2 <= 1'b1;
    end else begin
      active_delay1 <= started && h_active && v_active;
      active_delay2 <= active_delay1;
      select_delay1 <= h_pixel[0];
      select_delay2 <= select_delay1;
      hsync_delay1 <= !started || !(h_count < 10'(frame_h_sync));
      hsync_delay2 <= hsync_delay1;
      vsync_delay1 <= !started || !(v_count < 10'(frame_v_sync));
      vsync_delay2 <= vsync_delay1;
    end
  end

  // Register the panel outputs
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      disp_rgb <= 16'd0;
      disp_de <= 1'b0;
      disp_hsync <= 1'b1;
      disp_vsync <= 1'b1;
    end else begin
      disp_rgb <= active_delay2 ? (select_delay2 ? linebuf_read_data[31:16] : linebuf_read_data[15:0]) : 16'd0;
      disp_de <= active_delay2;
      disp_hsync <= hsync_delay2;
      disp_vsync <= vsync_delay2;
    end
  end

endmodule
