// Line decoder
module line_decoder
#(
  parameter int PIXELS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    truncated,
  input  logic [257:0]            line_bits,
  output logic                    pixel_valid,
  output logic [3:0]              pixel_x,
  output logic [PIXELS*16-1:0]    pixel_data,
  output logic                    done,
  output logic [8:0]              line_length
);

  typedef struct packed {
    logic [8:0] pointer;
    logic [8:0] quotient_pointer;
    logic [4:0] remaining;
    logic [5:0] red;
    logic [5:0] green;
    logic [5:0] blue;
  } step_state_t;

  logic [257:0] bits_q;
  logic         busy_q;
  logic [1:0]   mode_q;
  logic [1:0]   level_q;
  logic [4:0]   width_q;
  logic [2:0]   red_width_q;
  logic [2:0]   green_width_q;
  logic [2:0]   blue_width_q;
  logic [8:0]   fixed_length_q;
  logic [4:0]   index_q;
  step_state_t  state_q;
  logic [2:0]   red_w_q;
  logic [2:0]   green_w_q;
  logic [2:0]   blue_w_q;

  // Extract up to 16 bits at a bit position
  function automatic logic [15:0] field(input logic [257:0] source, input logic [8:0] position, input logic [4:0] width);
    logic [257:0] shifted;
    shifted = source >> position;
    field = 16'({1'b0, shifted[15:0]} & ((17'd1 << width) - 17'd1));
  endfunction

  // Count the ones ahead of the first zero
  function automatic logic [6:0] unary(input logic [257:0] source, input logic [8:0] position);
    logic [257:0] shifted;
    logic         found;
    shifted = source >> position;
    unary = 7'd0;
    found = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (!found && shifted[i]) begin
        unary = unary + 7'd1;
      end else begin
        found = 1'b1;
      end
    end
  endfunction

  // Sign-extend a difference of width w to 6 bits
  function automatic logic [5:0] extend(input logic [15:0] value, input logic [2:0] width);
    logic [5:0] result;
    result = value[5:0];
    for (int i = 1; i < 6; i++) begin
      if (i >= width && width != 3'd0) begin
        result[i] = value[width-1];
      end
    end
    extend = result;
  endfunction

  // Undo the zigzag map
  function automatic logic [5:0] unzigzag(input logic [6:0] quotient, input logic [5:0] remainder, input logic [2:0] k);
    logic [11:0] zig;
    logic [5:0]  half;
    zig = ({5'd0, quotient} << k) | {6'd0, remainder};
    half = zig[6:1];
    unzigzag = zig[0] ? ~half : half;
  endfunction

  // Split a pixel field into channels
  function automatic logic [17:0] channels(input logic [15:0] value, input logic [2:0] red_width, input logic [2:0] green_width, input logic [2:0] blue_width);
    logic [15:0] mask_blue;
    logic [15:0] mask_green;
    logic [15:0] mask_red;
    mask_blue = (16'd1 << blue_width) - 16'd1;
    mask_green = (16'd1 << green_width) - 16'd1;
    mask_red = (16'd1 << red_width) - 16'd1;
    channels[5:0] = 6'(value & mask_blue);
    channels[11:6] = 6'((value >> blue_width) & mask_green);
    channels[17:12] = 6'((value >> (5'(blue_width) + 5'(green_width))) & mask_red);
  endfunction

  // Decode one pixel and advance the pointers
  function automatic step_state_t step(input step_state_t current, input logic [4:0] index);
    step_state_t next;
    logic [17:0] rgb;
    logic [15:0] run_length;
    logic [5:0]  red_low;
    logic [5:0]  green_low;
    logic [5:0]  blue_low;
    logic [6:0]  red_quotient;
    logic [6:0]  green_quotient;
    logic [6:0]  blue_quotient;
    logic [5:0]  channel_mask_red;
    logic [5:0]  channel_mask_green;
    next = current;
    channel_mask_red = 6'((7'd1 << red_width_q) - 7'd1);
    channel_mask_green = 6'((7'd1 << green_width_q) - 7'd1);
    case (mode_q)
      2'd0: begin
        rgb = channels(field(bits_q, current.pointer, width_q), red_width_q, green_width_q, blue_width_q);
        next.red = rgb[17:12];
        next.green = rgb[11:6];
        next.blue = rgb[5:0];
        next.pointer = current.pointer + 9'(width_q);
      end
      2'd1: begin
        if (current.remaining == 5'd0) begin
          run_length = field(bits_q, current.pointer, 5'd4);
          rgb = channels(field(bits_q, current.pointer + 9'd4, width_q), red_width_q, green_width_q, blue_width_q);
          next.red = rgb[17:12];
          next.green = rgb[11:6];
          next.blue = rgb[5:0];
          next.remaining = run_length[4:0];
          next.pointer = current.pointer + 9'd4 + 9'(width_q);
        end else begin
          next.remaining = current.remaining - 5'd1;
        end
      end
      2'd2: begin
        if (index != 5'd0) begin
          red_low = extend(field(bits_q, current.pointer, 5'(red_w_q)), red_w_q);
          green_low = extend(field(bits_q, current.pointer + 9'(red_w_q), 5'(green_w_q)), green_w_q);
          blue_low = extend(field(bits_q, current.pointer + 9'(red_w_q) + 9'(green_w_q), 5'(blue_w_q)), blue_w_q);
          next.red = (current.red + red_low) & channel_mask_red;
          next.green = (current.green + green_low) & channel_mask_green;
          next.blue = (current.blue + blue_low) & channel_mask_red;
          next.pointer = current.pointer + 9'(red_w_q) + 9'(green_w_q) + 9'(blue_w_q);
        end
      end
      default: begin
        if (index != 5'd0) begin
          red_low = field(bits_q, current.pointer, 5'(red_w_q))[5:0];
          green_low = field(bits_q, current.pointer + 9'(red_w_q), 5'(green_w_q))[5:0];
          blue_low = field(bits_q, current.pointer + 9'(red_w_q) + 9'(green_w_q), 5'(blue_w_q))[5:0];
          red_quotient = unary(bits_q, current.quotient_pointer);
          green_quotient = unary(bits_q, current.quotient_pointer + 9'(red_quotient) + 9'd1);
          blue_quotient = unary(bits_q, current.quotient_pointer + 9'(red_quotient) + 9'(green_quotient) + 9'd2);
          next.red = (current.red + unzigzag(red_quotient, red_low, red_w_q)) & channel_mask_red;
          next.green = (current.green + unzigzag(green_quotient, green_low, green_w_q)) & channel_mask_green;
          next.blue = (current.blue + unzigzag(blue_quotient, blue_low, blue_w_q)) & channel_mask_red;
          next.pointer = current.pointer + 9'(red_w_q) + 9'(green_w_q) + 9'(blue_w_q);
          next.quotient_pointer = current.quotient_pointer + 9'(red_quotient) + 9'(green_quotient) + 9'(blue_quotient) + 9'd3;
        end
      end
    endcase
    step = next;
  endfunction

  // Header fields of the line
  logic [1:0]   start_mode;
  logic [1:0]   start_level;
  logic [4:0]   start_width;
  logic [8:0]   header;
  logic [8:0]   body;
  logic [8:0]   coded_widths;
  logic [8:0]   first_pixel;

  assign start_mode = line_bits[1:0];
  assign start_level = truncated ? line_bits[3:2] : 2'd0;
  assign header = truncated ? 9'd4 : 9'd2;
  assign start_width = 5'd16 - 5'(start_level) * 5'd3;
  assign first_pixel = header + 9'(start_width);
  assign coded_widths = 9'(line_bits >> first_pixel);

  // Run the chained pixel steps
  step_state_t chain [PIXELS+1];
  logic [15:0] pixel_word [PIXELS];

  always_comb begin
    chain[0] = state_q;
    for (int p = 0; p < PIXELS; p++) begin
      chain[p+1] = step(chain[p], index_q + 5'(p));
      pixel_word[p] = {5'(chain[p+1].red << level_q), 6'(chain[p+1].green << level_q), 5'(chain[p+1].blue << level_q)};
    end
  end

  // Start, step and finish the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done <= 1'b0;
      pixel_valid <= 1'b0;
      index_q <= 5'd0;
      line_length <= 9'd0;
    end else begin
      done <= 1'b0;
      pixel_valid <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        index_q <= 5'd0;
      end else if (busy_q) begin
        pixel_valid <= 1'b1;
        index_q <= index_q + 5'(PIXELS);
        if (index_q + 5'(PIXELS) >= 5'd16) begin
          busy_q <= 1'b0;
          done <= 1'b1;
          case (mode_q)
            2'd0: line_length <= fixed_length_q;
            2'd1: line_length <= chain[PIXELS].pointer;
            2'd2: line_length <= chain[PIXELS].pointer;
            default: line_length <= chain[PIXELS].quotient_pointer;
          endcase
        end
      end
    end
  end

  // Latch the line and its header
  always_ff @(posedge clk) begin
    if (start) begin
      bits_q <= line_bits;
      mode_q <= start_mode;
      level_q <= start_level;
      width_q <= start_width;
      red_width_q <= 3'(5 - start_level);
      green_width_q <= 3'(6 - start_level);
      blue_width_q <= 3'(5 - start_level);
      red_w_q <= coded_widths[2:0];
      green_w_q <= coded_widths[5:3];
      blue_w_q <= coded_widths[8:6];
      fixed_length_q <= header + 9'(start_width) * 9'd16;
      state_q.remaining <= 5'd0;
      state_q.red <= '0;
      state_q.green <= '0;
      state_q.blue <= '0;
      if (start_mode == 2'd2 || start_mode == 2'd3) begin
        state_q.red <= 6'(channels(16'(line_bits >> header), 3'(5 - start_level), 3'(6 - start_level), 3'(5 - start_level)) >> 12);
        state_q.green <= 6'(channels(16'(line_bits >> header), 3'(5 - start_level), 3'(6 - start_level), 3'(5 - start_level)) >> 6);
        state_q.blue <= 6'(channels(16'(line_bits >> header), 3'(5 - start_level), 3'(6 - start_level), 3'(5 - start_level)));
        state_q.pointer <= first_pixel + 9'd9;
      end else begin
        state_q.pointer <= header;
      end
      state_q.quotient_pointer <= first_pixel + 9'd9 + 9'd15 * (9'(coded_widths[2:0]) + 9'(coded_widths[5:3]) + 9'(coded_widths[8:6]));
    end else if (busy_q) begin
      state_q <= chain[PIXELS];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_data[16*p +: 16] <= pixel_word[p];
    end
    pixel_x <= 4'(index_q);
  end

endmodule
