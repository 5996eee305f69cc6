// Scanout decoder
module scanout_decoder
  import granulite_pkg::*;
#(
  parameter int PCLK_LOSS_CYCLES = 669500
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         display_enable,
  output logic         display_active,
  output logic         pclk_lost,

  output logic         scanout_request,
  output logic [9:0]   scanout_chunk,
  input  logic         scanout_grant,
  input  logic         scanout_read_valid,
  input  logic [511:0] read_data,

  output logic         scan_row_locked,
  output logic [3:0]   scan_locked_row,
  output logic         scan_next_row_pending,
  output logic [3:0]   scan_next_row,

  input  logic         linebuf_clock,
  input  logic [7:0]   linebuf_read_address,
  output logic [31:0]  linebuf_read_data,
  input  logic         pix_frame_start_toggle,
  input  logic         pix_line_done_toggle,
  input  logic         pix_line_end_toggle,

  input  logic         bist_active,
  input  logic [9:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_polarity,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail,
  output logic [9:0]   bist_fail_address
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_LINE,
    TILE_START,
    ENTRY_REQUEST,
    ENTRY_WAIT,
    TILE_LOAD,
    HEADER,
    FIRST,
    LINK,
    BODY,
    QUOTIENT,
    BLANK,
    TILE_END,
    DRAIN
  } state_t;

  // Synchronise the pixel-side toggles
  logic [2:0] toggles_synced;
  logic [2:0] toggles_previous_q;
  logic [2:0] toggles_settle_q;
  logic       toggles_settled;
  logic       frame_start;
  logic       line_done_pix;
  logic       line_end_pix;

  sync_2ff #(
    .WIDTH(3)
  ) u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({pix_line_end_toggle, pix_line_done_toggle, pix_frame_start_toggle}),
    .q     (toggles_synced)
  );

  // Ignore the toggles for a few cycles after the display domain was held in reset. Its reset
  // clears them, and a change that this makes is no event.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggles_previous_q <= 3'd0;
      toggles_settle_q <= 3'd0;
    end else begin
      toggles_previous_q <= toggles_synced;
      if (!display_enable) begin
        toggles_settle_q <= 3'd4;
      end else if (toggles_settle_q != 3'd0) begin
        toggles_settle_q <= toggles_settle_q - 3'd1;
      end
    end
  end

  assign toggles_settled = toggles_settle_q == 3'd0;
  assign frame_start = toggles_settled && toggles_synced[0] != toggles_previous_q[0];
  assign line_done_pix = toggles_settled && toggles_synced[1] != toggles_previous_q[1];
  assign line_end_pix = toggles_settled && toggles_synced[2] != toggles_previous_q[2];

  // Row state of the locked row, rotated one place after every tile so that the current tile is at the head.
  // A blank tile is kept as chunk 0. A chain position reaches chunk 0 only after the tile's last line.
  logic [9:0]   tile_chunk_q [15];
  logic [8:0]   tile_position_q [15];
  logic         tile_truncated_q [15];

  state_t       state_q;
  logic         enabled_q;
  logic         restart_q;
  logic [7:0]   line_q;
  logic [1:0]   lines_ahead_q;
  logic [3:0]   column_q;

  logic [3:0]   row;
  logic [7:0]   row_first_tile;
  logic [7:0]   tile_index;
  logic [9:0]   current_chunk;
  logic [8:0]   current_position;
  logic         current_truncated;
  logic         current_blank;

  assign row = line_q[7:4];
  assign row_first_tile = 8'(row) * 8'd15;
  assign tile_index = row_first_tile + 8'(column_q);
  assign current_chunk = tile_chunk_q[0];
  assign current_position = tile_position_q[0];
  assign current_truncated = tile_truncated_q[0];
  assign current_blank = current_chunk == 10'd0;

  // Bit readers for the line stream and the Rice quotients
  logic         stream_load;
  logic         stream_enable;
  logic         stream_request;
  logic [9:0]   stream_chunk;
  logic [8:0]   stream_offset;
  logic [6:0]   stream_fill;
  logic         stream_grant;
  logic         stream_arrive;
  logic [4:0]   stream_consume;
  logic [63:0]  stream_bits;
  logic         stream_ready;
  logic [9:0]   stream_position_chunk;
  logic [8:0]   stream_position_offset;

  logic         quotient_load;
  logic         quotient_enable;
  logic         quotient_request;
  logic [9:0]   quotient_chunk;
  logic [8:0]   quotient_offset;
  logic [6:0]   quotient_fill;
  logic         quotient_grant;
  logic         quotient_arrive;
  logic [5:0]   quotient_consume;
  logic [63:0]  quotient_bits;
  logic         quotient_ready;
  logic [9:0]   quotient_position_chunk;
  logic [8:0]   quotient_position_offset;
  logic [7:0]   quotient_skip;

  logic [63:0]  placed;

  // Build the stream reader without link skips. Synthesis keeps the hierarchy, so an unused
  // skip register would otherwise stay on the ready path.
  scanout_reader #(
    .CONSUME_BITS(5),
    .LINK_SKIP(1'b0)
  ) u_stream_reader (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .load            (stream_load),
    .load_chunk      (current_chunk),
    .load_offset     (current_position),
    .load_skip       (8'd0),
    .enable          (stream_enable),
    .request         (stream_request),
    .chunk           (stream_chunk),
    .offset          (stream_offset),
    .fill            (stream_fill),
    .grant           (stream_grant),
    .arrive          (stream_arrive),
    .placed          (placed),
    .next_chunk      (read_data[9:0]),
    .consume         (stream_consume),
    .window          (stream_bits),
    .ready           (stream_ready),
    .position_chunk  (stream_position_chunk),
    .position_offset (stream_position_offset)
  );

  scanout_reader #(
    .CONSUME_BITS(6)
  ) u_quotient_reader (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .load            (quotient_load),
    .load_chunk      (stream_position_chunk),
    .load_offset     (stream_position_offset),
    .load_skip       (quotient_skip),
    .enable          (quotient_enable),
    .request         (quotient_request),
    .chunk           (quotient_chunk),
    .offset          (quotient_offset),
    .fill            (quotient_fill),
    .grant           (quotient_grant),
    .arrive          (quotient_arrive),
    .placed          (placed),
    .next_chunk      (read_data[9:0]),
    .consume         (quotient_consume),
    .window          (quotient_bits),
    .ready           (quotient_ready),
    .position_chunk  (quotient_position_chunk),
    .position_offset (quotient_position_offset)
  );

  // Tile store read requests
  // The directory chunk is registered as the tile starts, to keep the row arithmetic off the read address.
  logic       directory_request;
  logic [2:0] entry_chunk_q;

  assign directory_request = state_q == ENTRY_REQUEST;
  assign scanout_request = directory_request || stream_request || quotient_request;
  assign stream_grant = scanout_grant && !directory_request && stream_request;
  assign quotient_grant = scanout_grant && !directory_request && !stream_request && quotient_request;

  always_comb begin
    if (directory_request) begin
      scanout_chunk = {7'd0, entry_chunk_q};
    end else if (stream_request) begin
      scanout_chunk = stream_chunk;
    end else begin
      scanout_chunk = quotient_chunk;
    end
  end

  // Follow each read to its owner through the fixed latency
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_DIRECTORY = 2'd1;
  localparam logic [1:0] OWNER_STREAM = 2'd2;
  localparam logic [1:0] OWNER_QUOTIENT = 2'd3;

  logic [1:0] owner_q [3];
  logic       directory_landing_q;
  logic       stream_landing_q;
  logic       quotient_landing_q;
  logic [2:0] landing_word_q;
  logic [1:0] granted_owner;
  logic       directory_arrive;

  always_comb begin
    granted_owner = OWNER_NONE;
    if (directory_request && scanout_grant) begin
      granted_owner = OWNER_DIRECTORY;
    end else if (stream_grant) begin
      granted_owner = OWNER_STREAM;
    end else if (quotient_grant) begin
      granted_owner = OWNER_QUOTIENT;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        owner_q[s] <= OWNER_NONE;
      end
      directory_landing_q <= 1'b0;
      stream_landing_q <= 1'b0;
      quotient_landing_q <= 1'b0;
      landing_word_q <= 3'd0;
    end else begin
      owner_q[0] <= granted_owner;
      for (int s = 1; s < 3; s++) begin
        owner_q[s] <= owner_q[s-1];
      end
      // Decode the last stage, to keep an arrival one gate from its register
      directory_landing_q <= owner_q[2] == OWNER_DIRECTORY;
      stream_landing_q <= owner_q[2] == OWNER_STREAM;
      quotient_landing_q <= owner_q[2] == OWNER_QUOTIENT;
      // Take the word of a landing read a cycle early. Only the reader's own landing or a load, which
      // drops the read, can move its offset in between.
      landing_word_q <= owner_q[2] == OWNER_QUOTIENT ? quotient_offset[8:6] : stream_offset[8:6];
    end
  end

  assign directory_arrive = scanout_read_valid && directory_landing_q;
  assign stream_arrive = scanout_read_valid && stream_landing_q;
  assign quotient_arrive = scanout_read_valid && quotient_landing_q;

  // Cut out the directory entry of the current tile
  logic [15:0] entry;

  assign entry = 16'(read_data >> {tile_index[4:0], 4'd0});

  // Pick the reader's fill
  logic [6:0] read_fill;

  assign read_fill = quotient_landing_q ? quotient_fill : stream_fill;

  // Select the bank word that holds the first bit and the word above it
  logic [127:0] read_pair;

  always_comb begin
    read_pair = '0;
    for (int w = 0; w < 8; w++) begin
      if (landing_word_q == 3'(w)) begin
        read_pair[63:0] = read_data[64*w +: 64];
        read_pair[127:64] = w < 7 ? read_data[64*(w+1) +: 64] : 64'd0;
      end
    end
  end

  // Place the bits at the reader's fill, coarse steps first
  logic [6:0]   place_shift;
  logic [126:0] place_6;
  logic [94:0]  place_5;
  logic [78:0]  place_4;
  logic [70:0]  place_3;
  logic [66:0]  place_2;
  logic [64:0]  place_1;
  logic [63:0]  place_0;
  logic [63:0]  place_keep;

  // Work out both readers' shifts ahead of the owner select, to keep the select off the adder
  logic [6:0] stream_shift;
  logic [6:0] quotient_shift;

  assign stream_shift = 7'd64 + 7'(stream_offset[5:0]) - stream_fill;
  assign quotient_shift = 7'd64 + 7'(quotient_offset[5:0]) - quotient_fill;
  assign place_shift = quotient_landing_q ? quotient_shift : stream_shift;
  assign place_6 = place_shift[6] ? read_pair[126:0] : {read_pair[62:0], 64'd0};
  assign place_5 = place_shift[5] ? place_6[126:32] : place_6[94:0];
  assign place_4 = place_shift[4] ? place_5[94:16] : place_5[78:0];
  assign place_3 = place_shift[3] ? place_4[78:8] : place_4[70:0];
  assign place_2 = place_shift[2] ? place_3[70:4] : place_3[66:0];
  assign place_1 = place_shift[1] ? place_2[66:2] : place_2[64:0];
  assign place_0 = place_shift[0] ? place_1[64:1] : place_1[63:0];

  // Clear the bits below the fill, which come from ahead of the wanted bit
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      place_keep[i] = 7'(i) >= read_fill;
    end
  end

  assign placed = place_0 & place_keep;

  // Line parameters
  logic [1:0]  line_mode_q;
  logic [1:0]  truncation_q;
  logic [8:0]  fields_q;
  logic [4:0]  field_sum_q;
  logic [3:0]  pixel_q;
  logic [1:0]  channel_q;
  logic [3:0]  run_left_q;
  logic [6:0]  carry_q;
  logic [5:0]  previous_q [3];

  logic [1:0]  head_truncation;
  logic [2:0]  head_size;
  logic [4:0]  width;
  logic [15:0] width_mask;
  logic [2:0]  channel_bits [3];
  logic [5:0]  channel_mask [3];
  logic [2:0]  field_width [3];
  logic [4:0]  field_offset [3];
  logic [8:0]  fields_next;

  assign head_truncation = current_truncated ? stream_bits[3:2] : 2'd0;
  assign head_size = current_truncated ? 3'd4 : 3'd2;
  assign width = 5'd16 - 5'(truncation_q) * 5'd3;
  assign width_mask = 16'((17'd1 << width) - 17'd1);

  always_comb begin
    channel_bits[0] = 3'(5 - truncation_q);
    channel_bits[1] = 3'(6 - truncation_q);
    channel_bits[2] = 3'(5 - truncation_q);
    for (int c = 0; c < 3; c++) begin
      channel_mask[c] = 6'((7'd1 << channel_bits[c]) - 7'd1);
      field_width[c] = fields_q[3*c +: 3];
    end
    field_offset[0] = 5'd0;
    field_offset[1] = 5'(field_width[0]);
    field_offset[2] = 5'(field_width[0]) + 5'(field_width[1]);
  end

  assign fields_next = 9'(stream_bits >> width);

  // Find the end of the next unary code
  logic       zero_found;
  logic [4:0] zero_index;

  // Search each byte, then pick the lowest byte with a zero, to keep the encoder two levels deep
  logic [3:0]      byte_zero;
  logic [3:0][2:0] byte_index;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      byte_zero[g] = 1'b0;
      byte_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (!quotient_bits[8*g + i]) begin
          byte_zero[g] = 1'b1;
          byte_index[g] = 3'(i);
        end
      end
    end
    zero_found = |byte_zero;
    zero_index = 5'd0;
    for (int g = 3; g >= 0; g--) begin
      if (byte_zero[g]) begin
        zero_index = {2'(g), byte_index[g]};
      end
    end
  end

  // Work out the channel differences of a delta pixel and of a Rice channel
  logic [5:0] delta_part [3];
  logic [5:0] delta_difference [3];
  logic [6:0] rice_quotient;
  logic [5:0] rice_remainder;
  logic [6:0] rice_zig;
  logic [5:0] rice_difference;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      delta_part[c] = 6'(stream_bits >> field_offset[c]) & 6'((7'd1 << field_width[c]) - 7'd1);
      delta_difference[c] = delta_part[c];
      for (int b = 1; b < 6; b++) begin
        if (3'(b) >= field_width[c] && field_width[c] != 3'd0) begin
          delta_difference[c][b] = delta_part[c][field_width[c] - 3'd1];
        end
      end
    end
    rice_quotient = carry_q + 7'(zero_index);
    rice_remainder = delta_part[channel_q];
    rice_zig = 7'(rice_quotient << field_width[channel_q]) | 7'(rice_remainder);
    rice_difference = rice_zig[0] ? ~rice_zig[6:1] : rice_zig[6:1];
  end

  // Decode one pixel or one Rice channel a step
  logic        step;
  logic        emit;
  logic [15:0] value;
  logic [5:0]  channel_next [3];
  logic        value_absolute;

  always_comb begin
    step = 1'b0;
    emit = 1'b0;
    value = 16'(stream_bits) & width_mask;
    value_absolute = 1'b1;
    stream_consume = 5'd0;
    quotient_consume = 6'd0;
    for (int c = 0; c < 3; c++) begin
      channel_next[c] = previous_q[c];
    end
    case (state_q)
      HEADER: begin
        step = stream_ready;
        stream_consume = step ? 5'(head_size) : 5'd0;
      end
      FIRST: begin
        step = stream_ready;
        emit = step;
        stream_consume = step ? width + 5'd9 : 5'd0;
      end
      BODY: begin
        case (line_mode_q)
          2'd1: begin
            step = stream_ready || run_left_q != 4'd0;
            // A run repeats the channels held from its first pixel
            if (run_left_q != 4'd0) begin
              value_absolute = 1'b0;
            end else begin
              value = 16'(stream_bits >> 4) & width_mask;
              stream_consume = step ? width + 5'd4 : 5'd0;
            end
          end
          2'd2: begin
            step = stream_ready;
            value_absolute = 1'b0;
            stream_consume = step ? field_sum_q : 5'd0;
            for (int c = 0; c < 3; c++) begin
              channel_next[c] = (previous_q[c] + delta_difference[c]) & channel_mask[c];
            end
          end
          default: begin
            step = stream_ready;
            stream_consume = step ? width : 5'd0;
          end
        endcase
        emit = step;
      end
      QUOTIENT: begin
        step = stream_ready && quotient_ready;
        value_absolute = 1'b0;
        if (step) begin
          quotient_consume = zero_found ? 6'(zero_index) + 6'd1 : 6'd32;
        end
        if (step && zero_found) begin
          for (int c = 0; c < 3; c++) begin
            if (channel_q == 2'(c)) begin
              channel_next[c] = (previous_q[c] + rice_difference) & channel_mask[c];
            end
          end
          if (channel_q == 2'd2) begin
            emit = 1'b1;
            stream_consume = field_sum_q;
          end
        end
      end
      default: begin
      end
    endcase
    if (value_absolute) begin
      channel_next[0] = 6'(value >> (5'(channel_bits[1]) + 5'(channel_bits[2]))) & channel_mask[0];
      channel_next[1] = 6'(value >> channel_bits[2]) & channel_mask[1];
      channel_next[2] = 6'(value) & channel_mask[2];
    end
  end

  assign stream_load = state_q == TILE_LOAD && !current_blank;
  assign stream_enable = state_q == HEADER || state_q == FIRST || state_q == LINK || state_q == BODY || state_q == QUOTIENT;
  assign quotient_load = state_q == LINK;
  assign quotient_enable = state_q == QUOTIENT;
  assign quotient_skip = 8'(field_sum_q) * 8'd15;

  // Write each pixel in the cycle after it is decoded, from the channels it left behind
  logic        pixel_valid_q;
  logic [15:0] pixel_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
    end else begin
      pixel_valid_q <= emit;
    end
  end

  assign pixel_data = {5'(previous_q[0] << truncation_q), 6'(previous_q[1] << truncation_q), 5'(previous_q[2] << truncation_q)};

  // Line buffer port A writes, one pixel into its half of a word
  logic [3:0]   pixel_x;
  logic         linebuf_write;
  logic [7:0]   linebuf_write_address;
  logic [31:0]  linebuf_write_data;
  logic [31:0]  linebuf_write_mask;

  // The pixel counter has already moved past the registered pixel
  assign pixel_x = pixel_q - 4'd1;

  always_comb begin
    linebuf_write = pixel_valid_q;
    linebuf_write_address = {line_q[0], column_q[3:0], pixel_x[3:1]};
    linebuf_write_data = {pixel_data, pixel_data};
    linebuf_write_mask = pixel_x[0] ? 32'hffff_0000 : 32'h0000_ffff;
    if (state_q == BLANK) begin
      linebuf_write = 1'b1;
      linebuf_write_address = {line_q[0], column_q[3:0], pixel_q[2:0]};
      linebuf_write_data = 32'd0;
      linebuf_write_mask = 32'hffff_ffff;
    end
  end

  // Step through the line of a tile
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_mode_q <= 2'd0;
      truncation_q <= 2'd0;
      fields_q <= 9'd0;
      field_sum_q <= 5'd0;
      pixel_q <= 4'd0;
      channel_q <= 2'd0;
      run_left_q <= 4'd0;
      carry_q <= 7'd0;
      for (int c = 0; c < 3; c++) begin
        previous_q[c] <= 6'd0;
      end
    end else begin
      if (emit) begin
        pixel_q <= pixel_q + 4'd1;
      end
      if (step) begin
        for (int c = 0; c < 3; c++) begin
          previous_q[c] <= channel_next[c];
        end
      end
      case (state_q)
        TILE_LOAD: begin
          pixel_q <= 4'd0;
          channel_q <= 2'd0;
          run_left_q <= 4'd0;
          carry_q <= 7'd0;
        end
        HEADER: begin
          if (step) begin
            line_mode_q <= stream_bits[1:0];
            truncation_q <= head_truncation;
          end
        end
        FIRST: begin
          if (step) begin
            fields_q <= fields_next;
            // Sum the widths as they load, to keep the adder off the consume path
            field_sum_q <= 5'(fields_next[2:0]) + 5'(fields_next[5:3]) + 5'(fields_next[8:6]);
          end
        end
        BODY: begin
          if (step && line_mode_q == 2'd1) begin
            if (run_left_q != 4'd0) begin
              run_left_q <= run_left_q - 4'd1;
            end else begin
              run_left_q <= stream_bits[3:0];
            end
          end
        end
        BLANK: begin
          // Count the zero words of a blank tile with the pixel counter
          pixel_q <= pixel_q + 4'd1;
        end
        QUOTIENT: begin
          if (step) begin
            if (zero_found) begin
              carry_q <= 7'd0;
              channel_q <= channel_q == 2'd2 ? 2'd0 : channel_q + 2'd1;
            end else begin
              carry_q <= carry_q + 7'd32;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Scan lines of the frame
  logic reads_quiet;

  assign reads_quiet = owner_q[0] == OWNER_NONE && owner_q[1] == OWNER_NONE && owner_q[2] == OWNER_NONE && !directory_landing_q && !stream_landing_q && !quotient_landing_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      enabled_q <= 1'b0;
      restart_q <= 1'b0;
      line_q <= 8'd0;
      lines_ahead_q <= 2'd0;
      column_q <= 4'd0;
      entry_chunk_q <= 3'd0;
      scan_row_locked <= 1'b0;
      for (int c = 0; c < 15; c++) begin
        tile_chunk_q[c] <= 10'd0;
        tile_position_q[c] <= 9'd0;
        tile_truncated_q[c] <= 1'b0;
      end
    end else begin
      enabled_q <= display_enable;
      if (frame_start && display_enable) begin
        restart_q <= 1'b1;
      end
      if (line_done_pix && lines_ahead_q != 2'd0) begin
        lines_ahead_q <= lines_ahead_q - 2'd1;
      end

      case (state_q)
        IDLE: begin
          scan_row_locked <= 1'b0;
          if (restart_q && enabled_q) begin
            restart_q <= 1'b0;
            line_q <= 8'd0;
            lines_ahead_q <= 2'd0;
            state_q <= WAIT_LINE;
          end
        end
        WAIT_LINE: begin
          if (!enabled_q || restart_q) begin
            state_q <= DRAIN;
          end else if (line_q < 8'd240 && (lines_ahead_q < 2'd2 || (lines_ahead_q == 2'd2 && line_done_pix))) begin
            column_q <= 4'd0;
            state_q <= TILE_START;
            if (line_q[3:0] == 4'd0) begin
              scan_row_locked <= 1'b1;
            end
          end
        end
        TILE_START: begin
          entry_chunk_q <= tile_index[7:5];
          state_q <= line_q[3:0] == 4'd0 ? ENTRY_REQUEST : TILE_LOAD;
        end
        ENTRY_REQUEST: begin
          if (scanout_grant) begin
            state_q <= ENTRY_WAIT;
          end
        end
        ENTRY_WAIT: begin
          // Read the directory entry of each tile on the first line of its row
          if (directory_arrive) begin
            tile_chunk_q[0] <= entry[15:14] == 2'd0 ? 10'd0 : entry[9:0];
            tile_truncated_q[0] <= entry[15:14] == 2'd2;
            tile_position_q[0] <= 9'd10;
            state_q <= TILE_LOAD;
          end
        end
        TILE_LOAD: begin
          state_q <= current_blank ? BLANK : HEADER;
        end
        HEADER: begin
          if (step) begin
            state_q <= stream_bits[1] ? FIRST : BODY;
          end
        end
        FIRST: begin
          if (step) begin
            state_q <= line_mode_q == 2'd3 ? LINK : BODY;
          end
        end
        LINK: begin
          state_q <= QUOTIENT;
        end
        BODY, QUOTIENT: begin
          if (emit && pixel_q == 4'd15) begin
            state_q <= TILE_END;
          end
        end
        DRAIN: begin
          // Stop only once the reads in flight have landed
          if (reads_quiet) begin
            state_q <= IDLE;
          end
        end
        BLANK: begin
          if (pixel_q == 4'd7) begin
            state_q <= TILE_END;
          end
        end
        default: begin
          for (int c = 0; c < 14; c++) begin
            tile_chunk_q[c] <= tile_chunk_q[c+1];
            tile_position_q[c] <= tile_position_q[c+1];
            tile_truncated_q[c] <= tile_truncated_q[c+1];
          end
          tile_truncated_q[14] <= current_truncated;
          tile_chunk_q[14] <= current_chunk;
          tile_position_q[14] <= current_position;
          // Keep the stream position of the tile for its next line
          if (!current_blank) begin
            if (line_mode_q == 2'd3) begin
              tile_chunk_q[14] <= quotient_position_chunk;
              tile_position_q[14] <= quotient_position_offset;
            end else begin
              tile_chunk_q[14] <= stream_position_chunk;
              tile_position_q[14] <= stream_position_offset;
            end
          end
          if (column_q != 4'd14) begin
            column_q <= column_q + 4'd1;
            state_q <= TILE_START;
          end else begin
            line_q <= line_q + 8'd1;
            lines_ahead_q <= line_done_pix ? lines_ahead_q : lines_ahead_q + 2'd1;
            if (line_q[3:0] == 4'd15) begin
              scan_row_locked <= 1'b0;
            end
            state_q <= WAIT_LINE;
          end
        end
      endcase

      // Give up the line at once when the display is disabled
      if (!enabled_q && state_q != IDLE && state_q != WAIT_LINE && state_q != DRAIN) begin
        state_q <= DRAIN;
      end
    end
  end

  // Rows announced to the scheduler
  // The locked row is always the row of the current line, which moves on only as the lock drops
  assign scan_locked_row = row;
  // Announce the next row from two lines before its lock, and row 0 through the blanking.
  // Announce nothing before the first frame start, which needs a running pixel clock.
  assign scan_next_row = line_q >= 8'd238 ? 4'd0 : (line_q[3:0] >= 4'd14 ? 4'(row + 4'd1) : row);
  assign scan_next_row_pending = enabled_q && state_q != IDLE && (line_q >= 8'd238 || line_q[3:0] >= 4'd14 || (state_q == WAIT_LINE && line_q[3:0] == 4'd0));
  assign display_active = state_q != IDLE;

  // Detect a stopped pixel clock from the end of every line, blanking lines included
  logic [19:0] silence_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      silence_q <= 20'd0;
      pclk_lost <= 1'b0;
    end else if (!enabled_q || line_end_pix) begin
      silence_q <= 20'd0;
      pclk_lost <= 1'b0;
    end else if (silence_q == 20'(PCLK_LOSS_CYCLES)) begin
      pclk_lost <= 1'b1;
    end else begin
      silence_q <= silence_q + 20'd1;
    end
  end

  // Line buffer and its port B capture
  logic        bist_a_enable;
  logic        bist_a_write_enable;
  logic [7:0]  bist_a_address;
  logic [31:0] bist_a_data;
  logic [31:0] bist_a_mask;
  logic        bist_b_enable;
  logic        bist_b_read_enable;
  logic [7:0]  bist_b_address;
  logic        bist_enable;
  logic [31:0] port_b_data;
  logic [31:0] capture_q;

  sram_line_buffer u_sram (
    .clk_a          (clk_core),
    .clk_b          (linebuf_clock),
    .a_enable       (linebuf_write),
    .a_address      (linebuf_write_address),
    .a_write_data   (linebuf_write_data),
    .a_write_mask   (linebuf_write_mask),
    .b_enable       (1'b1),
    .b_address      (linebuf_read_address),
    .b_read_data    (port_b_data),
    .a_bist_en      (bist_enable),
    .a_bist_men     (bist_a_enable),
    .a_bist_wen     (bist_a_write_enable),
    .a_bist_address (bist_a_address),
    .a_bist_data    (bist_a_data),
    .a_bist_mask    (bist_a_mask),
    .b_bist_en      (bist_enable),
    .b_bist_men     (bist_b_enable),
    .b_bist_ren     (bist_b_read_enable),
    .b_bist_address (bist_b_address)
  );

  // Capture port B on every read-clock edge
  always_ff @(posedge linebuf_clock) begin
    capture_q <= port_b_data;
  end

  assign linebuf_read_data = capture_q;

  // MBIST collar of the line buffer
  // Writes go through port A and reads through port B, at one address.
  assign bist_b_enable = bist_a_enable;
  assign bist_b_address = bist_a_address;

  mbist_collar #(
    .DEPTH(256),
    .ADDRESS_BITS(8),
    .DATA_BITS(32)
  ) u_collar (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .bist_active       (bist_active),
    .bist_address      (bist_address),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_polarity     (bist_polarity),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .macro_en          (bist_enable),
    .macro_men         (bist_a_enable),
    .macro_wen         (bist_a_write_enable),
    .macro_ren         (bist_b_read_enable),
    .macro_address     (bist_a_address),
    .macro_data        (bist_a_data),
    .macro_mask        (bist_a_mask),
    .capture           (capture_q),
    .fail              (bist_fail),
    .fail_address      (bist_fail_address)
  );

endmodule
