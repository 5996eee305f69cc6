// Line encoder
module line_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        truncated,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [1:0]  buffer_free,
  output logic        line_decided,
  output logic        line_retry,

  output logic        piece_valid,
  output logic [63:0] piece_data,
  output logic [6:0]  piece_length,
  input  logic        piece_ready,
  output logic        emitted
);

  // Take one channel of a truncated pixel
  function automatic logic [5:0] channel(input logic [15:0] pixel, input int c);
    case (c)
      0: channel = 6'(pixel[15:11]);
      1: channel = 6'(pixel[10:5]);
      default: channel = 6'(pixel[4:0]);
    endcase
  endfunction

  // Measure the signed width of a difference already wrapped to its channel
  function automatic logic [2:0] signed_width(input logic [5:0] difference, input logic [5:0] sign_mask);
    logic [5:0] magnitude;
    logic [2:0] width;
    magnitude = (difference & sign_mask) != 6'd0 ? ~difference : difference;
    magnitude = magnitude & (sign_mask - 6'd1);
    width = 3'd1;
    for (int b = 0; b < 5; b++) begin
      if (magnitude[b]) begin
        width = 3'(b + 2);
      end
    end
    signed_width = difference == 6'd0 ? 3'd0 : width;
  endfunction

  // Zigzag a difference already wrapped to its channel
  function automatic logic [5:0] zigzag(input logic [5:0] difference, input logic [5:0] sign_mask);
    zigzag = ((difference << 1) ^ ((difference & sign_mask) != 6'd0 ? 6'h3f : 6'h00)) & ((sign_mask << 1) - 6'd1);
  endfunction

  // Drop the low bits of every channel of a pixel
  function automatic logic [15:0] truncate(input logic [15:0] pixel, input logic [1:0] level);
    truncate = {5'(pixel[15:11] >> level), 6'(pixel[10:5] >> level), 5'(pixel[4:0] >> level)};
  endfunction

  // Store the words in the line buffers
  logic [1:0]  stats_level_q;
  logic [1:0]  decide_level_q;
  logic        last_word_q;
  logic        sum_valid_q;
  logic        sum_buffer_q;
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
    end else if (sum_valid_q && line_retry) begin
      word_index_q <= 3'd0;
      fill_buffer_q <= sum_buffer_q;
    end else if (word_valid) begin
      word_index_q <= word_index_q + 3'd1;
      if (word_index_q == 3'd7) begin
        fill_buffer_q <= !fill_buffer_q;
      end
    end
  end

  // Keep the pixels at the level being tried, because a retry reads the line again
  logic [15:0] low_pixel;
  logic [15:0] high_pixel;

  assign low_pixel = truncate(word_data[15:0], stats_level_q);
  assign high_pixel = truncate(word_data[31:16], stats_level_q);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      line_q[fill_buffer_q][2*word_index_q] <= low_pixel;
      line_q[fill_buffer_q][2*word_index_q+1] <= high_pixel;
      previous_q <= high_pixel;
    end
  end

  // Gather the line statistics at the level being tried
  logic [4:0] runs_q;
  logic [2:0] width_q [3];
  logic [3:0] count_q [3][6];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      logic [4:0] runs;
      runs = word_index_q == 3'd0 ? 5'd1 : runs_q;
      for (int c = 0; c < 3; c++) begin
        logic [5:0] sign_mask;
        logic [5:0] first_difference;
        logic [5:0] second_difference;
        logic [2:0] width;
        logic [5:0] first_zigzag;
        logic [5:0] second_zigzag;
        sign_mask = 6'((c == 1 ? 6'd32 : 6'd16) >> stats_level_q);
        first_difference = (channel(low_pixel, c) - channel(previous_q, c)) & ((sign_mask << 1) - 6'd1);
        second_difference = (channel(high_pixel, c) - channel(low_pixel, c)) & ((sign_mask << 1) - 6'd1);
        if (word_index_q == 3'd0) begin
          first_difference = 6'd0;
        end
        first_zigzag = zigzag(first_difference, sign_mask);
        second_zigzag = zigzag(second_difference, sign_mask);
        width = word_index_q == 3'd0 ? 3'd0 : width_q[c];
        if (signed_width(first_difference, sign_mask) > width) begin
          width = signed_width(first_difference, sign_mask);
        end
        if (signed_width(second_difference, sign_mask) > width) begin
          width = signed_width(second_difference, sign_mask);
        end
        width_q[c] <= width;
        for (int b = 0; b < 6; b++) begin
          count_q[c][b] <= (word_index_q == 3'd0 ? 4'd0 : count_q[c][b]) + 4'(first_zigzag[b]) + 4'(second_zigzag[b]);
        end
      end
      if (word_index_q != 3'd0 && low_pixel != previous_q) begin
        runs = runs + 5'd1;
      end
      if (high_pixel != low_pixel) begin
        runs = runs + 5'd1;
      end
      runs_q <= runs;
    end
  end

  // Find the Rice parameter and quotient total of every channel
  // Counts above the channel width are zero, so the sums need no level.
  logic [4:0]  sum_runs_q;
  logic [2:0]  sum_width_q [3];
  logic [2:0]  sum_k_q [3];
  logic [8:0]  sum_quotient_q;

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
    logic [8:0] quotient_total;
    if (last_word_q) begin
      sum_buffer_q <= !fill_buffer_q;
    end
    sum_runs_q <= runs_q;
    quotient_total = 9'd0;
    for (int c = 0; c < 3; c++) begin
      logic [9:0] total [7];
      logic [2:0] k;
      sum_width_q[c] <= width_q[c];
      total[6] = 10'd0;
      for (int s = 5; s >= 0; s--) begin
        total[s] = 10'(count_q[c][s]) + (total[s + 1] << 1);
      end
      // The cost is convex in k, so the first k whose step no longer pays is the least
      k = 3'd0;
      for (int s = 0; s < 6; s++) begin
        if (total[s + 1] + 10'(count_q[c][s]) > 10'd15) begin
          k = k + 3'd1;
        end
      end
      sum_k_q[c] <= k;
      quotient_total = quotient_total + 9'(total[k]);
    end
    sum_quotient_q <= quotient_total;
  end

  // Choose the coding, one slot per line buffer
  logic [1:0]  choice_valid_q;
  logic [1:0]  choice_mode_q [2];
  logic [1:0]  choice_level_q [2];
  logic [8:0]  choice_fields_q [2];
  logic [8:0]  choice_quotient_q [2];
  logic        take_buffer_q;
  logic        truncated_q;
  logic        choice_taken;
  logic [1:0]  best_mode;
  logic        fits;
  logic [8:0]  best_fields;

  always_ff @(posedge clk) begin
    if (start) begin
      truncated_q <= truncated;
    end
  end

  always_comb begin
    logic [8:0] header;
    logic [8:0] width;
    logic [8:0] length [4];
    header = truncated_q ? 9'd4 : 9'd2;
    width = 9'd16 - 9'(decide_level_q) * 9'd3;
    length[0] = header + width * 9'd16;
    length[1] = header + 9'(sum_runs_q) * (width + 9'd4);
    length[2] = header + width + 9'd9 + 9'd15 * (9'(sum_width_q[0]) + 9'(sum_width_q[1]) + 9'(sum_width_q[2]));
    length[3] = header + width + 9'd54 + 9'd15 * (9'(sum_k_q[0]) + 9'(sum_k_q[1]) + 9'(sum_k_q[2])) + sum_quotient_q;
    if (length[1] <= length[2] && length[1] <= length[3] && length[1] <= length[0]) begin
      best_mode = 2'd1;
    end else if (length[2] <= length[3] && length[2] <= length[0]) begin
      best_mode = 2'd2;
    end else if (length[3] <= length[0]) begin
      best_mode = 2'd3;
    end else begin
      best_mode = 2'd0;
    end
    fits = length[0] <= 9'd125 || length[1] <= 9'd125 || length[2] <= 9'd125 || length[3] <= 9'd125;
    if (best_mode == 2'd3) begin
      best_fields = {sum_k_q[2], sum_k_q[1], sum_k_q[0]};
    end else begin
      best_fields = {sum_width_q[2], sum_width_q[1], sum_width_q[0]};
    end
  end

  // Read a truncated line again at the next level until it fits or reaches level 3
  // The next line is read at level 0 meanwhile and read again after a retry.
  assign line_decided = sum_valid_q;
  assign line_retry = truncated_q && !fits && decide_level_q != 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_level_q <= 2'd0;
      decide_level_q <= 2'd0;
    end else if (start) begin
      stats_level_q <= 2'd0;
      decide_level_q <= 2'd0;
    end else if (sum_valid_q && line_retry) begin
      stats_level_q <= decide_level_q + 2'd1;
    end else if (word_valid && word_index_q == 3'd7) begin
      stats_level_q <= 2'd0;
      decide_level_q <= stats_level_q;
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
      if (sum_valid_q && !line_retry) begin
        choice_valid_q[sum_buffer_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      choice_level_q[sum_buffer_q] <= decide_level_q;
      choice_mode_q[sum_buffer_q] <= best_mode;
      choice_quotient_q[sum_buffer_q] <= 9'd45 + sum_quotient_q;
      choice_fields_q[sum_buffer_q] <= best_fields;
    end
  end

  // Pack the channels of a pixel into its W-bit value at a level
  function automatic logic [15:0] pack_pixel(input logic [15:0] pixel, input logic [1:0] level);
    pack_pixel = (16'(pixel[15:11]) << (5'd11 - 5'(level) * 5'd2)) | (16'(pixel[10:5]) << (5'd5 - 5'(level))) | 16'(pixel[4:0]);
  endfunction

  // Wrap the channel differences of two pixels to their widths
  function automatic logic [17:0] differences(input logic [15:0] previous, input logic [15:0] current, input logic [1:0] level);
    logic [5:0] red;
    logic [5:0] green;
    logic [5:0] blue;
    red = (6'(current[15:11]) - 6'(previous[15:11])) & (6'd31 >> level);
    green = (6'(current[10:5]) - 6'(previous[10:5])) & (6'd63 >> level);
    blue = (6'(current[4:0]) - 6'(previous[4:0])) & (6'd31 >> level);
    differences = {red, green, blue};
  endfunction

  // Zigzag the wrapped differences
  function automatic logic [17:0] zigzags(input logic [17:0] difference, input logic [1:0] level);
    logic [5:0] sign_mask [3];
    sign_mask[0] = 6'd16 >> level;
    sign_mask[1] = 6'd32 >> level;
    sign_mask[2] = 6'd16 >> level;
    for (int c = 0; c < 3; c++) begin
      zigzags[17 - 6 * c -: 6] = zigzag(difference[17 - 6 * c -: 6], sign_mask[c]);
    end
  endfunction

  // Keep the low bits of each channel and place them side by side
  function automatic logic [15:0] join_fields(input logic [17:0] value, input logic [8:0] sizes);
    logic [5:0] kept [3];
    for (int c = 0; c < 3; c++) begin
      kept[c] = value[17 - 6 * c -: 6] & ~(6'h3f << sizes[3 * c +: 3]);
    end
    join_fields = 16'(kept[0]) | (16'(kept[1]) << sizes[2:0]) | (16'(kept[2]) << (4'(sizes[2:0]) + 4'(sizes[5:3])));
  endfunction

  // Track the line being sent
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_HEAD,
    EMIT_FIELDS,
    EMIT_QUOTIENTS
  } emit_state_t;

  emit_state_t emit_state_q;
  logic [15:0] pixel_q [16];
  logic [15:0] run_end_q;
  logic [3:0]  run_start_q;
  logic [1:0]  line_mode_q;
  logic [1:0]  line_level_q;
  logic [8:0]  line_fields_q;
  logic [4:0]  field_size_q;
  logic        wide_q;
  logic [4:0]  fields_left_q;
  logic [3:0]  pixels_left_q;
  logic [1:0]  code_index_q;
  logic [8:0]  quotient_bits_q;
  logic [4:0]  lines_emitted_q;
  logic [1:0]  buffer_busy_q;
  logic        emit_step;
  logic        closing;

  // Take the pixels of the chosen line at its level
  logic [15:0] taken_pixel [16];
  logic [15:0] taken_run_end;
  logic [1:0]  taken_mode;
  logic [1:0]  taken_level;
  logic [8:0]  taken_fields;
  logic [4:0]  taken_size;

  always_comb begin
    taken_mode = choice_mode_q[take_buffer_q];
    taken_level = choice_level_q[take_buffer_q];
    taken_fields = choice_fields_q[take_buffer_q];
    for (int p = 0; p < 16; p++) begin
      taken_pixel[p] = line_q[take_buffer_q][p];
    end
    for (int p = 0; p < 15; p++) begin
      taken_run_end[p] = taken_pixel[p] != taken_pixel[p + 1];
    end
    taken_run_end[15] = 1'b1;
    case (taken_mode)
      2'd0: taken_size = 5'd16 - 5'(taken_level) * 5'd3;
      2'd1: taken_size = 5'd20 - 5'(taken_level) * 5'd3;
      default: taken_size = 5'(taken_fields[2:0]) + 5'(taken_fields[5:3]) + 5'(taken_fields[8:6]);
    endcase
  end

  // Replace pixels 1 to 15 of a delta or Rice line by their wrapped or zigzagged differences
  logic [15:0] prepared_pixel [16];

  always_comb begin
    prepared_pixel[0] = taken_pixel[0];
    for (int p = 1; p < 16; p++) begin
      logic [17:0] difference;
      difference = differences(taken_pixel[p - 1], taken_pixel[p], taken_level);
      if (taken_mode[0]) begin
        difference = zigzags(difference, taken_level);
      end
      prepared_pixel[p] = taken_pixel[p];
      if (taken_mode[1]) begin
        prepared_pixel[p] = {difference[16:12], difference[11:6], difference[4:0]};
      end
    end
  end

  // Build the line head
  logic [63:0] head_piece;
  logic [6:0]  head_length;

  always_comb begin
    logic [2:0] header;
    logic [4:0] width;
    header = truncated_q ? 3'd4 : 3'd2;
    width = 5'd16 - 5'(line_level_q) * 5'd3;
    head_piece = 64'(line_mode_q);
    if (truncated_q) begin
      head_piece = head_piece | (64'(line_level_q) << 2);
    end
    head_length = 7'(header);
    if (line_mode_q[1]) begin
      head_piece = head_piece | (64'(pack_pixel(pixel_q[0][15:0], line_level_q)) << header) | (64'(line_fields_q) << (5'(header) + width));
      head_length = 7'(header) + 7'(width) + 7'd9;
    end
  end

  // Build up to eight raw, delta or remainder fields from the front slots
  // Slot 0 holds pixel 0 or the last pixel sent, so delta and Rice fields start at slot 1.
  // A raw pixel is joined from blue upwards, which gives the packed value.
  // Groups of eight do not rotate the slots, and the second group takes the back half.
  logic        back_half_q;
  logic [15:0] field [8];
  logic [3:0]  field_count;
  logic [63:0] field_piece;

  always_comb begin
    logic [31:0] pair [4];
    logic [63:0] quad [2];
    logic [8:0]  sizes;
    field_count = wide_q ? 4'd4 : 4'd8;
    if (5'(field_count) > fields_left_q) begin
      field_count = 4'(fields_left_q);
    end
    sizes = line_fields_q;
    if (line_mode_q == 2'd0) begin
      sizes = {3'd5 - 3'(line_level_q), 3'd6 - 3'(line_level_q), 3'd5 - 3'(line_level_q)};
    end
    for (int j = 0; j < 8; j++) begin
      logic [17:0] value;
      logic [17:0] joined;
      logic [15:0] slot;
      logic [15:0] raw_slot;
      slot = back_half_q ? pixel_q[(j + 9) % 16] : pixel_q[j + 1];
      raw_slot = back_half_q ? pixel_q[j + 8] : pixel_q[j];
      value = {1'b0, slot[15:11], slot[10:5], 1'b0, slot[4:0]};
      joined = value;
      if (line_mode_q == 2'd0) begin
        joined = {1'b0, raw_slot[4:0], raw_slot[10:5], 1'b0, raw_slot[15:11]};
      end
      field[j] = join_fields(joined, sizes);
      if (4'(j) >= field_count) begin
        field[j] = 16'd0;
      end
    end

    // Join the fields in pairs and quads
    // Fields 4 to 7 are used only in groups of eight, where a field is at most 8 bits.
    for (int m = 0; m < 2; m++) begin
      pair[m] = 32'(field[2 * m]) | (32'(field[2 * m + 1]) << field_size_q);
    end
    for (int m = 2; m < 4; m++) begin
      pair[m] = 32'(16'(field[2 * m][7:0]) | (16'(field[2 * m + 1][7:0]) << field_size_q[3:0]));
    end
    quad[0] = 64'(pair[0]) | (64'(pair[1]) << {field_size_q, 1'b0});
    quad[1] = 64'(32'(pair[2][15:0]) | (32'(pair[3][15:0]) << {field_size_q[3:0], 1'b0}));
    field_piece = quad[0] | (quad[1] << {field_size_q[3:0], 2'b00});
  end

  // Find the next run ends and build their records
  localparam int RUN_RECORDS = 2;

  logic [15:0] run_pick [RUN_RECORDS];
  logic [3:0]  run_index [RUN_RECORDS];
  logic [1:0]  run_count;
  logic [15:0] runs_after;
  logic [63:0] run_piece;

  always_comb begin
    logic [15:0] left;
    logic [15:0] value;
    logic [3:0]  begin_index;
    logic [19:0] record [RUN_RECORDS];
    left = run_end_q;
    begin_index = run_start_q;
    run_count = 2'd0;
    for (int r = 0; r < RUN_RECORDS; r++) begin
      for (int p = 0; p < 16; p++) begin
        run_pick[r][p] = left[p] && (left & 16'((17'd1 << p) - 17'd1)) == 16'd0;
      end
      left = left & ~run_pick[r];
      run_index[r] = 4'd0;
      value = 16'd0;
      for (int p = 0; p < 16; p++) begin
        if (run_pick[r][p]) begin
          run_index[r] = 4'(p);
          value = pixel_q[p][15:0];
        end
      end
      record[r] = 20'd0;
      if (run_pick[r] != 16'd0) begin
        record[r] = 20'(run_index[r] - begin_index) | (20'(pack_pixel(value, line_level_q)) << 4);
        run_count = 2'(r + 1);
        begin_index = run_index[r] + 4'd1;
      end
    end
    runs_after = left;
    run_piece = 64'd0;
    for (int r = 0; r < RUN_RECORDS; r++) begin
      case (line_level_q)
        2'd0: run_piece[20 * r +: 20] = record[r];
        2'd1: run_piece[17 * r +: 17] = record[r][16:0];
        2'd2: run_piece[14 * r +: 14] = record[r][13:0];
        default: run_piece[11 * r +: 11] = record[r][10:0];
      endcase
    end
  end

  // Split the zigzags of slots 1 to 10 at the Rice parameters
  // Every quotient fits 5 bits, because k = 0 is only chosen while every z is at most 30.
  logic [4:0]  slot_quotient [10][3];
  logic [6:0]  slot_length [10];
  logic [6:0]  front_length_q [5];

  always_comb begin
    for (int n = 0; n < 10; n++) begin
      slot_quotient[n][0] = 5'(pixel_q[n + 1][15:11] >> line_fields_q[2:0]);
      slot_quotient[n][1] = 5'(pixel_q[n + 1][10:5] >> line_fields_q[5:3]);
      slot_quotient[n][2] = 5'(pixel_q[n + 1][4:0] >> line_fields_q[8:6]);
      slot_length[n] = 7'(slot_quotient[n][0]) + 7'(slot_quotient[n][1]) + 7'(slot_quotient[n][2]) + 7'd3;
    end
  end

  // Build whole pixels of unary quotients while they fit, else one code of the front pixel
  // The code lengths of the front pixels come from registers, because the sums behind them are too slow.
  logic [2:0]  pixel_count;
  logic [9:0]  group_end [6];
  logic [5:0]  front_code [3];
  logic [63:0] quotient_piece;
  logic [6:0]  quotient_length;

  always_comb begin
    logic [4:0]  first [5];
    logic [5:0]  second [5];
    logic [6:0]  length [5];
    logic [63:0] zero_bits;
    for (int n = 0; n < 5; n++) begin
      first[n] = slot_quotient[n][0];
      second[n] = 6'(slot_quotient[n][0]) + 6'(slot_quotient[n][1]) + 6'd1;
      length[n] = front_length_q[n];
    end
    for (int c = 0; c < 3; c++) begin
      front_code[c] = 6'(slot_quotient[0][c]);
    end
    group_end[0] = 10'd0;
    group_end[1] = 10'(length[0]);
    group_end[2] = 10'(length[0]) + 10'(length[1]);
    group_end[3] = group_end[2] + 10'(length[2]);
    group_end[4] = group_end[2] + (10'(length[2]) + 10'(length[3]));
    group_end[5] = group_end[4] + 10'(length[4]);
    pixel_count = 3'd0;
    for (int n = 1; n <= 5; n++) begin
      if (4'(n) <= pixels_left_q && group_end[n] <= 10'd64) begin
        pixel_count = 3'(n);
      end
    end
    zero_bits = 64'd0;
    for (int n = 0; n < 5; n++) begin
      if (3'(n) < pixel_count) begin
        zero_bits = zero_bits | (64'd1 << (6'(group_end[n]) + 6'(first[n])));
        zero_bits = zero_bits | (64'd1 << (6'(group_end[n]) + second[n]));
        zero_bits = zero_bits | (64'd1 << (6'(group_end[n + 1]) - 6'd1));
      end
    end
    if (pixel_count != 3'd0) begin
      quotient_length = 7'(group_end[pixel_count]);
      for (int i = 0; i < 64; i++) begin
        quotient_piece[i] = 7'(i) < 7'(group_end[pixel_count]) && !zero_bits[i];
      end
    end else begin
      quotient_length = 7'(front_code[code_index_q]) + 7'd1;
      for (int i = 0; i < 64; i++) begin
        quotient_piece[i] = 6'(i) < front_code[code_index_q];
      end
    end
  end

  // Step the line
  emit_state_t next_state;
  logic [63:0] next_piece;
  logic [6:0]  next_length;
  logic        line_last;
  logic [2:0]  shift;

  always_comb begin
    next_state = emit_state_q;
    next_piece = 64'd0;
    next_length = 7'd0;
    line_last = 1'b0;
    shift = 3'd0;
    case (emit_state_q)
      EMIT_HEAD: begin
        next_piece = head_piece;
        next_length = head_length;
        next_state = EMIT_FIELDS;
        if (line_mode_q == 2'd2 && field_size_q == 5'd0) begin
          line_last = 1'b1;
        end
        if (line_mode_q == 2'd3 && field_size_q == 5'd0) begin
          next_state = EMIT_QUOTIENTS;
        end
      end
      EMIT_FIELDS: begin
        if (line_mode_q == 2'd1) begin
          next_piece = run_piece;
          next_length = 7'(field_size_q) * 7'(run_count);
          line_last = runs_after == 16'd0;
        end else begin
          // Rotate groups of four so the pixels are back in their places for the quotients
          next_piece = field_piece;
          next_length = 7'(field_size_q) * 7'(field_count);
          shift = wide_q ? 3'd4 : 3'd0;
          if (fields_left_q == 5'(field_count)) begin
            if (line_mode_q == 2'd3) begin
              next_state = EMIT_QUOTIENTS;
            end else begin
              line_last = 1'b1;
            end
          end
        end
      end
      EMIT_QUOTIENTS: begin
        next_piece = quotient_piece;
        next_length = quotient_length;
        if (pixel_count != 3'd0) begin
          shift = pixel_count;
          line_last = 4'(pixel_count) == pixels_left_q;
        end else begin
          shift = code_index_q == 2'd2 ? 3'd1 : 3'd0;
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

  // Rotate the slots in powers of two
  logic [15:0] rotated_pixel [16];

  always_comb begin
    logic [15:0] stage [4][16];
    for (int p = 0; p < 16; p++) begin
      stage[0][p] = pixel_q[p];
    end
    for (int b = 0; b < 3; b++) begin
      for (int p = 0; p < 16; p++) begin
        stage[b + 1][p] = shift[b] ? stage[b][(p + (1 << b)) % 16] : stage[b][p];
      end
    end
    for (int p = 0; p < 16; p++) begin
      rotated_pixel[p] = stage[3][p];
    end
  end

  // Take the next line when idle or on a last step known from registers alone
  assign emit_step = emit_state_q != EMIT_IDLE && (!piece_valid || piece_ready);
  assign closing = (emit_state_q == EMIT_FIELDS && line_mode_q == 2'd1 && runs_after == 16'd0) || (emit_state_q == EMIT_FIELDS && line_mode_q[0] == 1'b0 && fields_left_q <= (wide_q ? 5'd4 : 5'd8)) || (emit_state_q == EMIT_QUOTIENTS && code_index_q == 2'd0 && pixels_left_q <= 4'd5 && quotient_bits_q <= 9'd64);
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
      if (sum_valid_q && line_retry) begin
        buffer_busy_q[sum_buffer_q] <= 1'b0;
        if (word_index_q != 3'd0 || word_valid) begin
          buffer_busy_q[fill_buffer_q] <= 1'b0;
        end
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
        back_half_q <= !wide_q && !back_half_q;
        fields_left_q <= fields_left_q - 5'(field_count);
        run_end_q <= runs_after;
        run_start_q <= run_index[run_count - 2'd1] + 4'd1;
      end
      if (emit_state_q == EMIT_QUOTIENTS) begin
        quotient_bits_q <= quotient_bits_q - 9'(next_length);
        if (pixel_count != 3'd0) begin
          pixels_left_q <= pixels_left_q - 4'(pixel_count);
        end else begin
          code_index_q <= code_index_q == 2'd2 ? 2'd0 : code_index_q + 2'd1;
          if (code_index_q == 2'd2) begin
            pixels_left_q <= pixels_left_q - 4'd1;
          end
        end
      end
      // Rotate the slots and their code lengths
      for (int n = 0; n < 5; n++) begin
        front_length_q[n] <= slot_length[n + int'(shift)];
      end
      if (shift != 3'd0) begin
        for (int p = 0; p < 16; p++) begin
          pixel_q[p] <= rotated_pixel[p];
        end
      end
    end
    if (choice_taken) begin
      for (int p = 0; p < 16; p++) begin
        pixel_q[p] <= prepared_pixel[p];
      end
      run_end_q <= taken_run_end;
      run_start_q <= 4'd0;
      back_half_q <= 1'b0;
      line_mode_q <= taken_mode;
      line_level_q <= taken_level;
      line_fields_q <= taken_fields;
      field_size_q <= taken_size;
      wide_q <= taken_size > 5'd8;
      fields_left_q <= taken_mode == 2'd0 ? 5'd16 : 5'd15;
      pixels_left_q <= 4'd15;
      code_index_q <= 2'd0;
      quotient_bits_q <= choice_quotient_q[take_buffer_q];
    end
  end

endmodule
