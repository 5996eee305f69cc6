// Render engine
module render_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        render_start,
  input  logic [3:0]  render_row,
  input  logic [3:0]  render_column,
  input  logic        render_buffer,
  input  logic        render_slot,
  input  logic        render_half,
  input  logic [7:0]  render_first,
  input  logic [7:0]  render_last,
  input  logic        render_range_empty,
  output logic        render_done,
  output logic [3:0]  job_row,
  output logic [3:0]  job_column,
  output logic        job_buffer,
  output logic        job_slot,
  output logic        job_half,

  output logic        render_list_request,
  output logic [8:0]  render_list_address,
  input  logic        render_list_grant,
  input  logic        render_list_valid,
  input  logic [63:0] list_read_data,

  input  logic        decode_buffer,
  input  logic        decoder_buffer_write,
  input  logic [7:0]  decoder_buffer_address,
  input  logic [31:0] decoder_buffer_data,

  input  logic        encode_buffer,
  input  logic        encoder_buffer_read,
  input  logic [7:0]  encoder_buffer_address,
  output logic [31:0] encoder_buffer_data,

  output logic        flash_request,
  output logic [23:0] flash_address,
  output logic [5:0]  flash_length,
  input  logic        flash_ready,
  input  logic [7:0]  flash_data,
  input  logic        flash_data_valid,
  input  logic        flash_done,

  input  logic        bist_active,
  input  logic [9:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_polarity,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,
  output logic [19:0] bist_fail_address
);

  typedef enum logic [3:0] {
    IDLE,
    LIST_REQUEST,
    LIST_WAIT,
    CLIP,
    ROW_START,
    FLASH_WAIT,
    STREAM,
    STREAM_END,
    SPAN,
    DRAIN,
    NEXT,
    FINISH
  } render_state_t;

  render_state_t state;

  // Latched tile job
  logic [7:0] job_last;
  logic [7:0] word_index;
  logic       second_word;
  logic [63:0] extra_word;
  logic [7:0] tile_x;
  logic [7:0] tile_y;

  assign tile_x = {job_column, 4'd0};
  assign tile_y = {job_row, 4'd0};

  // Fields of the first command word as it arrives. The box is clipped in that cycle, so
  // only the fields used while drawing are kept.
  logic [3:0]  word_opcode;
  logic [7:0]  word_x0;
  logic [7:0]  word_y0;
  logic [7:0]  word_x1;
  logic [7:0]  word_y1;

  assign word_opcode = list_read_data[63:60];
  assign word_x0 = list_read_data[59:52];
  assign word_y0 = list_read_data[51:44];
  assign word_x1 = list_read_data[43:36];
  assign word_y1 = list_read_data[35:28];

  // Command fields kept for drawing
  logic [3:0]  opcode;
  logic [7:0]  box_x0;
  logic [15:0] color;
  logic [5:0]  alpha;
  logic        command_missed;

  // Clip window in screen pixels
  logic [7:0] clip_x0;
  logic [7:0] clip_x1;
  logic [7:0] clip_y0;
  logic [7:0] clip_y1;
  logic       clip_empty;
  logic [7:0] draw_x0;
  logic [7:0] draw_x1;

  // Keep the clipped window as positions inside the tile
  logic [3:0] inner_x0;
  logic [3:0] inner_x1;
  logic [3:0] inner_y;
  logic [3:0] inner_y1;
  logic [2:0] span_word;

  assign draw_x0 = {job_column, inner_x0};
  assign draw_x1 = {job_column, inner_x1};

  always_comb begin
    clip_x0 = (word_x0 > tile_x) ? word_x0 : tile_x;
    clip_y0 = (word_y0 > tile_y) ? word_y0 : tile_y;
    clip_x1 = (word_x1 < tile_x + 8'd15) ? word_x1 : tile_x + 8'd15;
    clip_y1 = (word_y1 < tile_y + 8'd15) ? word_y1 : tile_y + 8'd15;
    clip_empty = (word_opcode == 4'h0) || (word_opcode > 4'h4) || (word_x0 > word_x1) || (word_y0 > word_y1) || (clip_x0 > clip_x1) || (clip_y0 > clip_y1);
  end

  // Flash row fetch
  logic [7:0]  row_delta;
  logic [7:0]  column_delta;

  assign column_delta = draw_x0 - box_x0;
  logic [8:0]  copy_stride;
  logic [5:0]  glyph_stride;
  logic [3:0][7:0] row_bytes;
  logic [1:0]  byte_count;
  logic        word_ready;
  logic [7:0]  glyph_skip;

  assign copy_stride = {1'b0, word_x1 - word_x0} + 9'd1;
  assign glyph_stride = 6'(({1'b0, word_x1 - word_x0} + 9'd8) >> 3);
  assign glyph_skip = (draw_x0 - box_x0) & 8'hF8;

  // Share one multiplier between copy and glyph rows. The stride and the row below the
  // box top are held in registers to keep the multiplier off the clip logic.
  logic [9:0]  row_stride;
  logic [9:0]  stride_next;
  logic [17:0] row_start;
  logic [18:0] offset_next;

  assign stride_next = (word_opcode == 4'h3) ? {copy_stride, 1'b0} : {4'd0, glyph_stride};

  always_comb begin
    row_start = row_delta * row_stride;
    if (opcode == 4'h3) begin
      offset_next = {1'b0, row_start} + {10'd0, column_delta, 1'b0};
    end else begin
      offset_next = {1'b0, row_start} + {14'd0, column_delta[7:3]};
    end
  end

  // Register the first row's offset, form its flash address in CLIP and step it by the
  // stride in DRAIN for each later row, to keep the multiplier and adders out of ROW_START.
  // Fills and blends return from SPAN to ROW_START without a step, since they fetch nothing.
  // The offset's inputs are set with the first command word. A copy or glyph command then
  // reads its second word, which takes at least three cycles, so the offset is current by
  // CLIP.
  logic [18:0] row_offset;
  logic [23:0] row_address;

  always_ff @(posedge clk) begin
    row_offset <= offset_next;
  end

  // Read, modify and write pipeline
  // The slot stays fixed for a job, so only the word inside the slot is carried and compared
  logic        read_issue;
  logic [6:0]  read_word;
  logic [7:0]  read_address;
  logic [1:0]  stage_valid;
  logic [6:0]  stage_address [2];
  logic [31:0] own_read_data;
  logic        write_issue;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic [1:0]  history_valid;
  logic [6:0]  history_address [2];
  logic [31:0] history_data [2];

  assign read_issue = (state == SPAN) || (((state == STREAM) || (state == STREAM_END)) && word_ready);
  assign read_word = {inner_y, span_word};
  assign read_address = {job_slot, read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      history_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], read_issue};
      history_valid <= {history_valid[0], write_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_address[0] <= read_word;
    stage_address[1] <= stage_address[0];
    history_address[0] <= stage_address[1];
    history_address[1] <= history_address[0];
    history_data[0] <= write_word;
    history_data[1] <= history_data[0];
  end

  // Forward the youngest write still in flight
  logic [31:0] old_word;

  always_comb begin
    old_word = own_read_data;
    if (history_valid[1] && (history_address[1] == stage_address[1])) begin
      old_word = history_data[1];
    end
    if (history_valid[0] && (history_address[0] == stage_address[1])) begin
      old_word = history_data[0];
    end
  end

  // Blend one channel as target*32 + (source-target)*weight + 16, which equals the
  // two-product form exactly and needs one multiplier
  function automatic logic [5:0] blend_channel(input logic [5:0] source, input logic [5:0] target, input logic [5:0] weight);
    logic signed [6:0]  difference;
    logic signed [6:0]  weight_signed;
    logic signed [13:0] product;
    logic [13:0]        sum;
    difference = signed'({1'b0, source}) - signed'({1'b0, target});
    weight_signed = signed'({1'b0, weight});
    product = difference * weight_signed;
    sum = {3'd0, target, 5'd16} + unsigned'(product);
    blend_channel = sum[10:5];
  endfunction

  function automatic logic [15:0] blend_pixel(input logic [15:0] source, input logic [15:0] target, input logic [5:0] weight);
    logic [5:0] red;
    logic [5:0] green;
    logic [5:0] blue;
    red = blend_channel({1'b0, source[15:11]}, {1'b0, target[15:11]}, weight);
    green = blend_channel(source[10:5], target[10:5], weight);
    blue = blend_channel({1'b0, source[4:0]}, {1'b0, target[4:0]}, weight);
    blend_pixel = {red[4:0], green, blue[4:0]};
  endfunction

  // Compute each pixel of the returning word
  logic [31:0] new_word;

  always_comb begin
    new_word = old_word;
    for (int half_word = 0; half_word < 2; half_word++) begin
      logic [3:0]  pixel_offset;
      logic [7:0]  pixel_x;
      logic [15:0] target;
      logic [15:0] source;
      logic [7:0]  bit_index;
      logic [7:0]  glyph_byte;
      pixel_offset = {stage_address[1][2:0], 1'(half_word)};
      pixel_x = {job_column, pixel_offset};
      target = old_word[16 * half_word +: 16];
      bit_index = pixel_x - box_x0 - glyph_skip;
      glyph_byte = 8'd0;
      case (opcode)
        4'h1: source = color;
        4'h2: source = blend_pixel(color, target, alpha);
        4'h3: source = {row_bytes[2 * half_word + 1], row_bytes[2 * half_word]};
        default: begin
          // A glyph row in the tile starts in the first byte and spans at most three
          for (int index = 0; index < 3; index++) begin
            if (bit_index[4:3] == 2'(index)) begin
              glyph_byte = row_bytes[index];
            end
          end
          if (glyph_byte[3'd7 - bit_index[2:0]]) begin
            source = color;
          end else if (extra_word[40]) begin
            source = extra_word[39:24];
          end else begin
            source = target;
          end
        end
      endcase
      if ((pixel_offset >= inner_x0) && (pixel_offset <= inner_x1)) begin
        new_word[16 * half_word +: 16] = source;
      end
    end
  end

  assign write_issue = stage_valid[1];
  assign render_list_address = {job_half, word_index};
  assign write_address = {job_slot, stage_address[1]};
  assign write_word = new_word;

  // Walk the batch range and draw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      render_done <= 1'b0;
      render_list_request <= 1'b0;
      flash_request <= 1'b0;
      flash_address <= 24'd0;
      row_address <= 24'd0;
      flash_length <= 6'd0;
      byte_count <= 2'd0;
      row_bytes <= '0;
      word_ready <= 1'b0;
      job_buffer <= 1'b0;
      job_slot <= 1'b0;
      job_half <= 1'b0;
      job_last <= 8'd0;
      word_index <= 8'd0;
      second_word <= 1'b0;
      opcode <= 4'd0;
      box_x0 <= 8'd0;
      color <= 16'd0;
      alpha <= 6'd0;
      command_missed <= 1'b0;
      extra_word <= '0;
      job_row <= 4'd0;
      job_column <= 4'd0;
      inner_x0 <= 4'd0;
      inner_x1 <= 4'd0;
      inner_y <= 4'd0;
      inner_y1 <= 4'd0;
      row_delta <= 8'd0;
      row_stride <= 10'd0;
      span_word <= 3'd0;
    end else begin
      render_done <= 1'b0;
      flash_request <= 1'b0;

      // Collect flash bytes. A copy row streams into the buffer a word at a time, and
      // bytes arrive eight cycles apart, so a word stays put until its write.
      if (read_issue) begin
        word_ready <= 1'b0;
      end

      if (flash_data_valid) begin
        for (int index = 0; index < 4; index++) begin
          if (byte_count == 2'(index)) begin
            row_bytes[index] <= flash_data;
          end
        end
        byte_count <= byte_count + 2'd1;
        if ((state == STREAM) && (byte_count == 2'd3)) begin
          word_ready <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (render_start) begin
            job_buffer <= render_buffer;
            job_slot <= render_slot;
            job_half <= render_half;
            job_last <= render_last;
            word_index <= render_first;
            second_word <= 1'b0;
            job_row <= render_row;
            job_column <= render_column;
            state <= render_range_empty ? FINISH : LIST_REQUEST;
          end
        end
        LIST_REQUEST: begin
          if (!render_list_request) begin
            render_list_request <= 1'b1;
          end else if (render_list_grant) begin
            render_list_request <= 1'b0;
            state <= LIST_WAIT;
          end
        end
        LIST_WAIT: begin
          if (render_list_valid) begin
            if (second_word) begin
              extra_word <= list_read_data;
              second_word <= 1'b0;
              state <= CLIP;
            end else begin
              opcode <= word_opcode;
              box_x0 <= word_x0;
              color <= list_read_data[15:0];
              alpha <= (list_read_data[21:16] > 6'd32) ? 6'd32 : list_read_data[21:16];
              command_missed <= clip_empty;
              inner_x0 <= clip_x0[3:0];
              inner_x1 <= clip_x1[3:0];
              inner_y <= clip_y0[3:0];
              inner_y1 <= clip_y1[3:0];
              row_delta <= clip_y0 - word_y0;
              row_stride <= stride_next;
              if ((list_read_data[63:60] == 4'h3) || (list_read_data[63:60] == 4'h4)) begin
                second_word <= 1'b1;
                word_index <= word_index + 8'd1;
                state <= LIST_REQUEST;
              end else begin
                state <= CLIP;
              end
            end
          end
        end
        CLIP: begin
          row_address <= extra_word[23:0] + {5'd0, row_offset};
          if (command_missed) begin
            state <= NEXT;
          end else begin
            state <= ROW_START;
          end
        end
        ROW_START: begin
          span_word <= inner_x0[3:1];
          if ((opcode == 4'h3) || (opcode == 4'h4)) begin
            if (flash_ready) begin
              flash_request <= 1'b1;
              flash_address <= row_address;
              if (opcode == 4'h3) begin
                flash_length <= 6'({1'b0, inner_x1 - inner_x0, 1'b0} + 6'd2);
              end else begin
                flash_length <= 6'(((draw_x1 - box_x0) >> 3) - ((draw_x0 - box_x0) >> 3) + 8'd1);
              end
              if (opcode == 4'h3) begin
                byte_count <= {inner_x0[0], 1'b0};
                state <= STREAM;
              end else begin
                byte_count <= 2'd0;
                state <= FLASH_WAIT;
              end
            end
          end else begin
            state <= SPAN;
          end
        end
        FLASH_WAIT: begin
          if (flash_done) begin
            state <= SPAN;
          end
        end
        STREAM: begin
          if (read_issue) begin
            span_word <= span_word + 3'd1;
          end
          // Write the last word even when only its low pixel arrived
          if (flash_done) begin
            if (byte_count != 2'd0) begin
              word_ready <= 1'b1;
            end
            state <= STREAM_END;
          end
        end
        STREAM_END: begin
          state <= DRAIN;
        end
        SPAN: begin
          if ({span_word, 1'b1} >= inner_x1) begin
            // Only flash rows need the drain, since fills and blends of the next row touch other words
            if ((opcode == 4'h3) || (opcode == 4'h4)) begin
              state <= DRAIN;
            end else if (inner_y == inner_y1) begin
              state <= NEXT;
            end else begin
              inner_y <= inner_y + 4'd1;
              state <= ROW_START;
            end
          end else begin
            span_word <= span_word + 3'd1;
          end
        end
        DRAIN: begin
          // Let the last write land before the next row's flash bytes replace this row
          if (stage_valid == 2'b00) begin
            if (inner_y == inner_y1) begin
              state <= NEXT;
            end else begin
              inner_y <= inner_y + 4'd1;
              row_address <= row_address + {14'd0, row_stride};
              state <= ROW_START;
            end
          end
        end
        NEXT: begin
          if (word_index == job_last) begin
            state <= FINISH;
          end else begin
            word_index <= word_index + 8'd1;
            state <= LIST_REQUEST;
          end
        end
        FINISH: begin
          // Hand the buffer on once the last write issues, since it lands at this edge
          if (!stage_valid[0]) begin
            render_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Buffers with port muxing and capture registers
  logic [31:0] capture_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        owned;
    logic        a_enable;
    logic [7:0]  a_address;
    logic [31:0] a_write_data;
    logic        b_enable;
    logic [7:0]  b_address;
    logic [31:0] b_read_data;
    logic [31:0] capture_reg;

    logic        a_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [7:0]  a_bist_address;
    logic [31:0] a_bist_data;
    logic [31:0] a_bist_mask;

    assign owned = (state != IDLE) && (job_buffer == 1'(i));

    always_comb begin
      if (owned) begin
        a_enable = write_issue;
        a_address = write_address;
        a_write_data = write_word;
        b_enable = read_issue;
        b_address = read_address;
      end else begin
        a_enable = decoder_buffer_write && (decode_buffer == 1'(i));
        a_address = decoder_buffer_address;
        a_write_data = decoder_buffer_data;
        b_enable = encoder_buffer_read && (encode_buffer == 1'(i));
        b_address = encoder_buffer_address;
      end
    end

    sram_render_buffer u_sram (
      .clk            (clk),
      .a_enable       (a_enable),
      .a_address      (a_address),
      .a_write_data   (a_write_data),
      .a_write_mask   (32'hFFFF_FFFF),
      .b_enable       (b_enable),
      .b_address      (b_address),
      .b_read_data    (b_read_data),
      .a_bist_en      (a_bist_en),
      .a_bist_men     (a_bist_men),
      .a_bist_wen     (a_bist_wen),
      .a_bist_address (a_bist_address),
      .a_bist_data    (a_bist_data),
      .a_bist_mask    (a_bist_mask),
      .b_bist_en      (a_bist_en),
      .b_bist_men     (a_bist_men),
      .b_bist_ren     (a_bist_ren),
      .b_bist_address (a_bist_address)
    );

    // Capture every edge with no enable, reset or mux
    always_ff @(posedge clk) begin
      capture_reg <= b_read_data;
    end

    assign capture_data[i] = capture_reg;

    mbist_collar #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (32),
      .DEPTH        (256)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_active   (bist_active),
      .bist_address  (bist_address),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_polarity (bist_polarity),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .macro_en      (a_bist_en),
      .macro_men     (a_bist_men),
      .macro_wen     (a_bist_wen),
      .macro_ren     (a_bist_ren),
      .macro_address (a_bist_address),
      .macro_data    (a_bist_data),
      .macro_mask    (a_bist_mask),
      .capture       (capture_reg),
      .fail          (bist_fail[i]),
      .fail_address  (bist_fail_address[10 * i +: 10])
    );
  end

  assign own_read_data = capture_data[job_buffer];
  assign encoder_buffer_data = capture_data[encode_buffer];

endmodule
