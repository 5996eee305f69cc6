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
    DECODE
  } state_t;

  state_t      state_q;
  logic [7:0]  tile_q;
  logic        slot_q;
  logic [6:0]  blank_word_q;

  // Walk the old chain
  logic [501:0] payload_q [2];
  logic [1:0]   payload_valid_q;
  logic         fill_slot_q;
  logic         read_slot_q;
  logic [2:0]   piece_q;
  logic [9:0]   fetch_chunk_q;
  logic         fetch_outstanding_q;
  logic         walk_done_q;
  logic [3:0]   chain_count_q;
  logic         fetch_want;
  logic [9:0]   fetch_address;
  logic [15:0]  directory_entry;
  logic         head_ready;

  assign directory_entry = 16'(read_data >> {tile_q[4:0], 4'd0});
  assign head_ready = state_q == DIRECTORY_WAIT && decoder_read_valid && directory_entry[15:14] != 2'd0;
  assign fetch_want = state_q == DECODE && !walk_done_q && !fetch_outstanding_q && !payload_valid_q[fill_slot_q];
  assign fetch_address = fetch_chunk_q;

  // Request tile store reads
  always_comb begin
    decoder_request = 1'b0;
    decoder_chunk = fetch_address;
    if (state_q == IDLE && decode_start) begin
      decoder_request = 1'b1;
      decoder_chunk = {7'd0, decode_tile[7:5]};
    end else if (state_q == DIRECTORY_REQUEST) begin
      decoder_request = 1'b1;
      decoder_chunk = {7'd0, tile_q[7:5]};
    end else if (fetch_want) begin
      decoder_request = 1'b1;
    end
  end

  // Cut the payload into pieces
  logic        arriving;
  logic [63:0] piece_data;
  logic [6:0]  piece_length;
  logic        piece_valid;
  logic        piece_ready;
  logic [511:0] piece_source;

  assign arriving = fetch_outstanding_q && decoder_read_valid;

  always_comb begin
    piece_source = {payload_q[read_slot_q], 10'd0};
    piece_valid = payload_valid_q[read_slot_q];
    if (!payload_valid_q[read_slot_q] && arriving && fill_slot_q == read_slot_q) begin
      piece_source = read_data;
      piece_valid = 1'b1;
    end
    piece_data = piece_source[10 + 64*piece_q +: 64];
    piece_length = 7'd64;
    if (piece_q == 3'd7) begin
      piece_data = {10'd0, piece_source[511:458]};
      piece_length = 7'd54;
    end
    // Pad with zeros once the chain is used up
    if (walk_done_q && !payload_valid_q[read_slot_q] && !arriving) begin
      piece_data = 64'd0;
      piece_valid = 1'b1;
    end
  end

  // Decode all lines of the tile
  logic        decoder_start;
  logic        truncated;
  logic        pixel_valid;
  logic [3:0]  pixel_x;
  logic [3:0]  pixel_y;
  logic [31:0] pixel_data;
  logic        lines_done;
  logic [8:0]  line_length;

  assign decoder_start = head_ready;
  assign truncated = directory_entry[15:14] == 2'd2;

  line_decoder #(
    .PIXELS     (2),
    .LINE_INPUT (1'b0)
  ) u_line_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (decoder_start),
    .truncated    (truncated),
    .line_count   (5'd16),
    .line_bits    (258'd0),
    .piece_data   (piece_data),
    .piece_length (piece_length),
    .piece_valid  (piece_valid),
    .piece_ready  (piece_ready),
    .pixel_valid  (pixel_valid),
    .pixel_x      (pixel_x),
    .pixel_y      (pixel_y),
    .pixel_data   (pixel_data),
    .done         (lines_done),
    .line_length  (line_length)
  );

  // Sequence the tile
  logic lines_finished_q;
  logic taking_live;

  assign taking_live = piece_ready && !(walk_done_q && !payload_valid_q[read_slot_q] && !arriving);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_chunk_q <= '0;
      slot_q <= '0;
      tile_q <= '0;
      state_q <= IDLE;
      payload_valid_q <= 2'b00;
      fill_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      piece_q <= 3'd0;
      fetch_outstanding_q <= 1'b0;
      walk_done_q <= 1'b1;
      chain_count_q <= 4'd0;
      blank_word_q <= 7'd0;
      lines_finished_q <= 1'b0;
      decode_old_entry <= 16'd0;
      decode_old_chain <= 90'd0;
    end else begin
      // Request and receive chunks of the old chain
      if (fetch_want && decoder_grant) begin
        fetch_outstanding_q <= 1'b1;
        // Select the link with constant part-selects (see tile_store)
        for (int link = 0; link < 9; link++) begin
          if (chain_count_q == 4'(link)) begin
            decode_old_chain[10*link +: 10] <= fetch_address;
          end
        end
        chain_count_q <= chain_count_q + 4'd1;
      end
      if (arriving) begin
        fetch_outstanding_q <= 1'b0;
        fetch_chunk_q <= read_data[9:0];
        fill_slot_q <= !fill_slot_q;
        if (read_data[9:0] == 10'd0 || chain_count_q == 4'd9) begin
          walk_done_q <= 1'b1;
        end
      end

      // Hand pieces to the line decoder
      if (taking_live) begin
        piece_q <= piece_q + 3'd1;
        if (piece_q == 3'd7) begin
          read_slot_q <= !read_slot_q;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (taking_live && piece_q == 3'd7 && read_slot_q == 1'(s)) begin
          payload_valid_q[s] <= 1'b0;
        end
        if (arriving && fill_slot_q == 1'(s)) begin
          payload_q[s] <= read_data[511:10];
          payload_valid_q[s] <= 1'b1;
        end
      end

      if (lines_done) begin
        lines_finished_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (decode_start) begin
            tile_q <= decode_tile;
            slot_q <= decode_slot;
            state_q <= decoder_grant ? DIRECTORY_WAIT : DIRECTORY_REQUEST;
            chain_count_q <= 4'd0;
            decode_old_chain <= 90'd0;
            payload_valid_q <= 2'b00;
            fill_slot_q <= 1'b0;
            read_slot_q <= 1'b0;
            piece_q <= 3'd0;
            walk_done_q <= 1'b1;
            blank_word_q <= 7'd0;
            lines_finished_q <= 1'b0;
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
            if (directory_entry[15:14] == 2'd0) begin
              state_q <= BLANK;
            end else begin
              fetch_chunk_q <= directory_entry[9:0];
              walk_done_q <= 1'b0;
              state_q <= DECODE;
            end
          end
        end
        BLANK: begin
          blank_word_q <= blank_word_q + 7'd1;
        end
        default: begin
        end
      endcase
      if (decode_done) begin
        state_q <= IDLE;
      end
    end
  end

  // Finish with the last write, after the walk has ended even on a short stream
  assign decode_done = (state_q == BLANK && blank_word_q == 7'd127) || (state_q == DECODE && (lines_done || lines_finished_q) && walk_done_q && !fetch_outstanding_q);

  // Write the render buffer
  always_comb begin
    decoder_buffer_write = 1'b0;
    decoder_buffer_address = {slot_q, 7'd0};
    decoder_buffer_data = 32'd0;
    if (state_q == BLANK) begin
      decoder_buffer_write = 1'b1;
      decoder_buffer_address = {slot_q, blank_word_q};
    end else if (pixel_valid) begin
      decoder_buffer_write = 1'b1;
      decoder_buffer_address = {slot_q, pixel_y, pixel_x[3:1]};
      decoder_buffer_data = pixel_data;
    end
  end

endmodule
