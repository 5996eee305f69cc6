// Line encoder
module line_encoder (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic           truncated,
  input  logic [255:0]   pixels,
  output logic           done,
  output logic [257:0]   line_bits,
  output logic [8:0]     line_length
);

  logic         busy_q;
  logic [1:0]   level_q;
  logic [255:0] pixels_q;
  logic         truncated_q;

  // Truncate one channel set of a pixel
  function automatic logic [17:0] split(input logic [15:0] pixel, input logic [1:0] level);
    split[17:12] = 6'(pixel[15:11] >> level);
    split[11:6] = pixel[10:5] >> level;
    split[5:0] = 6'(pixel[4:0] >> level);
  endfunction

  // Append a field at the running position
  function automatic logic [257:0] place(input logic [257:0] line, input logic [8:0] position, input logic [15:0] value, input logic [4:0] width);
    logic [257:0] masked;
    masked = 258'(value & 16'((17'd1 << width) - 17'd1));
    place = line | (masked << position);
  endfunction

  // Least signed width of a difference
  function automatic logic [2:0] signed_width(input logic [5:0] value);
    logic [2:0] width;
    width = 3'd0;
    for (int w = 6; w >= 1; w--) begin
      if ($signed(value) >= -(32'sd1 <<< (w - 1)) && $signed(value) < (32'sd1 <<< (w - 1))) begin
        width = 3'(w);
      end
    end
    signed_width = value == 6'd0 ? 3'd0 : width;
  endfunction

  // Code a line at one level
  function automatic logic [266:0] code(input logic [255:0] source, input logic [1:0] level, input logic with_level);
    logic [5:0]   red [16];
    logic [5:0]   green [16];
    logic [5:0]   blue [16];
    logic [5:0]   difference [3][16];
    logic [5:0]   zigzag [3][16];
    logic [2:0]   channel_width [3];
    logic [2:0]   delta_width [3];
    logic [2:0]   rice_k [3];
    logic [10:0]  rice_cost;
    logic [10:0]  best_cost;
    logic [10:0]  quotient_total;
    logic [4:0]   width;
    logic [8:0]   header;
    logic [4:0]   runs;
    logic [8:0]   length [4];
    logic [1:0]   mode;
    logic [8:0]   position;
    logic [257:0] line;
    logic [17:0]  channels_value;
    logic [15:0]  pixel_value [16];
    logic [3:0]   run_length;
    logic [5:0]   mask [3];
    logic [6:0]   quotient;

    // Split pixels and form differences
    channel_width[0] = 3'(5 - level);
    channel_width[1] = 3'(6 - level);
    channel_width[2] = 3'(5 - level);
    width = 5'd16 - 5'(level) * 5'd3;
    header = with_level ? 9'd4 : 9'd2;
    for (int c = 0; c < 3; c++) begin
      mask[c] = 6'((7'd1 << channel_width[c]) - 7'd1);
    end
    for (int p = 0; p < 16; p++) begin
      channels_value = split(source[16*p +: 16], level);
      red[p] = channels_value[17:12];
      green[p] = channels_value[11:6];
      blue[p] = channels_value[5:0];
      pixel_value[p] = 16'((16'(red[p]) << (5'(channel_width[1]) + 5'(channel_width[2]))) | (16'(green[p]) << channel_width[2]) | 16'(blue[p]));
    end
    for (int p = 1; p < 16; p++) begin
      difference[0][p] = (red[p] - red[p-1]) & mask[0];
      difference[1][p] = (green[p] - green[p-1]) & mask[1];
      difference[2][p] = (blue[p] - blue[p-1]) & mask[2];
    end

    // Sign-extend and zigzag each difference
    for (int c = 0; c < 3; c++) begin
      delta_width[c] = 3'd0;
      for (int p = 1; p < 16; p++) begin
        logic [5:0] extended;
        extended = difference[c][p];
        if (difference[c][p][channel_width[c] - 1]) begin
          extended = difference[c][p] | ~mask[c];
        end
        if (signed_width(extended) > delta_width[c]) begin
          delta_width[c] = signed_width(extended);
        end
        zigzag[c][p] = extended[5] ? 6'(~(extended << 1)) : 6'(extended << 1);
      end
    end

    // Choose the Rice parameter per channel
    quotient_total = 11'd0;
    for (int c = 0; c < 3; c++) begin
      rice_k[c] = 3'd0;
      best_cost = 11'h7ff;
      for (int k = 0; k <= 6; k++) begin
        if (k <= channel_width[c]) begin
          rice_cost = 11'd15 * 11'(k);
          for (int p = 1; p < 16; p++) begin
            rice_cost = rice_cost + 11'(zigzag[c][p] >> k);
          end
          if (rice_cost < best_cost) begin
            best_cost = rice_cost;
            rice_k[c] = 3'(k);
          end
        end
      end
      quotient_total = quotient_total + best_cost - 11'd15 * 11'(rice_k[c]);
    end

    // Count runs
    runs = 5'd1;
    for (int p = 1; p < 16; p++) begin
      if (pixel_value[p] != pixel_value[p-1]) begin
        runs = runs + 5'd1;
      end
    end

    // Compare the four lengths
    length[0] = header + 9'(width) * 9'd16;
    length[1] = header + 9'(runs) * (9'd4 + 9'(width));
    length[2] = header + 9'(width) + 9'd9 + 9'd15 * (9'(delta_width[0]) + 9'(delta_width[1]) + 9'(delta_width[2]));
    length[3] = header + 9'(width) + 9'd9 + 9'd15 * (9'(rice_k[0]) + 9'(rice_k[1]) + 9'(rice_k[2])) + 9'd45 + 9'(quotient_total);
    mode = 2'd1;
    if (length[2] < length[mode]) begin
      mode = 2'd2;
    end
    if (length[3] < length[mode]) begin
      mode = 2'd3;
    end
    if (length[0] < length[mode]) begin
      mode = 2'd0;
    end

    // Pack the chosen coding
    line = '0;
    line = place(line, 9'd0, 16'(mode), 5'd2);
    line = place(line, 9'd2, 16'(level), with_level ? 5'd2 : 5'd0);
    position = header;
    case (mode)
      2'd0: begin
        for (int p = 0; p < 16; p++) begin
          line = place(line, position, pixel_value[p], width);
          position = position + 9'(width);
        end
      end
      2'd1: begin
        run_length = 4'd0;
        for (int p = 0; p < 16; p++) begin
          if (p == 15 || pixel_value[p+1] != pixel_value[p]) begin
            line = place(line, position, 16'(run_length), 5'd4);
            line = place(line, position + 9'd4, pixel_value[p], width);
            position = position + 9'd4 + 9'(width);
            run_length = 4'd0;
          end else begin
            run_length = run_length + 4'd1;
          end
        end
      end
      2'd2: begin
        line = place(line, position, pixel_value[0], width);
        position = position + 9'(width);
        line = place(line, position, {7'd0, delta_width[2], delta_width[1], delta_width[0]}, 5'd9);
        position = position + 9'd9;
        for (int p = 1; p < 16; p++) begin
          for (int c = 0; c < 3; c++) begin
            line = place(line, position, 16'(difference[c][p]), 5'(delta_width[c]));
            position = position + 9'(delta_width[c]);
          end
        end
      end
      default: begin
        line = place(line, position, pixel_value[0], width);
        position = position + 9'(width);
        line = place(line, position, {7'd0, rice_k[2], rice_k[1], rice_k[0]}, 5'd9);
        position = position + 9'd9;
        for (int p = 1; p < 16; p++) begin
          for (int c = 0; c < 3; c++) begin
            line = place(line, position, 16'(zigzag[c][p]), 5'(rice_k[c]));
            position = position + 9'(rice_k[c]);
          end
        end
        for (int p = 1; p < 16; p++) begin
          for (int c = 0; c < 3; c++) begin
            quotient = 7'(zigzag[c][p] >> rice_k[c]);
            line = line | (258'((65'd1 << quotient) - 65'd1) << position);
            position = position + 9'(quotient) + 9'd1;
          end
        end
      end
    endcase
    code = {position, line};
  endfunction

  // Try levels in turn until the line fits
  logic [266:0] attempt;
  assign attempt = code(pixels_q, level_q, truncated_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done <= 1'b0;
      level_q <= 2'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        level_q <= 2'd0;
      end else if (busy_q) begin
        if (!truncated_q || attempt[266:258] <= 9'd125 || level_q == 2'd3) begin
          busy_q <= 1'b0;
          done <= 1'b1;
        end else begin
          level_q <= level_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pixels_q <= pixels;
      truncated_q <= truncated;
    end
    if (busy_q) begin
      line_bits <= attempt[257:0];
      line_length <= attempt[266:258];
    end
  end

endmodule
