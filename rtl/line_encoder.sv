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

  // Take the bits below the sign of a difference already wrapped to its channel
  function automatic logic [4:0] magnitude(input logic [5:0] difference, input logic [5:0] sign_mask);
    magnitude = 5'(((difference & sign_mask) != 6'd0 ? ~difference : difference) & (sign_mask - 6'd1));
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
  logic [15:0] fill_line_q [16];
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
      fill_line_q[2*word_index_q] <= low_pixel;
      fill_line_q[2*word_index_q+1] <= high_pixel;
      previous_q <= high_pixel;
    end
  end

  // Gather the line statistics at the level being tried
  // The zigzag of a difference is {magnitude, sign}. The widths keep the OR of
  // {magnitude, nonzero} per channel, because its top bit gives the largest
  // signed width and the OR is shorter than a compare behind the subtraction.
  logic [4:0] runs_q;
  logic [5:0] spread_q [3];
  logic [3:0] count_q [3][6];

  // Gate the terms rather than the registers, because the sums are taken in the
  // cycle after the last word and a new line clears the registers anyway.
  always_ff @(posedge clk) begin
    logic [4:0] runs;
    runs = word_index_q == 3'd0 ? 5'd1 : runs_q;
    for (int c = 0; c < 3; c++) begin
      logic [5:0] sign_mask;
      logic [5:0] first_difference;
      logic [5:0] second_difference;
      logic [5:0] first_zigzag;
      logic [5:0] second_zigzag;
      logic [5:0] spread;
      sign_mask = 6'((c == 1 ? 6'd32 : 6'd16) >> stats_level_q);
      first_difference = (channel(low_pixel, c) - channel(previous_q, c)) & ((sign_mask << 1) - 6'd1);
      second_difference = (channel(high_pixel, c) - channel(low_pixel, c)) & ((sign_mask << 1) - 6'd1);
      if (word_index_q == 3'd0 || !word_valid) begin
        first_difference = 6'd0;
      end
      if (!word_valid) begin
        second_difference = 6'd0;
      end
      first_zigzag = {magnitude(first_difference, sign_mask), (first_difference & sign_mask) != 6'd0};
      second_zigzag = {magnitude(second_difference, sign_mask), (second_difference & sign_mask) != 6'd0};
      spread = word_index_q == 3'd0 ? 6'd0 : spread_q[c];
      spread = spread | {magnitude(first_difference, sign_mask), first_difference != 6'd0};
      spread = spread | {magnitude(second_difference, sign_mask), second_difference != 6'd0};
      spread_q[c] <= c == 1 ? spread : {1'b0, spread[4:0]};
      for (int b = 0; b < 6; b++) begin
        count_q[c][b] <= (word_index_q == 3'd0 ? 4'd0 : count_q[c][b]) + 4'(first_zigzag[b]) + 4'(second_zigzag[b]);
      end
    end
    if (word_valid && word_index_q != 3'd0 && low_pixel != previous_q) begin
      runs = runs + 5'd1;
    end
    if (word_valid && high_pixel != low_pixel) begin
      runs = runs + 5'd1;
    end
    runs_q <= runs;
  end

  // Find the width, Rice parameter and quotient total of every channel
  // Counts above the channel width are zero, so the sums need no level.
  // Only five bits of the chosen total are kept, because the step at k does not
  // pay (total[k+1] + count[k] <= 15), so total[k] is at most 30.
  logic [4:0]  sum_runs_q;
  logic [2:0]  sum_width_q [3];
  logic [2:0]  sum_k_q [3];
  logic [6:0]  sum_quotient_q;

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
    logic [6:0] quotient_total;
    if (last_word_q) begin
      sum_buffer_q <= !fill_buffer_q;
    end
    sum_runs_q <= runs_q;
    quotient_total = 7'd0;
    for (int c = 0; c < 3; c++) begin
      logic [9:0] total [7];
      logic [2:0] width;
      logic [2:0] k;
      width = 3'd0;
      for (int b = 0; b < 6; b++) begin
        if (spread_q[c][b]) begin
          width = 3'(b + 1);
        end
      end
      sum_width_q[c] <= width;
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
      quotient_total = quotient_total + 7'(total[k][4:0]);
    end
    sum_quotient_q <= quotient_total;
  end

  // Choose the coding, one slot per line buffer
  logic [1:0]  choice_valid_q;
  logic [1:0]  choice_mode_q [2];
  logic [1:0]  choice_level_q [2];
  logic [8:0]  choice_fields_q [2];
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

  // Compare the lengths without the header, which every mode carries
  // Only a truncated line asks whether it fits, so the limit is 125 less its 4 header bits.
  always_comb begin
    logic [8:0] width;
    logic [8:0] length [4];
    width = 9'd16 - 9'(decide_level_q) * 9'd3;
    length[0] = width * 9'd16;
    length[1] = 9'(sum_runs_q) * (width + 9'd4);
    length[2] = width + 9'd9 + 9'd15 * (9'(sum_width_q[0]) + 9'(sum_width_q[1]) + 9'(sum_width_q[2]));
    length[3] = width + 9'd54 + 9'd15 * (9'(sum_k_q[0]) + 9'(sum_k_q[1]) + 9'(sum_k_q[2])) + 9'(sum_quotient_q);
    if (length[1] <= length[2] && length[1] <= length[3] && length[1] <= length[0]) begin
      best_mode = 2'd1;
    end else if (length[2] <= length[3] && length[2] <= length[0]) begin
      best_mode = 2'd2;
    end else if (length[3] <= length[0]) begin
      best_mode = 2'd3;
    end else begin
      best_mode = 2'd0;
    end
    fits = length[0] <= 9'd121 || length[1] <= 9'd121 || length[2] <= 9'd121 || length[3] <= 9'd121;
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
      choice_fields_q[sum_buffer_q] <= best_fields;
    end
  end

  // Move a whole line into the held register once the held line is taken
  // A line moves at the latest in the cycle the held line is taken, and the
  // next line's first word lands no earlier, because the reader waits for the
  // taken line's buffer. So the line to take is always in the held register.
  logic [15:0] held_line_q [16];
  logic        fill_full_q;
  logic        held_valid_q;
  logic        moving;

  assign moving = fill_full_q && (!held_valid_q || choice_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_full_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else if (start) begin
      fill_full_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      if (choice_taken) begin
        held_valid_q <= 1'b0;
      end
      if (moving) begin
        fill_full_q <= 1'b0;
        held_valid_q <= 1'b1;
      end
      if (word_valid && word_index_q == 3'd7) begin
        fill_full_q <= 1'b1;
      end

      // Drop a retried line wherever it is
      if (sum_valid_q && line_retry) begin
        fill_full_q <= 1'b0;
        if (!fill_full_q || moving) begin
          held_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (moving) begin
      held_line_q <= fill_line_q;
    end
  end

  // Pack the channels of a pixel into its W-bit value at a level
  function automatic logic [15:0] pack_pixel(input logic [15:0] pixel, input logic [1:0] level);
    case (level)
      2'd0: pack_pixel = pixel;
      2'd1: pack_pixel = 16'({pixel[14:11], pixel[9:5], pixel[3:0]});
      2'd2: pack_pixel = 16'({pixel[13:11], pixel[8:5], pixel[2:0]});
      default: pack_pixel = 16'({pixel[12:11], pixel[7:5], pixel[1:0]});
    endcase
  endfunction

  // Pack a pixel held with its red and blue fields swapped
  function automatic logic [15:0] pack_swapped(input logic [15:0] pixel, input logic [1:0] level);
    pack_swapped = pack_pixel({pixel[4:0], pixel[10:5], pixel[15:11]}, level);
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
      taken_pixel[p] = held_line_q[p];
    end
    case (taken_mode)
      2'd0: taken_size = 5'd16 - 5'(taken_level) * 5'd3;
      2'd1: taken_size = 5'd20 - 5'(taken_level) * 5'd3;
      default: taken_size = 5'(taken_fields[2:0]) + 5'(taken_fields[5:3]) + 5'(taken_fields[8:6]);
    endcase
  end

  // Lay out the slots so that every mode reads its fields from slot 0 upwards
  // A raw or run line keeps its pixels with red and blue swapped, which joins
  // a raw field from blue upwards into the packed value. A delta or Rice line
  // holds the differences of pixels 1 to 15 in slots 0 to 14 and pixel 0 in
  // slot 15. A run ends wherever the difference to the next pixel is not zero.
  logic [15:0] prepared_pixel [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      prepared_pixel[p] = {taken_pixel[p][4:0], taken_pixel[p][10:5], taken_pixel[p][15:11]};
    end
    for (int p = 0; p < 15; p++) begin
      logic [17:0] difference;
      difference = differences(taken_pixel[p], taken_pixel[p + 1], taken_level);
      taken_run_end[p] = difference != 18'd0;
      if (taken_mode[0]) begin
        difference = zigzags(difference, taken_level);
      end
      if (taken_mode[1]) begin
        prepared_pixel[p] = {difference[16:12], difference[11:6], difference[4:0]};
      end
    end
    taken_run_end[15] = 1'b1;
    if (taken_mode[1]) begin
      prepared_pixel[15] = taken_pixel[0];
    end
  end

  // Build the line head
  logic [63:0] head_piece;
  logic [6:0]  head_length;

  always_comb begin
    logic [2:0]  header;
    logic [4:0]  width;
    logic [15:0] first;
    logic [24:0] body;
    header = truncated_q ? 3'd4 : 3'd2;
    width = 5'd16 - 5'(line_level_q) * 5'd3;
    first = pack_pixel(pixel_q[15], line_level_q);
    case (line_level_q)
      2'd0: body = {line_fields_q, first};
      2'd1: body = 25'({line_fields_q, first[12:0]});
      2'd2: body = 25'({line_fields_q, first[9:0]});
      default: body = 25'({line_fields_q, first[6:0]});
    endcase
    head_piece = 64'(line_mode_q);
    if (truncated_q) begin
      head_piece = head_piece | (64'(line_level_q) << 2);
    end
    head_length = 7'(header);
    if (line_mode_q[1]) begin
      head_piece = head_piece | (truncated_q ? 64'(body) << 4 : 64'(body) << 2);
      head_length = 7'(header) + 7'(width) + 7'd9;
    end
  end

  // Build up to eight raw, delta or remainder fields from the front slots
  // Groups of eight do not rotate the slots, and the second group takes the back half.
  logic        back_half_q;
  logic [15:0] field [8];
  logic [3:0]  field_count;
  logic [63:0] field_piece;

  always_comb begin
    field_count = wide_q ? 4'd4 : 4'd8;
    if (5'(field_count) > fields_left_q) begin
      field_count = 4'(fields_left_q);
    end
    for (int j = 0; j < 8; j++) begin
      logic [15:0] slot;
      logic [17:0] value;
      slot = back_half_q ? pixel_q[j + 8] : pixel_q[j];
      value = {1'b0, slot[15:11], slot[10:5], 1'b0, slot[4:0]};
      field[j] = join_fields(value, line_fields_q);

      // Join a raw field with the sizes of its level, which are constants
      if (line_mode_q == 2'd0) begin
        for (int l = 0; l < 4; l++) begin
          if (line_level_q == 2'(l)) begin
            field[j] = join_fields(value, {3'(5 - l), 3'(6 - l), 3'(5 - l)});
          end
        end
      end
      if (4'(j) >= field_count) begin
        field[j] = 16'd0;
      end
    end
  end

  // Place field j at j times the field size, selected by the decoded size
  // A group of eight joins fields of at most 8 bits in pairs of 16 bits and the pairs in
  // halves of 32 bits, and a group of four joins its fields in halves of 32 bits. The bounds
  // leave out every bit that those widths cut off, so unused sizes give the same piece too.
  logic [15:0] narrow_select;
  logic [31:0] wide_select;
  logic [63:0] narrow_piece;
  logic [63:0] wide_piece;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      narrow_select[f] = field_size_q[3:0] == 4'(f);
    end
    for (int f = 0; f < 32; f++) begin
      wide_select[f] = field_size_q == 5'(f);
    end

    // Place the fields of a group of eight
    narrow_piece = 64'd0;
    for (int f = 0; f < 16; f++) begin
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 8; b++) begin
          if (b + (j % 2) * f < 16 && b + (j % 4) * f < 32 && b + j * f < 64) begin
            narrow_piece[b + j * f] = narrow_piece[b + j * f] | (narrow_select[f] & field[j][b]);
          end
        end
      end
    end

    // Place the fields of a group of four
    wide_piece = 64'd0;
    for (int f = 0; f < 32; f++) begin
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < 16; b++) begin
          if (b + (j % 2) * f < 32 && b + j * f < 64) begin
            wide_piece[b + j * f] = wide_piece[b + j * f] | (wide_select[f] & field[j][b]);
          end
        end
      end
    end
    field_piece = wide_q ? wide_piece : narrow_piece;
  end

  // Find the next run ends and build their records
  // A run has one color, so a record takes the pixel after the previous run
  // end, which is known before its own end is found.
  localparam int RUN_RECORDS = 2;

  logic [15:0] run_pick [RUN_RECORDS];
  logic [3:0]  run_index [RUN_RECORDS];
  logic [1:0]  run_count;
  logic [15:0] runs_after;
  logic [63:0] run_piece;

  always_comb begin
    logic [15:0] left;
    logic [15:0] value;
    logic [15:0] color_pick;
    logic [3:0]  begin_index;
    logic [19:0] record [RUN_RECORDS];
    left = run_end_q;
    begin_index = run_start_q;
    run_count = 2'd0;
    for (int r = 0; r < RUN_RECORDS; r++) begin
      for (int p = 0; p < 16; p++) begin
        run_pick[r][p] = left[p] && (left & 16'((17'd1 << p) - 17'd1)) == 16'd0;
      end
      color_pick = r == 0 ? run_pick[0] : run_pick[0] << 1;
      left = left & ~run_pick[r];
      run_index[r] = 4'd0;
      value = 16'd0;
      for (int p = 0; p < 16; p++) begin
        run_index[r] = run_index[r] | (run_pick[r][p] ? 4'(p) : 4'd0);
        value = value | (color_pick[p] ? pixel_q[p] : 16'd0);
      end
      record[r] = 20'd0;
      if (run_pick[r] != 16'd0) begin
        record[r] = 20'(run_index[r] - begin_index) | (20'(pack_swapped(value, line_level_q)) << 4);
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

  // Split the zigzags of slots 0 to 9 at the Rice parameters
  // Every quotient fits 5 bits, because k = 0 is only chosen while every z is at most 30.
  logic [4:0]  slot_quotient [10][3];
  logic [6:0]  slot_length [10];
  logic [7:0]  pair_length [8];
  logic [8:0]  quad_length [6];
  logic [6:0]  front_length_q [3];
  logic [7:0]  front_pair_q;
  logic [8:0]  front_quad_q;

  always_comb begin
    for (int n = 0; n < 10; n++) begin
      slot_quotient[n][0] = 5'(pixel_q[n][15:11] >> line_fields_q[2:0]);
      slot_quotient[n][1] = 5'(pixel_q[n][10:5] >> line_fields_q[5:3]);
      slot_quotient[n][2] = 5'(pixel_q[n][4:0] >> line_fields_q[8:6]);
      slot_length[n] = 7'(slot_quotient[n][0]) + 7'(slot_quotient[n][1]) + 7'(slot_quotient[n][2]) + 7'd3;
    end
    for (int n = 0; n < 8; n++) begin
      pair_length[n] = 8'(slot_length[n]) + 8'(slot_length[n + 1]);
    end
    for (int n = 0; n < 6; n++) begin
      quad_length[n] = 9'(pair_length[n]) + 9'(pair_length[n + 2]);
    end
  end

  // Set one bit of a quotient piece from its two octal digits
  function automatic logic [63:0] mark(input logic enable, input logic [5:0] position);
    logic [7:0] high;
    logic [7:0] low;
    high = enable ? 8'd1 << position[5:3] : 8'd0;
    low = 8'd1 << position[2:0];
    for (int i = 0; i < 64; i++) begin
      mark[i] = high[i / 8] && low[i % 8];
    end
  endfunction

  // Set the bits of a quotient piece below a limit of at most 64
  function automatic logic [63:0] below(input logic [6:0] limit);
    logic [7:0] high_below;
    logic [7:0] high_at;
    logic [7:0] low_below;
    for (int d = 0; d < 8; d++) begin
      high_below[d] = limit[6] || 3'(d) < limit[5:3];
      high_at[d] = !limit[6] && 3'(d) == limit[5:3];
      low_below[d] = 3'(d) < limit[2:0];
    end
    for (int i = 0; i < 64; i++) begin
      below[i] = high_below[i / 8] || (high_at[i / 8] && low_below[i % 8]);
    end
  endfunction

  // Build whole pixels of unary quotients while they fit, else one code of the front pixel
  // The code lengths of the front pixels come from registers, because the sums behind them are too slow.
  // Slots 0, 2 and 4 keep their own lengths, and slots 0 and 1 and slots 0 to 3
  // keep their sums, so every group end is at most one add.
  logic [2:0]  pixel_count;
  logic [9:0]  group_end [6];
  logic [5:0]  group_fits;
  logic [5:0]  front_code [3];
  logic [63:0] quotient_piece;
  logic [6:0]  quotient_length;

  always_comb begin
    logic [4:0]  first [5];
    logic [5:0]  second [5];
    logic [63:0] zero_bits;
    for (int n = 0; n < 5; n++) begin
      first[n] = slot_quotient[n][0];
      second[n] = 6'(slot_quotient[n][0]) + 6'(slot_quotient[n][1]) + 6'd1;
    end
    for (int c = 0; c < 3; c++) begin
      front_code[c] = 6'(slot_quotient[0][c]);
    end
    group_end[0] = 10'd0;
    group_end[1] = 10'(front_length_q[0]);
    group_end[2] = 10'(front_pair_q);
    group_end[3] = 10'(front_pair_q) + 10'(front_length_q[1]);
    group_end[4] = 10'(front_quad_q);
    group_end[5] = 10'(front_quad_q) + 10'(front_length_q[2]);
    pixel_count = 3'd0;
    group_fits[0] = 1'b1;
    for (int n = 1; n <= 5; n++) begin
      group_fits[n] = group_end[n] <= 10'd64;
      if (4'(n) <= pixels_left_q && group_fits[n]) begin
        pixel_count = 3'(n);
      end
    end

    // Mark every code end that falls inside the piece, because the ends of the
    // pixels after the last whole one lie behind its length and are cut off
    zero_bits = 64'd0;
    for (int n = 0; n < 5; n++) begin
      logic [6:0] first_position;
      logic [6:0] second_position;
      logic       starts_inside;
      starts_inside = group_end[n][9:6] == 4'd0;
      first_position = 7'(group_end[n][5:0]) + 7'(first[n]);
      second_position = 7'(group_end[n][5:0]) + 7'(second[n]);
      zero_bits = zero_bits | mark(starts_inside && !first_position[6], first_position[5:0]);
      zero_bits = zero_bits | mark(starts_inside && !second_position[6], second_position[5:0]);
      zero_bits = zero_bits | mark(group_fits[n + 1], 6'(group_end[n + 1]) - 6'd1);
    end

    // Fill the ones below the piece length, or below the one code sent alone
    if (pixel_count != 3'd0) begin
      quotient_length = 7'(group_end[pixel_count]);
      quotient_piece = below(7'(group_end[pixel_count])) & ~zero_bits;
    end else begin
      quotient_length = 7'(front_code[code_index_q]) + 7'd1;
      quotient_piece = below(7'(front_code[code_index_q]));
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

  // Rotate the slots in powers of two, by nothing between steps
  logic [2:0]  step_shift;
  logic [15:0] rotated_pixel [16];

  assign step_shift = emit_step ? shift : 3'd0;

  always_comb begin
    logic [15:0] stage [4][16];
    for (int p = 0; p < 16; p++) begin
      stage[0][p] = pixel_q[p];
    end
    for (int b = 0; b < 3; b++) begin
      for (int p = 0; p < 16; p++) begin
        stage[b + 1][p] = step_shift[b] ? stage[b][(p + (1 << b)) % 16] : stage[b][p];
      end
    end
    for (int p = 0; p < 16; p++) begin
      rotated_pixel[p] = stage[3][p];
    end
  end

  // Take the next line when idle or on a last step known from the step counts and front lengths
  assign emit_step = emit_state_q != EMIT_IDLE && (!piece_valid || piece_ready);
  assign closing = (emit_state_q == EMIT_FIELDS && line_mode_q == 2'd1 && runs_after == 16'd0) || (emit_state_q == EMIT_FIELDS && line_mode_q[0] == 1'b0 && fields_left_q <= (wide_q ? 5'd4 : 5'd8)) || (emit_state_q == EMIT_QUOTIENTS && code_index_q == 2'd0 && pixels_left_q <= 4'd5 && group_fits[pixels_left_q[2:0]]);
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
        if (pixel_count != 3'd0) begin
          pixels_left_q <= pixels_left_q - 4'(pixel_count);
        end else begin
          code_index_q <= code_index_q == 2'd2 ? 2'd0 : code_index_q + 2'd1;
          if (code_index_q == 2'd2) begin
            pixels_left_q <= pixels_left_q - 4'd1;
          end
        end
      end
    end

    // Rotate the slots and their code lengths
    for (int n = 0; n < 3; n++) begin
      front_length_q[n] <= slot_length[2 * n + int'(step_shift)];
    end
    front_pair_q <= pair_length[step_shift];
    front_quad_q <= quad_length[step_shift];
    for (int p = 0; p < 16; p++) begin
      pixel_q[p] <= rotated_pixel[p];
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
    end
  end

endmodule
