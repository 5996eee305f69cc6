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

  // Walk the old chain a quarter chunk at a time
  logic [127:0] quarter_q [2];
  logic [1:0]   quarter_valid_q;
  logic [1:0]   quarter_reserved_q;
  logic         request_slot_q;
  logic         arrive_slot_q;
  logic         read_slot_q;
  logic         piece_q;
  logic [1:0]   request_quarter_q;
  logic [1:0]   arrive_quarter_q;
  logic [1:0]   read_quarter_q;
  logic [9:0]   fetch_chunk_q;
  logic [9:0]   next_chunk_q;
  logic [3:0]   chunk_read_q;
  logic         link_ready_q;
  logic         lines_finished_q;
  logic         taking_live;
  logic         finished;
  logic         vacating;
  logic         last_link;
  logic         walk_done_q;
  logic [3:0]   chain_count_q;
  logic         fetch_want;
  logic [9:0]   fetch_address;
  logic [15:0]  directory_entry;
  logic         head_ready;

  assign directory_entry = 16'(read_data >> {tile_q[4:0], 4'd0});
  assign head_ready = state_q == DIRECTORY_WAIT && decoder_read_valid && !chunk_read_q[3] && directory_entry[15:14] != 2'd0;

  // Refill a slot in the cycle its last piece leaves, and once the lines are done only follow the links
  assign fetch_want = state_q == DECODE && !walk_done_q && !quarter_reserved_q[request_slot_q] && (finished ? request_quarter_q == 2'd0 : (!quarter_valid_q[request_slot_q] || vacating));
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

  // Cut the quarters into pieces
  logic         arriving;
  logic [511:0] payload;
  logic [127:0] arriving_quarter;
  logic [127:0] piece_source;
  logic [63:0]  piece_data;
  logic [6:0]   piece_length;
  logic         piece_valid;
  logic         piece_ready;
  logic         padding;

  assign arriving = state_q == DECODE && decoder_read_valid && chunk_read_q[3];
  assign payload = {10'd0, read_data[511:10]};

  always_comb begin
    arriving_quarter = payload[127:0];
    for (int quarter = 1; quarter < 4; quarter++) begin
      if (arrive_quarter_q == 2'(quarter)) begin
        arriving_quarter = payload[128*quarter +: 128];
      end
    end
  end

  assign padding = walk_done_q && !quarter_valid_q[read_slot_q] && !quarter_reserved_q[read_slot_q];

  always_comb begin
    piece_source = quarter_q[read_slot_q];
    piece_valid = quarter_valid_q[read_slot_q];
    if (!quarter_valid_q[read_slot_q] && arriving && arrive_slot_q == read_slot_q) begin
      piece_source = arriving_quarter;
      piece_valid = 1'b1;
    end
    piece_data = piece_q ? piece_source[127:64] : piece_source[63:0];
    piece_length = piece_q && read_quarter_q == 2'd3 ? 7'd54 : 7'd64;
    // Pad with zeros once the chain is used up
    if (padding) begin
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
    .PIXELS (2)
  ) u_line_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (decoder_start),
    .truncated    (truncated),
    .line_count   (5'd16),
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
  logic granted;

  assign taking_live = piece_ready && !padding;
  assign vacating = taking_live && piece_q && read_slot_q == request_slot_q;
  assign finished = lines_done || lines_finished_q;
  assign last_link = request_quarter_q != 2'd0 && link_ready_q && (next_chunk_q == 10'd0 || chain_count_q == 4'd9);
  assign granted = fetch_want && decoder_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_chunk_q <= '0;
      next_chunk_q <= '0;
      link_ready_q <= 1'b0;
      slot_q <= '0;
      tile_q <= '0;
      state_q <= IDLE;
      quarter_valid_q <= 2'b00;
      quarter_reserved_q <= 2'b00;
      request_slot_q <= 1'b0;
      arrive_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      piece_q <= 1'b0;
      request_quarter_q <= 2'd0;
      arrive_quarter_q <= 2'd0;
      read_quarter_q <= 2'd0;
      walk_done_q <= 1'b1;
      chain_count_q <= 4'd0;
      blank_word_q <= 7'd0;
      lines_finished_q <= 1'b0;
      decode_old_entry <= 16'd0;
      decode_old_chain <= 90'd0;
      quarter_q[0] <= 128'd0;
      quarter_q[1] <= 128'd0;
    end else begin
      // Request the quarters of each chunk in order, then follow the link
      if (granted) begin
        request_slot_q <= !request_slot_q;
        request_quarter_q <= request_quarter_q + 2'd1;
        if (request_quarter_q == 2'd0) begin
          link_ready_q <= 1'b0;
          // Select the link with constant part-selects (see tile_store)
          for (int link = 0; link < 9; link++) begin
            if (chain_count_q == 4'(link)) begin
              decode_old_chain[10*link +: 10] <= fetch_address;
            end
          end
          chain_count_q <= chain_count_q + 4'd1;
        end
        if (request_quarter_q == 2'd3) begin
          fetch_chunk_q <= next_chunk_q;
          if (next_chunk_q == 10'd0 || chain_count_q == 4'd9) begin
            walk_done_q <= 1'b1;
          end
        end
      end
      if (arriving) begin
        arrive_slot_q <= !arrive_slot_q;
        arrive_quarter_q <= arrive_quarter_q + 2'd1;
        if (arrive_quarter_q == 2'd0) begin
          next_chunk_q <= read_data[9:0];
          link_ready_q <= 1'b1;
        end
      end
      if (state_q == DECODE && finished && !walk_done_q && request_quarter_q != 2'd0 && link_ready_q) begin
        // Skip the quarters nobody will read
        fetch_chunk_q <= next_chunk_q;
        request_quarter_q <= 2'd0;
        if (next_chunk_q == 10'd0 || chain_count_q == 4'd9) begin
          walk_done_q <= 1'b1;
        end
      end

      // Hand pieces to the line decoder
      if (taking_live) begin
        piece_q <= !piece_q;
        if (piece_q) begin
          read_slot_q <= !read_slot_q;
          read_quarter_q <= read_quarter_q + 2'd1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (granted && request_slot_q == 1'(s)) begin
          quarter_reserved_q[s] <= 1'b1;
        end
        if (taking_live && piece_q && read_slot_q == 1'(s)) begin
          quarter_valid_q[s] <= 1'b0;
        end
        if (arriving && arrive_slot_q == 1'(s)) begin
          quarter_q[s] <= arriving_quarter;
          quarter_valid_q[s] <= 1'b1;
          quarter_reserved_q[s] <= 1'b0;
        end
        // Drop what is left once the last line is out
        if (finished) begin
          quarter_valid_q[s] <= 1'b0;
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
            quarter_valid_q <= 2'b00;
            quarter_reserved_q <= 2'b00;
            request_slot_q <= 1'b0;
            arrive_slot_q <= 1'b0;
            read_slot_q <= 1'b0;
            piece_q <= 1'b0;
            request_quarter_q <= 2'd0;
            arrive_quarter_q <= 2'd0;
            read_quarter_q <= 2'd0;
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
          if (decoder_read_valid && !chunk_read_q[3]) begin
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

  // Tag chunk reads so that late ones are told apart from the next directory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_read_q <= 4'd0;
    end else begin
      chunk_read_q <= {chunk_read_q[2:0], granted};
    end
  end

  // Finish with the last write, after the walk has ended even on a short stream
  assign decode_done = (state_q == BLANK && blank_word_q == 7'd127) || (state_q == DECODE && finished && (walk_done_q || last_link));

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
