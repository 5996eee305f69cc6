// Tile decoder
module tile_decoder
  import granulite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         decode_start,
  input  logic [7:0]   decode_tile,
  input  logic         decode_buffer,
  input  logic         decode_slot,
  output logic         decode_done,
  output logic [15:0]  decode_old_entry,
  output logic [89:0]  decode_old_chain,

  output logic         decoder_request,
  output logic [9:0]   decoder_chunk,
  input  logic         decoder_grant,
  input  logic         decoder_read_valid,
  input  logic [511:0] read_data,

  output logic         decoder_buffer_write,
  output logic [7:0]   decoder_buffer_address,
  output logic [31:0]  decoder_buffer_data
);

  typedef enum logic [2:0] {
    IDLE,
    DIRECTORY_REQUEST,
    DIRECTORY_WAIT,
    BLANK,
    LINE_START,
    LINE_BUSY,
    FINISH
  } state_t;

  state_t       state_q;
  logic [7:0]   tile_q;
  logic         slot_q;
  logic         truncated_q;
  logic [3:0]   line_q;
  logic [6:0]   blank_word_q;

  // Chunk window and chain walk
  logic [501:0] current_payload_q;
  logic [501:0] next_payload_q;
  logic         current_valid_q;
  logic         next_valid_q;
  logic [9:0]   current_link_q;
  logic [9:0]   next_link_q;
  logic [8:0]   position_q;
  logic [9:0]   fetch_chunk_q;
  logic         fetch_outstanding_q;
  logic         fetch_enable_q;
  logic [3:0]   chain_count_q;
  logic         fetch_want;

  assign fetch_want = fetch_enable_q && !fetch_outstanding_q && fetch_chunk_q != 10'd0 && chain_count_q < 4'd9 && !(current_valid_q && next_valid_q);

  // Tile store read requests
  always_comb begin
    decoder_request = 1'b0;
    decoder_chunk = fetch_chunk_q;
    if (state_q == DIRECTORY_REQUEST) begin
      decoder_request = 1'b1;
      decoder_chunk = {7'd0, tile_q[7:5]};
    end else if (fetch_want) begin
      decoder_request = 1'b1;
    end
  end

  // Line window
  logic [1003:0] window;
  logic [257:0]  line_bits;
  logic          line_ready;
  logic          line_start;
  logic          line_done;
  logic [8:0]    line_length;
  logic [9:0]    next_position;

  assign window = {next_payload_q, current_payload_q};
  assign line_bits = 258'(window >> position_q);
  assign line_ready = current_valid_q && (position_q <= 9'd244 || next_valid_q || current_link_q == 10'd0);
  assign line_start = state_q == LINE_START && line_ready;
  assign next_position = 10'(position_q) + 10'(line_length);

  // Line decoder
  logic                          pixel_valid;
  logic [3:0]                    pixel_x;
  logic [RENDER_PIXELS*16-1:0]   pixel_data;

  line_decoder #(
    .PIXELS(RENDER_PIXELS)
  ) u_line_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (line_start),
    .truncated   (truncated_q),
    .line_bits   (line_bits),
    .pixel_valid (pixel_valid),
    .pixel_x     (pixel_x),
    .pixel_data  (pixel_data),
    .done        (line_done),
    .line_length (line_length)
  );

  // Control and chain walk
  logic [15:0] directory_entry;
  assign directory_entry = 16'(read_data >> {tile_q[4:0], 4'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      decode_done <= 1'b0;
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      fetch_outstanding_q <= 1'b0;
      fetch_enable_q <= 1'b0;
      fetch_chunk_q <= 10'd0;
      chain_count_q <= 4'd0;
      line_q <= 4'd0;
      blank_word_q <= 7'd0;
      position_q <= 9'd0;
      decode_old_entry <= 16'd0;
      decode_old_chain <= 90'd0;
    end else begin
      decode_done <= 1'b0;

      // Accept a fetch grant and its data
      if (fetch_want && state_q != DIRECTORY_REQUEST && decoder_grant) begin
        fetch_outstanding_q <= 1'b1;
        decode_old_chain[10*chain_count_q +: 10] <= fetch_chunk_q;
        chain_count_q <= chain_count_q + 4'd1;
      end
      if (fetch_outstanding_q && decoder_read_valid) begin
        fetch_outstanding_q <= 1'b0;
        fetch_chunk_q <= read_data[9:0];
      end

      case (state_q)
        IDLE: begin
          if (decode_start) begin
            tile_q <= decode_tile;
            slot_q <= decode_slot;
            state_q <= DIRECTORY_REQUEST;
            chain_count_q <= 4'd0;
            decode_old_chain <= 90'd0;
            current_valid_q <= 1'b0;
            next_valid_q <= 1'b0;
            fetch_enable_q <= 1'b0;
            position_q <= 9'd0;
            line_q <= 4'd0;
            blank_word_q <= 7'd0;
          end
        end
        DIRECTORY_REQUEST: begin
          if (decoder_grant) begin
            state_q <= DIRECTORY_WAIT;
          end
        end
        DIRECTORY_WAIT: begin
          if (decoder_read_valid) begin
            decode_old_entry <= directory_entry;
            truncated_q <= directory_entry[15:14] == 2'd2;
            if (directory_entry[15:14] == 2'd0) begin
              state_q <= BLANK;
            end else begin
              fetch_chunk_q <= directory_entry[9:0];
              fetch_enable_q <= 1'b1;
              state_q <= LINE_START;
            end
          end
        end
        BLANK: begin
          blank_word_q <= blank_word_q + 7'd1;
          if (blank_word_q == 7'd127) begin
            state_q <= FINISH;
          end
        end
        LINE_START: begin
          if (line_ready) begin
            state_q <= LINE_BUSY;
          end
        end
        LINE_BUSY: begin
          if (line_done) begin
            line_q <= line_q + 4'd1;
            state_q <= line_q == 4'd15 ? FINISH : LINE_START;
          end
        end
        default: begin
          fetch_enable_q <= 1'b0;
          decode_done <= 1'b1;
          state_q <= IDLE;
        end
      endcase

      // Fill the window from returned chunks
      if (fetch_outstanding_q && decoder_read_valid) begin
        if (!current_valid_q || (line_done && next_position >= 10'd502)) begin
          current_payload_q <= read_data[511:10];
          current_link_q <= read_data[9:0];
          current_valid_q <= 1'b1;
        end else begin
          next_payload_q <= read_data[511:10];
          next_valid_q <= 1'b1;
        end
      end

      // Advance past the decoded line
      if (line_done) begin
        if (next_position >= 10'd502) begin
          position_q <= 9'(next_position - 10'd502);
          if (!(fetch_outstanding_q && decoder_read_valid)) begin
            current_payload_q <= next_payload_q;
            current_link_q <= next_link_q;
            current_valid_q <= next_valid_q;
          end
          next_valid_q <= 1'b0;
        end else begin
          position_q <= 9'(next_position);
        end
      end
    end
  end

  // Link of the chunk held as next
  always_ff @(posedge clk) begin
    if (fetch_outstanding_q && decoder_read_valid && current_valid_q) begin
      next_link_q <= read_data[9:0];
    end
  end

  // Render buffer writes
  logic [15:0] first_pixel_q;

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      first_pixel_q <= pixel_data[15:0];
    end
  end

  always_comb begin
    decoder_buffer_write = 1'b0;
    decoder_buffer_address = {slot_q, 7'd0};
    decoder_buffer_data = 32'd0;
    if (state_q == BLANK) begin
      decoder_buffer_write = 1'b1;
      decoder_buffer_address = {slot_q, blank_word_q};
    end else if (pixel_valid && (RENDER_PIXELS == 2 || pixel_x[0])) begin
      decoder_buffer_write = 1'b1;
      decoder_buffer_address = {slot_q, line_q, pixel_x[3:1]};
      if (RENDER_PIXELS == 2) begin
        decoder_buffer_data = 32'(pixel_data);
      end else begin
        decoder_buffer_data = {pixel_data[15:0], first_pixel_q};
      end
    end
  end

endmodule
