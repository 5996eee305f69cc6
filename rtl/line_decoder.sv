// Line decoder
module line_decoder
#(
  parameter int PIXELS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 truncated,
  input  logic [4:0]           line_count,

  input  logic [63:0]          piece_data,
  input  logic [6:0]           piece_length,
  input  logic                 piece_valid,
  output logic                 piece_ready,

  output logic                 pixel_valid,
  output logic [3:0]           pixel_x,
  output logic [3:0]           pixel_y,
  output logic [PIXELS*16-1:0] pixel_data,
  output logic                 done,
  output logic [8:0]           line_length
);

  localparam int QUEUE = 16;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_HEAD,
    PARSE_BODY,
    PARSE_REMAINDER,
    PARSE_QUOTIENT
  } parse_state_t;

  // Hold the bit window
  logic [31:0]  front_q;
  logic [159:0] back_q;
  logic [6:0]   lag_q;
  logic [7:0]   level_q;
  logic [7:0]   unread;
  logic         running_q;
  logic         refill;
  logic [159:0] high;
  logic [191:0] view;
  logic [6:0]   take;
  logic [63:0]  bits;
  logic [5:0]   quotient_take;
  logic [31:0]  front_next;

  // Shift the upper window and count the level by the previous take, so that only the lowest 32 bits wait for this one
  assign unread = level_q - 8'(lag_q);
  assign refill = running_q && piece_valid && unread <= 8'd128;
  assign piece_ready = refill;
  assign high = back_q >> lag_q;
  assign view = {high, front_q} | (refill ? 192'(piece_data) << unread : 192'd0);
  assign bits = {high[31:0], front_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q <= '0;
      back_q <= '0;
      lag_q <= 7'd0;
      level_q <= 8'd0;
    end else if (start) begin
      front_q <= '0;
      back_q <= '0;
      lag_q <= 7'd0;
      level_q <= 8'd0;
    end else begin
      front_q <= front_next;
      back_q <= view[191:32];
      lag_q <= take;
      level_q <= unread + (refill ? 8'(piece_length) : 8'd0);
    end
  end

  // Keep the line parameters
  parse_state_t state_q;
  logic         truncated_q;
  logic [4:0]   lines_left_q;
  logic [1:0]   mode_q;
  logic [1:0]   line_level_q;
  logic [4:0]   width_q;
  logic [4:0]   record_q;
  logic [8:0]   fields_q;
  logic [4:0]   field_sum_q;
  logic [7:0]   remainder_total_q;
  logic [3:0]   steps_left_q;
  logic [4:0]   run_left_q;
  logic [15:0]  run_value_q;
  logic [1:0]   remainder_piece_q;
  logic [179:0] remainder_buffer_q;
  logic [1:0]   partial_count_q;
  logic [9:0]   partial_q;
  logic [8:0]   line_used_q;

  // Check the pixel queue space
  logic [4:0]   queue_count_q;
  logic [2:0]   item_count_q;
  logic         space;

  assign space = 5'(QUEUE) - queue_count_q - 5'(item_count_q) >= 5'd4;

  // Skip one pixel of the given level and a fixed number of bits
  function automatic logic [63:0] skip_pixel(input logic [63:0] source, input logic [1:0] level, input int extra);
    case (level)
      2'd0: skip_pixel = source >> (16 + extra);
      2'd1: skip_pixel = source >> (13 + extra);
      2'd2: skip_pixel = source >> (10 + extra);
      default: skip_pixel = source >> (7 + extra);
    endcase
  endfunction

  // Split the header of the next line
  logic [1:0]  head_mode;
  logic [1:0]  head_level;
  logic [2:0]  head_size;
  logic [59:0] head_rest;
  logic [4:0]  head_width;
  logic [4:0]  head_record;
  logic [15:0] head_first;
  logic [8:0]  head_fields;
  logic [4:0]  head_field_sum;
  logic [3:0]  head_run;
  logic [3:0]  head_next_run;
  logic [15:0] head_next_value;
  logic [16:0] head_delta;
  logic [4:0]  head_remainder_start;

  always_comb begin
    head_mode = bits[1:0];
    head_level = truncated_q ? bits[3:2] : 2'd0;
    head_size = truncated_q ? 3'd4 : 3'd2;
    head_rest = truncated_q ? bits[63:4] : bits[61:2];
    head_width = 5'd16 - 5'(head_level) * 5'd3;
    head_record = head_width + 5'd4;
    head_first = 16'(head_rest & ((60'd1 << head_width) - 60'd1));
    head_fields = 9'(skip_pixel(64'(head_rest), head_level, 0));
    head_field_sum = 5'(head_fields[2:0]) + 5'(head_fields[5:3]) + 5'(head_fields[8:6]);
    head_delta = 17'(skip_pixel(64'(head_rest), head_level, 9)) & ((17'd1 << head_field_sum) - 17'd1);
    head_remainder_start = 5'(head_size) + head_width + 5'd9;
    head_run = head_rest[3:0];
    head_next_run = 4'(skip_pixel(64'(head_rest), head_level, 4));
    head_next_value = 16'(skip_pixel(64'(head_rest), head_level, 8)) & ((16'd1 << head_width) - 16'd1);
  end

  // Count zeros across the quotient window
  localparam int CODES = 10;

  logic [CODES:0] at_least [6][32];
  logic [31:0]    zero_hit [CODES+1];
  logic [5:0]     zero_position [CODES+1];
  logic [4:0]     quotient [CODES+1];

  // Join the zero counts of two adjacent spans
  function automatic logic [CODES:0] join_counts(input logic [CODES:0] upper, input logic [CODES:0] lower);
    logic [CODES:0] result;
    for (int k = 0; k <= CODES; k++) begin
      result[k] = 1'b0;
      for (int a = 0; a <= k; a++) begin
        result[k] = result[k] | (upper[a] & lower[k - a]);
      end
    end
    join_counts = result;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign at_least[0][i] = {{(CODES - 1){1'b0}}, !bits[i], 1'b1};
  end

  for (genvar l = 0; l < 5; l++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_span
      if (((i >> l) & 1) == 1) begin : g_join
        assign at_least[l+1][i] = join_counts(at_least[l][i], at_least[l][((i >> l) << l) - 1]);
      end else begin : g_keep
        assign at_least[l+1][i] = at_least[l][i];
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= CODES; k++) begin
      zero_hit[k] = '0;
      zero_position[k] = 6'd0;
    end
    for (int k = 1; k <= CODES; k++) begin
      for (int i = 0; i < 32; i++) begin
        zero_hit[k][i] = !bits[i] && at_least[5][i][k] && (i == 0 || !at_least[5][i > 0 ? i - 1 : 0][k]);
        zero_position[k] = zero_position[k] | ({6{zero_hit[k][i]}} & 6'(i + 1));
      end
    end
    quotient[0] = 5'd0;
    for (int k = 1; k <= CODES; k++) begin
      quotient[k] = 5'(zero_position[k] - zero_position[k-1] - 6'd1);
    end
  end

  // Mark the positions with only ones above them
  logic [31:0] ones_above;

  assign ones_above[31] = 1'b1;
  for (genvar i = 0; i < 31; i++) begin : g_ones
    assign ones_above[i] = ones_above[i+1] && bits[i+1];
  end

  // Pick the quotient codes of this cycle
  logic [5:0]  codes_left;
  logic [CODES:0] code_count_is;
  logic [CODES:0] left_at_least;
  logic [CODES:0] left_is;
  logic [CODES:1] limit_q;
  logic [CODES:1] limit_next;
  logic [31:0] reach;
  logic [31:0] last_hit;
  logic [3:0]  codes;
  logic [3:0]  code_total;
  logic [2:0]  quotient_pixels;
  logic [4:0]  code [14];

  always_comb begin
    codes_left = 6'(steps_left_q) * 6'd3 - 6'(partial_count_q);
    for (int k = 0; k <= CODES; k++) begin
      left_at_least[k] = codes_left >= 6'(k);
      left_is[k] = codes_left == 6'(k);
    end
    // Take every complete code in the window, at most CODES and never past the line
    for (int k = 0; k <= CODES; k++) begin
      code_count_is[k] = at_least[5][31][k] && left_at_least[k] && (k == CODES || !at_least[5][31][k < CODES ? k + 1 : k] || left_is[k]);
    end
    codes = 4'd0;
    for (int k = 1; k <= CODES; k++) begin
      if (code_count_is[k]) begin
        codes = 4'(k);
      end
    end

    // Register the code limit of the next step, so that the stop search starts from a flop
    for (int k = 1; k <= CODES; k++) begin
      limit_next[k] = codes_left - 6'(codes) == 6'(k) || (k == CODES && codes_left - 6'(codes) > 6'(CODES));
    end

    // Stop at the zero that reaches the code limit, or at the last zero below it
    quotient_take = 6'd0;
    for (int i = 0; i < 32; i++) begin
      reach[i] = |(limit_q & at_least[5][i][CODES:1]);
      last_hit[i] = !bits[i] && (reach[i] ? i == 0 || !reach[i > 0 ? i - 1 : 0] : ones_above[i]);
      quotient_take = quotient_take | ({6{last_hit[i]}} & 6'(i + 1));
    end

    // Skip a window without a zero, which a valid line never holds
    if (&bits[31:0]) begin
      quotient_take = 6'd32;
    end
    code_total = 4'(partial_count_q) + codes;
    quotient_pixels = 3'(code_total / 4'd3);
    // Put the held codes of a split pixel in front of the new ones
    for (int g = 0; g < 14; g++) begin
      code[g] = 5'd0;
      case (partial_count_q)
        2'd0: begin
          if (g < CODES) begin
            code[g] = quotient[g < CODES ? g + 1 : 0];
          end
        end
        2'd1: begin
          if (g == 0) begin
            code[g] = partial_q[4:0];
          end else if (g <= CODES) begin
            code[g] = quotient[g <= CODES ? g : 0];
          end
        end
        default: begin
          if (g < 2) begin
            code[g] = partial_q[5*g +: 5];
          end else if (g <= CODES + 1) begin
            code[g] = quotient[g <= CODES + 1 ? g - 1 : 0];
          end
        end
      endcase
    end
  end

  // Fetch the remainders of the quotient pixels
  logic [7:0]   remainder_offset_q;
  logic [7:0]   remainder_next [5];
  logic [47:0]  remainder_bits;
  logic [11:0]  remainder_field [4];

  // Step the offset by whole pixels, so that no multiply sits in front of the cut
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      remainder_next[k] = remainder_offset_q + 8'(k) * 8'(field_sum_q);
    end
  end

  // Shift by decoded offset digits, since a binary shifter of eight steps is too deep in front of the field cut
  always_comb begin
    logic [62:0] coarse;
    coarse = '0;
    for (int h = 0; h < 16; h++) begin
      coarse = coarse | ({63{remainder_offset_q[7:4] == 4'(h)}} & 63'(remainder_buffer_q >> (16 * h)));
    end
    remainder_bits = '0;
    for (int f = 0; f < 16; f++) begin
      remainder_bits = remainder_bits | ({48{remainder_offset_q[3:0] == 4'(f)}} & 48'(coarse >> f));
    end
  end

  // Cut the remainder field of one pixel, at most 12 bits, by decoded offset digits
  function automatic logic [11:0] cut_field(input logic [47:0] source, input logic [5:0] offset);
    logic [18:0] coarse;
    coarse = '0;
    for (int h = 0; h < 6; h++) begin
      coarse = coarse | ({19{offset[5:3] == 3'(h)}} & 19'(source >> (8 * h)));
    end
    cut_field = '0;
    for (int f = 0; f < 8; f++) begin
      cut_field = cut_field | ({12{offset[2:0] == 3'(f)}} & 12'(coarse >> f));
    end
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      remainder_field[j] = cut_field(remainder_bits, 6'(j) * 6'(field_sum_q)) & 12'((13'd1 << field_sum_q) - 13'd1);
    end
  end

  // Count the remainder bits still to capture
  logic [7:0] remainder_left;

  assign remainder_left = remainder_total_q - {remainder_piece_q, 6'd0};

  // Cut the body fields apart from the shared field select, so that the remainder cut of a Rice line stays off the path into run_value_q
  logic [16:0] body_field [2];

  always_comb begin
    case (mode_q)
      2'd0: begin
        body_field[0] = 17'(bits) & ((17'd1 << width_q) - 17'd1);
        body_field[1] = 17'(skip_pixel(bits, line_level_q, 0)) & ((17'd1 << width_q) - 17'd1);
      end
      2'd1: begin
        if (run_left_q >= 5'd2) begin
          body_field[0] = 17'(run_value_q);
          body_field[1] = 17'(run_value_q);
        end else if (run_left_q == 5'd1) begin
          body_field[0] = 17'(run_value_q);
          body_field[1] = 17'(bits >> 4) & ((17'd1 << width_q) - 17'd1);
        end else begin
          body_field[0] = 17'(bits >> 4) & ((17'd1 << width_q) - 17'd1);
          if (bits[3:0] != 4'd0) begin
            body_field[1] = body_field[0];
          end else begin
            body_field[1] = 17'(skip_pixel(bits, line_level_q, 8)) & ((17'd1 << width_q) - 17'd1);
          end
        end
      end
      default: begin
        body_field[0] = 17'(bits) & ((17'd1 << field_sum_q) - 17'd1);
        body_field[1] = 17'(bits >> field_sum_q) & ((17'd1 << field_sum_q) - 17'd1);
      end
    endcase
  end

  // Parse one step
  logic         parse;
  logic [2:0]   items;
  logic [3:0]   absolute;
  logic [16:0]  field [4];
  logic [14:0]  quotients [4];
  logic         line_end;

  // Every step reads at most 64 bits, so a full window never stalls a line
  assign parse = running_q && unread >= 8'd64 && space && state_q != PARSE_IDLE;

  always_comb begin
    take = 7'd0;
    items = 3'd0;
    absolute = 4'd0;
    line_end = 1'b0;
    for (int j = 0; j < 4; j++) begin
      field[j] = '0;
      quotients[j] = '0;
    end
    if (parse) begin
      case (state_q)
        PARSE_HEAD: begin
          case (head_mode)
            2'd0: begin
              items = 3'd2;
              absolute = 4'b0011;
              field[0] = 17'(head_first);
              field[1] = 17'(skip_pixel(64'(head_rest), head_level, 0)) & ((17'd1 << head_width) - 17'd1);
              take = 7'(head_size) + 7'(head_width) * 7'd2;
            end
            2'd1: begin
              items = 3'd2;
              absolute = 4'b0011;
              field[0] = 17'(head_rest >> 4) & ((17'd1 << head_width) - 17'd1);
              if (head_run != 4'd0) begin
                field[1] = field[0];
                take = 7'(head_size) + 7'(head_record);
              end else begin
                field[1] = 17'(head_next_value);
                take = 7'(head_size) + 7'(head_record) * 7'd2;
              end
            end
            2'd2: begin
              items = 3'd2;
              absolute = 4'b0001;
              field[0] = 17'(head_first);
              field[1] = head_delta;
              take = 7'(head_size) + 7'(head_width) + 7'd9 + 7'(head_field_sum);
            end
            default: begin
              items = 3'd1;
              absolute = 4'b0001;
              field[0] = 17'(head_first);
              take = 7'(head_remainder_start) + (head_field_sum >= 5'd3 ? 7'd32 : 7'(head_field_sum) * 7'd15);
            end
          endcase
        end
        PARSE_BODY: begin
          items = 3'd2;
          line_end = steps_left_q == 4'd1;
          field[0] = body_field[0];
          field[1] = body_field[1];
          case (mode_q)
            2'd0: begin
              absolute = 4'b0011;
              take = 7'(width_q) * 7'd2;
            end
            2'd1: begin
              absolute = 4'b0011;
              if (run_left_q >= 5'd2) begin
                take = 7'd0;
              end else if (run_left_q == 5'd1 || bits[3:0] != 4'd0) begin
                take = 7'(record_q);
              end else begin
                take = 7'(record_q) * 7'd2;
              end
            end
            default: begin
              take = 7'(field_sum_q) * 7'd2;
            end
          endcase
        end
        PARSE_REMAINDER: begin
          take = remainder_left > 8'd64 ? 7'd64 : 7'(remainder_left);
        end
        PARSE_QUOTIENT: begin
          // Codes of a pixel may straddle windows, so whole pixels go out and the rest waits
          items = quotient_pixels;
          take = 7'(quotient_take);
          line_end = 4'(quotient_pixels) == steps_left_q;
          for (int j = 0; j < 4; j++) begin
            field[j] = 17'(remainder_field[j]);
            quotients[j] = {code[3*j+2], code[3*j+1], code[3*j]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Decode the take of every state onto one select line per window position
  localparam int REACH = 65;

  logic [95:0]      window;
  logic [6:0]       early_take;
  logic [6:0]       long_take;
  logic             body_long;
  logic [REACH-1:0] early_select;
  logic [REACH-1:0] long_select;
  logic [4:0]       head_shape;
  logic [REACH-1:0] head_choice [5];
  logic [REACH-1:0] head_select;
  logic [31:0]      quotient_front;
  logic [REACH-1:0] front_select;
  logic [31:0]      other_front;

  assign window = view[95:0];

  // Decode the body and remainder takes, which come from registers
  always_comb begin
    case (mode_q)
      2'd0: early_take = 7'(width_q) * 7'd2;
      2'd1: early_take = run_left_q >= 5'd2 ? 7'd0 : 7'(record_q);
      default: early_take = 7'(field_sum_q) * 7'd2;
    endcase
    if (state_q == PARSE_REMAINDER) begin
      early_take = remainder_left > 8'd64 ? 7'd64 : 7'(remainder_left);
    end
  end

  assign long_take = 7'(record_q) * 7'd2;
  assign body_long = mode_q == 2'd1 && run_left_q == 5'd0 && bits[3:0] == 4'd0;

  for (genvar t = 0; t < REACH; t++) begin : g_early
    assign early_select[t] = early_take == 7'(t);
    assign long_select[t] = long_take == 7'(t);
  end

  // Decode the header take for each size and level, so that only the mode, run and field sum arrive late
  for (genvar c = 0; c < 5; c++) begin : g_shape
    localparam int SIZE = c < 4 ? 4 : 2;
    localparam int WIDTH = c < 4 ? 16 - 3 * c : 16;
    localparam int TAIL = SIZE + WIDTH + 9;

    logic [4:0]       sum;
    logic [REACH-1:0] choice;

    assign sum = 5'(bits[SIZE + WIDTH +: 3]) + 5'(bits[SIZE + WIDTH + 3 +: 3]) + 5'(bits[SIZE + WIDTH + 6 +: 3]);

    // Join the positions that two modes share
    always_comb begin
      choice = '0;
      choice[SIZE + 2 * WIDTH] = head_mode == 2'd0;
      choice[SIZE + WIDTH + 4] = choice[SIZE + WIDTH + 4] | (head_mode == 2'd1 && head_run != 4'd0);
      choice[SIZE + 2 * WIDTH + 8] = choice[SIZE + 2 * WIDTH + 8] | (head_mode == 2'd1 && head_run == 4'd0);
      for (int s = 0; s < 22; s++) begin
        choice[TAIL + s] = choice[TAIL + s] | (head_mode == 2'd2 && sum == 5'(s));
      end
      choice[TAIL] = choice[TAIL] | (head_mode == 2'd3 && sum == 5'd0);
      choice[TAIL + 15] = choice[TAIL + 15] | (head_mode == 2'd3 && sum == 5'd1);
      choice[TAIL + 30] = choice[TAIL + 30] | (head_mode == 2'd3 && sum == 5'd2);
      choice[TAIL + 32] = choice[TAIL + 32] | (head_mode == 2'd3 && sum >= 5'd3);
    end

    assign head_choice[c] = head_shape[c] ? choice : '0;
  end

  assign head_shape = truncated_q ? 5'(4'b0001 << bits[3:2]) : 5'b10000;
  assign head_select = head_choice[0] | head_choice[1] | head_choice[2] | head_choice[3] | head_choice[4];

  // Take the quotient window at the one-hot last zero, or past the whole window if it has none
  always_comb begin
    quotient_front = &bits[31:0] ? window[63:32] : 32'd0;
    for (int i = 0; i < 32; i++) begin
      quotient_front = quotient_front | ({32{last_hit[i]}} & window[i + 1 +: 32]);
    end
  end

  // Pick the select of the state
  always_comb begin
    front_select = REACH'(1);
    if (parse) begin
      case (state_q)
        PARSE_HEAD: front_select = head_select;
        PARSE_BODY: front_select = body_long ? long_select : early_select;
        PARSE_REMAINDER: front_select = early_select;
        default: begin
        end
      endcase
    end
  end

  // Select the next front, where no take is above 64, and put the quotient window in last
  always_comb begin
    other_front = '0;
    for (int t = 0; t < REACH; t++) begin
      other_front = other_front | ({32{front_select[t]}} & window[t +: 32]);
    end
  end

  assign front_next = parse && state_q == PARSE_QUOTIENT ? quotient_front : other_front;

  // Advance the parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_sum_q <= '0;
      fields_q <= '0;
      line_level_q <= '0;
      mode_q <= '0;
      partial_count_q <= '0;
      limit_q <= '0;
      partial_q <= '0;
      record_q <= '0;
      remainder_buffer_q <= '0;
      remainder_piece_q <= '0;
      remainder_offset_q <= '0;
      remainder_total_q <= '0;
      run_left_q <= '0;
      run_value_q <= '0;
      steps_left_q <= '0;
      truncated_q <= '0;
      width_q <= '0;
      state_q <= PARSE_IDLE;
      running_q <= 1'b0;
      lines_left_q <= 5'd0;
      line_length <= 9'd0;
      line_used_q <= 9'd0;
    end else if (start) begin
      state_q <= PARSE_HEAD;
      running_q <= 1'b1;
      truncated_q <= truncated;
      lines_left_q <= line_count;
      line_used_q <= 9'd0;
    end else if (parse) begin
      line_used_q <= line_used_q + 9'(take);
      if (line_end) begin
        line_length <= line_used_q + 9'(take);
        line_used_q <= 9'd0;
        state_q <= lines_left_q == 5'd0 ? PARSE_IDLE : PARSE_HEAD;
        running_q <= lines_left_q != 5'd0;
      end
      case (state_q)
        PARSE_HEAD: begin
          lines_left_q <= lines_left_q - 5'd1;
          mode_q <= head_mode;
          line_level_q <= head_level;
          width_q <= head_width;
          record_q <= head_record;
          fields_q <= head_fields;
          field_sum_q <= head_field_sum;
          remainder_total_q <= 8'(head_field_sum) * 8'd15 - 8'd32;
          remainder_buffer_q[31:0] <= 32'(skip_pixel(64'(head_rest), head_level, 9));
          remainder_piece_q <= 2'd0;
          remainder_offset_q <= 8'd0;
          partial_count_q <= 2'd0;
          limit_q <= (CODES)'(1) << (CODES - 1);
          if (head_mode == 2'd3) begin
            steps_left_q <= 4'd15;
            state_q <= head_field_sum >= 5'd3 ? PARSE_REMAINDER : PARSE_QUOTIENT;
          end else begin
            steps_left_q <= 4'd7;
            state_q <= PARSE_BODY;
          end
          if (head_run != 4'd0) begin
            run_left_q <= 5'(head_run) - 5'd1;
            run_value_q <= 16'(head_rest >> 4) & ((16'd1 << head_width) - 16'd1);
          end else begin
            run_left_q <= 5'(head_next_run);
            run_value_q <= head_next_value;
          end
        end
        PARSE_BODY: begin
          steps_left_q <= steps_left_q - 4'd1;
          if (run_left_q >= 5'd2) begin
            run_left_q <= run_left_q - 5'd2;
          end else if (run_left_q == 5'd1) begin
            run_left_q <= 5'(bits[3:0]);
            run_value_q <= 16'(body_field[1]);
          end else if (bits[3:0] != 4'd0) begin
            run_left_q <= 5'(bits[3:0]) - 5'd1;
            run_value_q <= 16'(body_field[0]);
          end else begin
            run_left_q <= 5'(4'(skip_pixel(bits, line_level_q, 4)));
            run_value_q <= 16'(body_field[1]);
          end
        end
        PARSE_REMAINDER: begin
          // Select the piece with constant part-selects (see tile_store). A Rice line is never longer than its RAW coding, so kR + kG + kB is at most 12 and 180 bits hold every remainder
          if (remainder_piece_q == 2'd0) begin
            remainder_buffer_q[95:32] <= bits;
          end
          if (remainder_piece_q == 2'd1) begin
            remainder_buffer_q[159:96] <= bits;
          end
          if (remainder_piece_q == 2'd2) begin
            remainder_buffer_q[179:160] <= bits[19:0];
          end
          remainder_piece_q <= remainder_piece_q + 2'd1;
          if (remainder_left <= 8'd64) begin
            state_q <= PARSE_QUOTIENT;
          end
        end
        PARSE_QUOTIENT: begin
          steps_left_q <= steps_left_q - 4'(quotient_pixels);
          remainder_offset_q <= remainder_next[quotient_pixels];
          partial_count_q <= 2'(code_total - 4'(quotient_pixels) * 4'd3);
          limit_q <= limit_next;
          partial_q <= {code[3*quotient_pixels+1], code[3*quotient_pixels]};
        end
        default: begin
        end
      endcase
    end
  end

  // Register the parsed items
  logic [3:0]   item_absolute_q;
  logic [16:0]  item_field_q [4];
  logic [14:0]  item_quotients_q [4];
  logic         item_rice_q;
  logic [1:0]   item_level_q;
  logic [8:0]   item_fields_q;
  logic [3:0]   item_offset_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_count_q <= 3'd0;
    end else begin
      item_count_q <= items;
    end
  end

  always_ff @(posedge clk) begin
    item_absolute_q <= absolute;
    for (int j = 0; j < 4; j++) begin
      item_field_q[j] <= j < 2 ? field[j] : 17'(field[j][11:0]);
      item_quotients_q[j] <= quotients[j];
    end
    if (state_q == PARSE_HEAD) begin
      item_rice_q <= head_mode == 2'd3;
      item_level_q <= head_level;
      item_fields_q <= head_fields;
      item_offset_q[0] <= 4'(head_fields[2:0]);
      item_offset_q[1] <= 4'(head_fields[2:0]) + 4'(head_fields[5:3]);
    end else begin
      item_rice_q <= mode_q == 2'd3;
      item_level_q <= line_level_q;
      item_fields_q <= fields_q;
      item_offset_q[0] <= 4'(fields_q[2:0]);
      item_offset_q[1] <= 4'(fields_q[2:0]) + 4'(fields_q[5:3]);
    end
  end

  // Rebuild pixels from items
  logic [5:0]  previous_q [3];
  logic [5:0]  difference [4][3];
  logic [5:0]  absolute_value [4][3];
  logic [5:0]  channel_value [5][3];
  logic [15:0] rebuilt [4];

  always_comb begin
    logic [2:0] channel_bits [3];
    logic [2:0] field_width [3];
    logic [3:0] field_offset [3];
    logic [4:0] value_offset [3];
    logic [5:0] channel_mask [3];
    logic [5:0] base;
    logic [5:0] pair;
    logic [5:0] run_sum [4];
    channel_bits[0] = 3'(5 - item_level_q);
    channel_bits[1] = 3'(6 - item_level_q);
    channel_bits[2] = 3'(5 - item_level_q);
    value_offset[0] = 5'(channel_bits[1]) + 5'(channel_bits[2]);
    value_offset[1] = 5'(channel_bits[2]);
    value_offset[2] = 5'd0;
    for (int c = 0; c < 3; c++) begin
      field_width[c] = item_fields_q[3*c +: 3];
      channel_mask[c] = 6'((7'd1 << channel_bits[c]) - 7'd1);
    end
    field_offset[0] = 4'd0;
    field_offset[1] = item_offset_q[0];
    field_offset[2] = item_offset_q[1];

    // Turn every field into a channel difference or value
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 3; c++) begin
        logic [5:0] part;
        logic [11:0] zig;
        part = 6'(item_field_q[j] >> field_offset[c]) & 6'((7'd1 << field_width[c]) - 7'd1);
        zig = (12'(item_quotients_q[j][5*c +: 5]) << field_width[c]) | 12'(part);
        // Only the first two items of a step come from a line without quotients
        if (item_rice_q || j >= 2) begin
          difference[j][c] = zig[0] ? ~zig[6:1] : zig[6:1];
        end else begin
          difference[j][c] = part;
          for (int b = 1; b < 6; b++) begin
            if (3'(b) >= field_width[c] && field_width[c] != 3'd0) begin
              difference[j][c][b] = part[field_width[c] - 3'd1];
            end
          end
        end
        absolute_value[j][c] = 6'(item_field_q[j] >> value_offset[c]) & channel_mask[c];
      end
    end

    // Add the later differences as a tree, since only the first item of a step can follow a value
    for (int c = 0; c < 3; c++) begin
      channel_value[0][c] = previous_q[c];
      base = item_absolute_q[0] ? absolute_value[0][c] : previous_q[c] + difference[0][c];
      pair = difference[1][c] + difference[2][c];
      run_sum[0] = 6'd0;
      run_sum[1] = difference[1][c];
      run_sum[2] = pair;
      run_sum[3] = pair + difference[3][c];
      for (int j = 0; j < 4; j++) begin
        if (j < 2 && item_absolute_q[j]) begin
          channel_value[j+1][c] = absolute_value[j][c];
        end else begin
          channel_value[j+1][c] = (base + run_sum[j]) & channel_mask[c];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      rebuilt[j] = {5'(channel_value[j+1][0] << item_level_q), 6'(channel_value[j+1][1] << item_level_q), 5'(channel_value[j+1][2] << item_level_q)};
    end
  end

  // Queue the pixels with the rebuilt ones behind them
  logic [15:0] queue_q [QUEUE];
  logic [15:0] joined [QUEUE];
  logic [8:0]  output_count_q;
  logic [8:0]  output_total_q;
  logic [4:0]  available;
  logic        pop;
  logic [4:0]  popped;

  assign available = queue_count_q + 5'(item_count_q);
  assign pop = available >= 5'(PIXELS);
  assign popped = pop ? 5'(PIXELS) : 5'd0;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      joined[i] = queue_q[i];
      for (int j = 0; j < 4; j++) begin
        if (5'(i) == queue_count_q + 5'(j)) begin
          joined[i] = rebuilt[j];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 5'd0;
    end else if (start) begin
      queue_count_q <= 5'd0;
    end else begin
      queue_count_q <= available - popped;
    end
  end

  always_ff @(posedge clk) begin
    if (item_count_q != 3'd0) begin
      for (int c = 0; c < 3; c++) begin
        previous_q[c] <= channel_value[item_count_q][c];
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (pop && i + PIXELS < QUEUE) begin
        queue_q[i] <= joined[i + PIXELS];
      end else if (!pop) begin
        queue_q[i] <= joined[i];
      end
    end
  end

  // Send the pixels out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      done <= 1'b0;
      output_count_q <= 9'd0;
      output_total_q <= 9'd0;
    end else if (start) begin
      pixel_valid <= 1'b0;
      done <= 1'b0;
      output_count_q <= 9'd0;
      output_total_q <= {line_count, 4'd0};
    end else begin
      pixel_valid <= pop;
      done <= pop && output_count_q + 9'(PIXELS) == output_total_q;
      if (pop) begin
        output_count_q <= output_count_q + 9'(PIXELS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pixel_x <= output_count_q[3:0];
      pixel_y <= output_count_q[7:4];
      for (int p = 0; p < PIXELS; p++) begin
        pixel_data[16*p +: 16] <= joined[p];
      end
    end
  end

endmodule
