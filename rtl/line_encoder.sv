// Line encoder
module line_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        truncated,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [1:0]  buffer_free,

  output logic        piece_valid,
  output logic [63:0] piece_data,
  output logic [6:0]  piece_length,
  input  logic        piece_ready,
  output logic        emitted
);

  localparam int LEVELS = 4;

  // Take one channel of a pixel at a level
  function automatic logic [5:0] channel(input logic [15:0] pixel, input int c, input int level);
    case (c)
      0: channel = 6'(pixel[15:11] >> level);
      1: channel = 6'(pixel[10:5] >> level);
      default: channel = 6'(pixel[4:0] >> level);
    endcase
  endfunction

  // Take all channels of a pixel at a level
  function automatic logic [17:0] level_value(input logic [15:0] pixel, input int level);
    level_value = {channel(pixel, 0, level), channel(pixel, 1, level), channel(pixel, 2, level)};
  endfunction

  // Measure the signed width of an n-bit difference
  function automatic logic [2:0] signed_width(input logic [5:0] difference, input int bits);
    logic [5:0] magnitude;
    logic [2:0] width;
    magnitude = difference[bits - 1] ? ~difference : difference;
    magnitude = magnitude & 6'((7'd1 << (bits - 1)) - 7'd1);
    width = 3'd1;
    for (int b = 0; b < 5; b++) begin
      if (magnitude[b]) begin
        width = 3'(b + 2);
      end
    end
    signed_width = (difference & 6'((7'd1 << bits) - 7'd1)) == 6'd0 ? 3'd0 : width;
  endfunction

  // Zigzag an n-bit difference
  function automatic logic [5:0] zigzag(input logic [5:0] difference, input int bits);
    logic [5:0] mask;
    mask = 6'((7'd1 << bits) - 7'd1);
    zigzag = ((difference << 1) ^ (difference[bits - 1] ? 6'h3f : 6'h00)) & mask;
  endfunction

  // Store the words in the line buffers
  logic [2:0]  word_index_q;
  logic        fill_buffer_q;
  logic [15:0] line_q [2][16];
  logic [15:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 3'd0;
      fill_buffer_q <= 1'b0;
    end else if (start) begin
      word_index_q <= 3'd0;
      fill_buffer_q <= 1'b0;
    end else if (word_valid) begin
      word_index_q <= word_index_q + 3'd1;
      if (word_index_q == 3'd7) begin
        fill_buffer_q <= !fill_buffer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      line_q[fill_buffer_q][2*word_index_q] <= word_data[15:0];
      line_q[fill_buffer_q][2*word_index_q+1] <= word_data[31:16];
      previous_q <= word_data[31:16];
    end
  end

  // Gather the line statistics for every level
  logic [4:0] runs_q [LEVELS];
  logic [2:0] width_q [LEVELS][3];
  logic [3:0] count_q [LEVELS][3][6];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int l = 0; l < LEVELS; l++) begin
        logic [4:0] runs;
        runs = word_index_q == 3'd0 ? 5'd1 : runs_q[l];
        for (int c = 0; c < 3; c++) begin
          int bits;
          logic [5:0] first_difference;
          logic [5:0] second_difference;
          logic [2:0] width;
          logic [5:0] first_zigzag;
          logic [5:0] second_zigzag;
          bits = (c == 1 ? 6 : 5) - l;
          first_difference = channel(word_data[15:0], c, l) - channel(previous_q, c, l);
          second_difference = channel(word_data[31:16], c, l) - channel(word_data[15:0], c, l);
          if (word_index_q == 3'd0) begin
            first_difference = 6'd0;
          end
          first_zigzag = zigzag(first_difference, bits);
          second_zigzag = zigzag(second_difference, bits);
          width = word_index_q == 3'd0 ? 3'd0 : width_q[l][c];
          if (signed_width(first_difference, bits) > width) begin
            width = signed_width(first_difference, bits);
          end
          if (signed_width(second_difference, bits) > width) begin
            width = signed_width(second_difference, bits);
          end
          width_q[l][c] <= width;
          for (int b = 0; b < 6; b++) begin
            count_q[l][c][b] <= (word_index_q == 3'd0 ? 4'd0 : count_q[l][c][b]) + 4'(first_zigzag[b]) + 4'(second_zigzag[b]);
          end
        end
        if (word_index_q != 3'd0 && level_value(word_data[15:0], l) != level_value(previous_q, l)) begin
          runs = runs + 5'd1;
        end
        if (level_value(word_data[31:16], l) != level_value(word_data[15:0], l)) begin
          runs = runs + 5'd1;
        end
        runs_q[l] <= runs;
      end
    end
  end

  // Find the Rice parameter and quotient total for every level and channel
  logic        last_word_q;
  logic        sum_valid_q;
  logic        sum_buffer_q;
  logic [4:0]  sum_runs_q [LEVELS];
  logic [2:0]  sum_width_q [LEVELS][3];
  logic [2:0]  sum_k_q [LEVELS][3];
  logic [8:0]  sum_quotient_q [LEVELS][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      last_word_q <= word_valid && word_index_q == 3'd7 && !start;
      sum_valid_q <= last_word_q && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word_q) begin
      sum_buffer_q <= !fill_buffer_q;
    end
    for (int l = 0; l < LEVELS; l++) begin
      sum_runs_q[l] <= runs_q[l];
      for (int c = 0; c < 3; c++) begin
        int bits;
        logic [9:0] total [7];
        logic [2:0] k;
        bits = (c == 1 ? 6 : 5) - l;
        sum_width_q[l][c] <= width_q[l][c];
        for (int s = 0; s <= 6; s++) begin
          total[s] = 10'd0;
          for (int b = 0; b < 6; b++) begin
            if (b >= s && b < bits) begin
              total[s] = total[s] + (10'(count_q[l][c][b]) << (b - s));
            end
          end
        end
        // The cost is convex in k, so the first k whose step no longer pays is the least
        k = 3'd0;
        for (int s = 0; s < 6; s++) begin
          if (s < bits && total[s + 1] + 10'(count_q[l][c][s]) > 10'd15) begin
            k = k + 3'd1;
          end
        end
        sum_k_q[l][c] <= k;
        sum_quotient_q[l][c] <= 9'(total[k]);
      end
    end
  end

  // Choose the coding, one slot per line buffer
  logic [1:0]  choice_valid_q;
  logic [1:0]  choice_mode_q [2];
  logic [1:0]  choice_level_q [2];
  logic [8:0]  choice_fields_q [2];
  logic [8:0]  choice_quotient_q [2][3];
  logic        take_buffer_q;
  logic        truncated_q;
  logic        choice_taken;
  logic [1:0]  best_mode [LEVELS];
  logic [LEVELS-1:0] fits;
  logic [8:0]  level_fields [LEVELS];
  logic [1:0]  chosen_level;

  always_ff @(posedge clk) begin
    if (start) begin
      truncated_q <= truncated;
    end
  end

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      logic [8:0] header;
      logic [8:0] width;
      logic [8:0] length [4];
      header = truncated_q ? 9'd4 : 9'd2;
      width = 9'(16 - 3 * l);
      length[0] = header + width * 9'd16;
      length[1] = header + 9'(sum_runs_q[l]) * (width + 9'd4);
      length[2] = header + width + 9'd9 + 9'd15 * (9'(sum_width_q[l][0]) + 9'(sum_width_q[l][1]) + 9'(sum_width_q[l][2]));
      length[3] = header + width + 9'd54 + 9'd15 * (9'(sum_k_q[l][0]) + 9'(sum_k_q[l][1]) + 9'(sum_k_q[l][2])) + sum_quotient_q[l][0] + sum_quotient_q[l][1] + sum_quotient_q[l][2];
      if (length[1] <= length[2] && length[1] <= length[3] && length[1] <= length[0]) begin
        best_mode[l] = 2'd1;
      end else if (length[2] <= length[3] && length[2] <= length[0]) begin
        best_mode[l] = 2'd2;
      end else if (length[3] <= length[0]) begin
        best_mode[l] = 2'd3;
      end else begin
        best_mode[l] = 2'd0;
      end
      fits[l] = length[0] <= 9'd125 || length[1] <= 9'd125 || length[2] <= 9'd125 || length[3] <= 9'd125;
      if (best_mode[l] == 2'd3) begin
        level_fields[l] = {sum_k_q[l][2], sum_k_q[l][1], sum_k_q[l][0]};
      end else begin
        level_fields[l] = {sum_width_q[l][2], sum_width_q[l][1], sum_width_q[l][0]};
      end
    end
    chosen_level = 2'd3;
    if (!truncated_q || fits[0]) begin
      chosen_level = 2'd0;
    end else if (fits[1]) begin
      chosen_level = 2'd1;
    end else if (fits[2]) begin
      chosen_level = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid_q <= 2'b00;
      take_buffer_q <= 1'b0;
    end else if (start) begin
      choice_valid_q <= 2'b00;
      take_buffer_q <= 1'b0;
    end else begin
      if (choice_taken) begin
        choice_valid_q[take_buffer_q] <= 1'b0;
        take_buffer_q <= !take_buffer_q;
      end
      if (sum_valid_q) begin
        choice_valid_q[sum_buffer_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      choice_level_q[sum_buffer_q] <= chosen_level;
      choice_mode_q[sum_buffer_q] <= best_mode[chosen_level];
      for (int c = 0; c < 3; c++) begin
        choice_quotient_q[sum_buffer_q][c] <= sum_quotient_q[chosen_level][c];
      end
      choice_fields_q[sum_buffer_q] <= level_fields[chosen_level];
    end
  end

  // Track the line being sent
  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_HEAD,
    EMIT_FIELDS,
    EMIT_QUOTIENTS
  } emit_state_t;

  emit_state_t emit_state_q;
  logic [19:0] field_q [16];
  logic [4:0]  first_zero_q [15];
  logic [5:0]  second_zero_q [15];
  logic [6:0]  group_length_q [15];
  logic [1:0]  line_mode_q;
  logic [4:0]  field_size_q;
  logic [3:0]  group_q;
  logic [4:0]  fields_left_q;
  logic [6:0]  field_offset_q [8];
  logic [3:0]  pixels_left_q;
  logic [1:0]  code_index_q;
  logic [8:0]  quotient_bits_q;
  logic [63:0] head_piece_q;
  logic [6:0]  head_length_q;
  logic [1:0]  line_level_q;
  logic [8:0]  line_fields_q;
  logic [15:0] run_end_q;
  logic        prepared_q;
  logic [4:0]  lines_emitted_q;
  logic [1:0]  buffer_busy_q;
  logic        emit_step;
  logic        closing;

  // Pack the pixels, run ends and header of the line being taken
  logic [15:0] new_packed [16];
  logic [5:0]  value_taken [16][3];
  logic [15:0] new_run_end;
  logic [63:0] new_head;
  logic [6:0]  new_head_length;
  logic [4:0]  new_field_size;

  always_comb begin
    logic [5:0]  value [16][3];
    logic [2:0]  size [3];
    logic [2:0]  bits [3];
    logic [4:0]  width;
    logic [2:0]  header;
    logic [1:0]  mode;
    logic [1:0]  level;
    logic [8:0]  fields;
    mode = choice_mode_q[take_buffer_q];
    level = choice_level_q[take_buffer_q];
    fields = choice_fields_q[take_buffer_q];
    for (int c = 0; c < 3; c++) begin
      size[c] = fields[3*c +: 3];
    end
    bits[0] = 3'(5 - level);
    bits[1] = 3'(6 - level);
    bits[2] = 3'(5 - level);
    width = 5'd16 - 5'(level) * 5'd3;
    header = truncated_q ? 3'd4 : 3'd2;
    for (int p = 0; p < 16; p++) begin
      value[p][0] = 6'(line_q[take_buffer_q][p][15:11] >> level);
      value[p][1] = 6'(line_q[take_buffer_q][p][10:5] >> level);
      value[p][2] = 6'(line_q[take_buffer_q][p][4:0] >> level);
      new_packed[p] = 16'((16'(value[p][0]) << (5'(bits[1]) + 5'(bits[2]))) | (16'(value[p][1]) << bits[2]) | 16'(value[p][2]));
      for (int c = 0; c < 3; c++) begin
        value_taken[p][c] = value[p][c];
      end
    end
    for (int p = 0; p < 16; p++) begin
      new_run_end[p] = p == 15 || new_packed[p] != new_packed[p < 15 ? p + 1 : p];
    end
    case (mode)
      2'd0: new_field_size = width;
      2'd1: new_field_size = width + 5'd4;
      default: new_field_size = 5'(size[0]) + 5'(size[1]) + 5'(size[2]);
    endcase
    new_head = 64'(mode);
    if (truncated_q) begin
      new_head = new_head | (64'(level) << 2);
    end
    new_head_length = 7'(header);
    if (mode == 2'd2 || mode == 2'd3) begin
      new_head = new_head | (64'(new_packed[0]) << header) | (64'(fields) << (5'(header) + width));
      new_head_length = 7'(header) + 7'(width) + 7'd9;
    end
  end

  // Derive the fields, codes and run records in the header cycle
  logic [19:0] prepared_field [16];
  logic [4:0]  prepared_code [15][3];
  logic [4:0]  prepared_first [15];
  logic [5:0]  prepared_second [15];
  logic [6:0]  prepared_group [15];
  logic [4:0]  prepared_records;
  logic [4:0]  run_rank [16];
  logic [4:0]  run_begin [16];
  logic [4:0]  rank_step [5][16];
  logic [16:0] packed_field [16];
  logic [4:0]  offset [16];
  logic [5:0]  mask [16][3];
  logic [5:0]  difference [16][3];
  logic [5:0]  zig [16][3];
  logic [15:0] packed_value [16];

  always_comb begin
    logic [5:0]  value [16][3];
    logic [2:0]  bits [3];
    logic [2:0]  size [3];
    for (int c = 0; c < 3; c++) begin
      size[c] = line_fields_q[3*c +: 3];
    end
    bits[0] = 3'(5 - line_level_q);
    bits[1] = 3'(6 - line_level_q);
    bits[2] = 3'(5 - line_level_q);
    for (int p = 0; p < 16; p++) begin
      value[p][0] = field_q[p][17:12];
      value[p][1] = field_q[p][11:6];
      value[p][2] = field_q[p][5:0];
      packed_value[p] = 16'((16'(value[p][0]) << (5'(bits[1]) + 5'(bits[2]))) | (16'(value[p][1]) << bits[2]) | 16'(value[p][2]));
    end
    for (int p = 0; p < 16; p++) begin
      prepared_field[p] = 20'(packed_value[p]);
    end
    for (int p = 0; p < 15; p++) begin
      prepared_group[p] = 7'd3;
      prepared_first[p] = 5'd0;
      prepared_second[p] = 6'd1;
      for (int c = 0; c < 3; c++) begin
        prepared_code[p][c] = 5'd0;
      end
    end

    // Code the differences from pixel 1 on
    for (int p = 1; p < 16; p++) begin
      packed_field[p] = 17'd0;
      offset[p] = 5'd0;
      for (int c = 0; c < 3; c++) begin
        mask[p][c] = 6'((7'd1 << bits[c]) - 7'd1);
        difference[p][c] = (value[p][c] - value[p-1][c]) & mask[p][c];
        zig[p][c] = ((difference[p][c] << 1) ^ (difference[p][c][bits[c] - 3'd1] ? 6'h3f : 6'h00)) & mask[p][c];
        if (line_mode_q == 2'd3) begin
          packed_field[p] = packed_field[p] | (17'(zig[p][c] & 6'((7'd1 << size[c]) - 7'd1)) << offset[p]);
          prepared_code[p-1][c] = 5'(zig[p][c] >> size[c]);
        end else begin
          packed_field[p] = packed_field[p] | (17'(difference[p][c] & 6'((7'd1 << size[c]) - 7'd1)) << offset[p]);
        end
        offset[p] = offset[p] + 5'(size[c]);
      end
      prepared_group[p-1] = 7'd3 + 7'(prepared_code[p-1][0]) + 7'(prepared_code[p-1][1]) + 7'(prepared_code[p-1][2]);
      prepared_first[p-1] = prepared_code[p-1][0];
      prepared_second[p-1] = 6'(prepared_code[p-1][0]) + 6'(prepared_code[p-1][1]) + 6'd1;
    end
    if (line_mode_q[1]) begin
      for (int p = 1; p < 16; p++) begin
        prepared_field[p-1] = 20'(packed_field[p]);
      end
      prepared_field[15] = 20'd0;
    end

    // Rank every run end by a parallel prefix count
    for (int p = 0; p < 16; p++) begin
      rank_step[0][p] = 5'(run_end_q[p]);
    end
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 16; p++) begin
        rank_step[l+1][p] = rank_step[l][p] + (p >= (1 << l) ? rank_step[l][p >= (1 << l) ? p - (1 << l) : 0] : 5'd0);
      end
    end
    for (int p = 0; p < 16; p++) begin
      run_rank[p] = p == 0 ? 5'd0 : rank_step[4][p > 0 ? p - 1 : 0];
      run_begin[p] = 5'd0;
      for (int q = 0; q < 15; q++) begin
        if (q < p && run_end_q[q]) begin
          run_begin[p] = 5'(q + 1);
        end
      end
    end
    prepared_records = rank_step[4][15];
    if (line_mode_q == 2'd1) begin
      for (int r = 0; r < 16; r++) begin
        prepared_field[r] = 20'd0;
        for (int p = 0; p < 16; p++) begin
          if (run_end_q[p] && run_rank[p] == 5'(r)) begin
            prepared_field[r] = 20'(5'(p) - run_begin[p]) | (20'(packed_value[p]) << 4);
          end
        end
      end
    end
  end

  // Build the next piece of the line
  emit_state_t next_state;
  logic [63:0] next_piece;
  logic [6:0]  next_length;
  logic        line_last;
  logic [3:0]  field_count;
  logic [2:0]  pixel_count;
  logic [6:0]  group_end [6];
  logic [63:0] zero_bits;
  logic [6:0]  code_end [5][3];
  logic [4:0]  front_code [3];
  logic [8:0]  quotient_bits_left [6];

  always_comb begin
    next_state = emit_state_q;
    next_piece = 64'd0;
    next_length = 7'd0;
    line_last = 1'b0;
    field_count = 4'd0;
    pixel_count = 3'd0;
    zero_bits = 64'd0;
    group_end[0] = 7'd0;
    group_end[1] = group_length_q[0];
    group_end[2] = group_length_q[0] + group_length_q[1];
    group_end[3] = group_end[2] + group_length_q[2];
    group_end[4] = group_end[2] + (group_length_q[2] + group_length_q[3]);
    group_end[5] = group_end[4] + group_length_q[4];
    for (int n = 0; n < 5; n++) begin
      code_end[n][0] = group_end[n] + 7'(first_zero_q[n]);
      code_end[n][1] = group_end[n] + 7'(second_zero_q[n]);
      code_end[n][2] = group_end[n+1] - 7'd1;
    end
    for (int n = 0; n < 6; n++) begin
      quotient_bits_left[n] = quotient_bits_q - 9'(group_end[n]);
    end
    front_code[0] = first_zero_q[0];
    front_code[1] = 5'(second_zero_q[0] - 6'(first_zero_q[0]) - 6'd1);
    front_code[2] = 5'(group_length_q[0] - 7'(second_zero_q[0]) - 7'd2);
    case (emit_state_q)
      EMIT_HEAD: begin
        next_piece = head_piece_q;
        next_length = head_length_q;
        case (line_mode_q)
          2'd2: begin
            next_state = EMIT_FIELDS;
            line_last = field_size_q == 5'd0;
          end
          2'd3: begin
            next_state = field_size_q == 5'd0 ? EMIT_QUOTIENTS : EMIT_FIELDS;
          end
          default: begin
            next_state = EMIT_FIELDS;
          end
        endcase
      end
      EMIT_FIELDS: begin
        field_count = group_q;
        if (5'(field_count) > fields_left_q) begin
          field_count = 4'(fields_left_q);
        end
        for (int j = 0; j < 8; j++) begin
          if (4'(j) < field_count) begin
            next_piece = next_piece | (64'(field_q[j]) << field_offset_q[j]);
          end
        end
        next_length = field_offset_q[1] * 7'(field_count);
        if (fields_left_q == 5'(field_count)) begin
          // Quotients follow the remainders of a Rice line
          if (line_mode_q == 2'd3) begin
            next_state = EMIT_QUOTIENTS;
          end else begin
            line_last = 1'b1;
          end
        end
      end
      EMIT_QUOTIENTS: begin
        // Whole pixels while they fit in a piece, else one code of the front pixel
        if (code_index_q == 2'd0 && group_end[1] <= 7'd64) begin
          for (int n = 1; n <= 5; n++) begin
            if (4'(n) <= pixels_left_q && group_end[n] <= 7'd64) begin
              pixel_count = 3'(n);
            end
          end
          for (int n = 0; n < 5; n++) begin
            if (3'(n) < pixel_count) begin
              for (int c = 0; c < 3; c++) begin
                zero_bits = zero_bits | (64'd1 << code_end[n][c]);
              end
            end
          end
          next_length = group_end[pixel_count];
          for (int i = 0; i < 64; i++) begin
            next_piece[i] = 7'(i) < next_length && !zero_bits[i];
          end
          line_last = 4'(pixel_count) == pixels_left_q;
        end else begin
          next_length = 7'(front_code[code_index_q]) + 7'd1;
          for (int i = 0; i < 64; i++) begin
            next_piece[i] = 5'(i) < front_code[code_index_q] && i < 32;
          end
          line_last = code_index_q == 2'd2 && pixels_left_q == 4'd1;
        end
      end
      default: begin
      end
    endcase
    if (line_last) begin
      next_state = EMIT_IDLE;
    end
  end

  // Take the next line when idle or on a last step known from registers alone
  assign emit_step = emit_state_q != EMIT_IDLE && (!piece_valid || piece_ready);
  assign closing = (emit_state_q == EMIT_FIELDS && line_mode_q != 2'd3 && fields_left_q <= 5'(group_q)) || (emit_state_q == EMIT_QUOTIENTS && code_index_q == 2'd0 && pixels_left_q <= 4'd5 && quotient_bits_q <= 9'd64);
  assign choice_taken = choice_valid_q[take_buffer_q] && (emit_state_q == EMIT_IDLE || (closing && emit_step));
  assign buffer_free = ~buffer_busy_q;
  assign emitted = lines_emitted_q == 5'd16 && !piece_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_data <= '0;
      piece_length <= '0;
      emit_state_q <= EMIT_IDLE;
      piece_valid <= 1'b0;
      lines_emitted_q <= 5'd0;
      buffer_busy_q <= 2'b00;
    end else if (start) begin
      emit_state_q <= EMIT_IDLE;
      piece_valid <= 1'b0;
      lines_emitted_q <= 5'd0;
      buffer_busy_q <= 2'b00;
    end else begin
      if (piece_ready) begin
        piece_valid <= 1'b0;
      end
      if (emit_step) begin
        piece_valid <= 1'b1;
        piece_data <= next_piece;
        piece_length <= next_length;
        emit_state_q <= next_state;
        if (line_last) begin
          lines_emitted_q <= lines_emitted_q + 5'd1;
        end
      end
      if (word_valid && word_index_q == 3'd0) begin
        buffer_busy_q[fill_buffer_q] <= 1'b1;
      end
      if (choice_taken) begin
        buffer_busy_q[take_buffer_q] <= 1'b0;
        emit_state_q <= EMIT_HEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_step) begin
      if (emit_state_q == EMIT_FIELDS) begin
        fields_left_q <= fields_left_q - 5'(field_count);
        for (int p = 0; p < 16; p++) begin
          for (int g = 3; g <= 8; g++) begin
            if (group_q == 4'(g)) begin
              field_q[p] <= p + g < 16 ? field_q[p + g < 16 ? p + g : 0] : 20'd0;
            end
          end
        end
      end
      if (emit_state_q == EMIT_QUOTIENTS) begin
        quotient_bits_q <= quotient_bits_left[pixel_count];
        if (pixel_count == 3'd0) begin
          quotient_bits_q <= quotient_bits_q - 9'(next_length);
        end
        if (pixel_count == 3'd0) begin
          code_index_q <= code_index_q == 2'd2 ? 2'd0 : code_index_q + 2'd1;
        end
        for (int p = 0; p < 15; p++) begin
          for (int n = 1; n <= 5; n++) begin
            if ((pixel_count == 3'(n) || (n == 1 && pixel_count == 3'd0 && code_index_q == 2'd2))) begin
              first_zero_q[p] <= p + n < 15 ? first_zero_q[p + n < 15 ? p + n : 0] : 5'd0;
              second_zero_q[p] <= p + n < 15 ? second_zero_q[p + n < 15 ? p + n : 0] : 6'd1;
              group_length_q[p] <= p + n < 15 ? group_length_q[p + n < 15 ? p + n : 0] : 7'd0;
            end
          end
        end
        if (pixel_count != 3'd0) begin
          pixels_left_q <= pixels_left_q - 4'(pixel_count);
        end else if (code_index_q == 2'd2) begin
          pixels_left_q <= pixels_left_q - 4'd1;
        end
      end
    end
    if (emit_state_q == EMIT_HEAD && !prepared_q) begin
      prepared_q <= 1'b1;
      for (int p = 0; p < 16; p++) begin
        field_q[p] <= prepared_field[p];
      end
      for (int p = 0; p < 15; p++) begin
        first_zero_q[p] <= prepared_first[p];
        second_zero_q[p] <= prepared_second[p];
        group_length_q[p] <= prepared_group[p];
      end
      case (line_mode_q)
        2'd0: fields_left_q <= 5'd16;
        2'd1: fields_left_q <= prepared_records;
        default: fields_left_q <= 5'd15;
      endcase
    end
    if (choice_taken) begin
      prepared_q <= 1'b0;
      for (int p = 0; p < 16; p++) begin
        field_q[p] <= {2'd0, value_taken[p][0], value_taken[p][1], value_taken[p][2]};
      end
      run_end_q <= new_run_end;
      line_level_q <= choice_level_q[take_buffer_q];
      line_fields_q <= choice_fields_q[take_buffer_q];
      for (int j = 0; j < 8; j++) begin
        field_offset_q[j] <= 7'(new_field_size) * 7'(j);
      end
      line_mode_q <= choice_mode_q[take_buffer_q];
      field_size_q <= new_field_size;
      group_q <= new_field_size <= 5'd8 ? 4'd8 : new_field_size <= 5'd10 ? 4'd6 : new_field_size <= 5'd12 ? 4'd5 : new_field_size <= 5'd16 ? 4'd4 : new_field_size <= 5'd21 ? 4'd3 : 4'd2;
      pixels_left_q <= 4'd15;
      code_index_q <= 2'd0;
      quotient_bits_q <= 9'd45 + choice_quotient_q[take_buffer_q][0] + choice_quotient_q[take_buffer_q][1] + choice_quotient_q[take_buffer_q][2];
      head_piece_q <= new_head;
      head_length_q <= new_head_length;
    end
  end

endmodule
