// Tile encoder
module tile_encoder
  import granulite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         encode_start,
  input  logic [7:0]   encode_tile,
  input  logic         encode_buffer,
  input  logic         encode_slot,
  input  logic [15:0]  encode_old_entry,
  input  logic [89:0]  encode_old_chain,
  output logic         encode_done,

  output logic         encoder_buffer_read,
  output logic [7:0]   encoder_buffer_address,
  input  logic [31:0]  encoder_buffer_data,

  input  logic [10:0]  pool_free_count,
  input  logic [10:0]  pool_deficit,
  input  logic [9:0]   pool_next_chunk,
  input  logic         pool_next_valid,
  output logic         pool_take,

  output logic         encoder_request,
  output logic [9:0]   encoder_chunk,
  output logic [9:0]   encoder_link,
  input  logic         encoder_grant,

  output logic         encoder_word_write,
  output logic [2:0]   encoder_word_bank,
  output logic [63:0]  encoder_word_data,
  output logic         encoder_words_clear,

  output logic         commit_request,
  output logic [7:0]   commit_tile,
  output logic [15:0]  commit_entry,
  input  logic         commit_grant
);

  typedef enum logic [1:0] {
    IDLE,
    ENCODE,
    COMMIT
  } state_t;

  state_t      state_q;
  logic [7:0]  tile_q;
  logic        slot_q;
  logic        truncated_q;
  logic        nonzero_q;

  // Take the pool margin at encode start
  logic signed [12:0] margin;
  logic               lossless;

  assign margin = $signed({2'b00, pool_free_count}) - $signed({2'b00, pool_deficit});
  assign lossless = (encode_old_entry[15:14] == 2'd1 && margin >= 13'(POOL_LOW_MARK)) || margin >= 13'(POOL_HIGH_MARK);

  // Read one word a cycle while a line buffer is free
  logic [4:0] read_line_q;
  logic [2:0] read_word_q;
  logic [1:0] read_valid_q;
  logic [1:0] buffer_free;
  logic       starting;
  logic [3:0] retry_line_q;
  logic       line_decided;
  logic       line_retry;

  assign starting = state_q == IDLE && encode_start;

  always_comb begin
    encoder_buffer_read = 1'b0;
    encoder_buffer_address = {slot_q, read_line_q[3:0], read_word_q};
    if (starting) begin
      encoder_buffer_read = 1'b1;
      encoder_buffer_address = {encode_slot, 7'd0};
    end else if (state_q == ENCODE && !read_line_q[4]) begin
      encoder_buffer_read = read_word_q != 3'd0 || buffer_free[read_line_q[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 2'b00;
    end else begin
      read_valid_q <= {read_valid_q[0], encoder_buffer_read};
      if (line_decided && line_retry) begin
        read_valid_q <= 2'b00;
      end
    end
  end

  // Encode the lines
  logic        piece_valid;
  logic [63:0] piece_data;
  logic [6:0]  piece_length;
  logic        piece_ready;
  logic        emitted;

  line_encoder u_line_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (starting),
    .truncated    (!lossless),
    .word_valid   (read_valid_q[1]),
    .word_data    (encoder_buffer_data),
    .buffer_free  (buffer_free),
    .line_decided (line_decided),
    .line_retry   (line_retry),
    .piece_valid  (piece_valid),
    .piece_data   (piece_data),
    .piece_length (piece_length),
    .piece_ready  (piece_ready),
    .emitted      (emitted)
  );

  // Pack pieces into payload words for the bank write registers
  // Payload word w lands in bits [63:10] of bank w and bits [9:0] of bank w+1.
  // A word leaves in the cycle it is completed, so the window keeps only the
  // bits after it, at most 64.
  logic [63:0]  window_q;
  logic [6:0]   window_level_q;
  logic [2:0]   payload_word_q;
  logic         chunk_full_q;
  logic         written_q;
  logic [6:0]   word_bits;
  logic [7:0]   room;
  logic         piece_taken;
  logic [127:0] joined_bits;
  logic [7:0]   joined_level;
  logic         flush_word;
  logic         flush_last;

  assign word_bits = payload_word_q == 3'd7 ? 7'd54 : 7'd64;

  // Take the piece only if the bits left behind fit the window
  assign room = chunk_full_q ? 8'd64 : 8'd64 + 8'(word_bits);
  assign piece_ready = state_q == ENCODE && 8'(window_level_q) + 8'(piece_length) <= room;
  assign piece_taken = piece_valid && piece_ready;

  assign joined_bits = 128'(window_q) | (piece_taken ? 128'(piece_data) << window_level_q : 128'd0);
  assign joined_level = 8'(window_level_q) + (piece_taken ? 8'(piece_length) : 8'd0);

  assign flush_word = state_q == ENCODE && !chunk_full_q && joined_level >= 8'(word_bits);
  assign flush_last = state_q == ENCODE && !chunk_full_q && emitted && joined_level < 8'(word_bits) && (window_level_q != 7'd0 || payload_word_q != 3'd0);

  assign encoder_word_write = flush_word || flush_last;
  assign encoder_word_bank = payload_word_q;
  assign encoder_word_data = joined_bits[63:0];
  assign encoder_words_clear = starting || written_q;

  // Build the chunk chain
  logic        head_valid_q;
  logic [9:0]  head_chunk_q;
  logic [9:0]  current_chunk_q;
  logic        link_valid_q;
  logic [9:0]  link_chunk_q;
  logic [3:0]  chunk_count_q;
  logic        take_head;
  logic        take_link;
  logic        more_bits;
  logic        last_chunk;
  logic        writes_done_q;

  assign more_bits = window_level_q != 7'd0 || piece_valid;
  assign last_chunk = emitted && !more_bits;
  assign take_head = state_q == ENCODE && nonzero_q && !head_valid_q && pool_next_valid;
  assign take_link = state_q == ENCODE && chunk_full_q && more_bits && !link_valid_q && pool_next_valid && !take_head;
  assign pool_take = take_head || take_link;

  assign encoder_request = state_q == ENCODE && head_valid_q && chunk_full_q && (link_valid_q || last_chunk);
  assign encoder_chunk = current_chunk_q;
  assign encoder_link = link_valid_q ? link_chunk_q : 10'd0;

  assign commit_request = state_q == COMMIT;
  assign commit_tile = tile_q;
  assign commit_entry = nonzero_q ? {truncated_q ? 2'd2 : 2'd1, chunk_count_q, head_chunk_q} : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_count_q <= '0;
      current_chunk_q <= '0;
      head_chunk_q <= '0;
      link_chunk_q <= '0;
      window_q <= '0;
      payload_word_q <= '0;
      slot_q <= '0;
      tile_q <= '0;
      truncated_q <= '0;
      state_q <= IDLE;
      encode_done <= 1'b0;
      read_line_q <= 5'd16;
      read_word_q <= 3'd0;
      window_level_q <= 7'd0;
      chunk_full_q <= 1'b0;
      head_valid_q <= 1'b0;
      link_valid_q <= 1'b0;
      writes_done_q <= 1'b0;
      nonzero_q <= 1'b0;
      written_q <= 1'b0;
      retry_line_q <= 4'd0;
    end else begin
      encode_done <= 1'b0;
      written_q <= encoder_request && encoder_grant;

      // Step the read address
      if (encoder_buffer_read) begin
        read_word_q <= read_word_q + 3'd1;
        if (read_word_q == 3'd7) begin
          read_line_q <= read_line_q + 5'd1;
          retry_line_q <= read_line_q[3:0];
        end
      end

      // Drop the reads in flight and read a truncated line again at the next level
      if (line_decided && line_retry) begin
        read_line_q <= {1'b0, retry_line_q};
        read_word_q <= 3'd0;
      end
      if (read_valid_q[1] && encoder_buffer_data != 32'd0) begin
        nonzero_q <= 1'b1;
      end

      // Keep the bits behind a finished word
      window_q <= joined_bits[63:0];
      window_level_q <= 7'(joined_level);
      if (flush_word) begin
        window_q <= 64'(joined_bits >> word_bits);
        window_level_q <= 7'(joined_level - 8'(word_bits));
        payload_word_q <= payload_word_q + 3'd1;
        if (payload_word_q == 3'd7) begin
          chunk_full_q <= 1'b1;
        end
      end
      if (flush_last) begin
        window_q <= '0;
        window_level_q <= 7'd0;
        chunk_full_q <= 1'b1;
      end

      // Take chunks from the pool
      if (take_head) begin
        head_valid_q <= 1'b1;
        head_chunk_q <= pool_next_chunk;
        current_chunk_q <= pool_next_chunk;
      end
      if (take_link) begin
        link_valid_q <= 1'b1;
        link_chunk_q <= pool_next_chunk;
      end
      if (pool_take) begin
        chunk_count_q <= chunk_count_q + 4'd1;
      end

      // Write a full chunk and move to the next one
      if (encoder_request && encoder_grant) begin
        chunk_full_q <= 1'b0;
        payload_word_q <= 3'd0;
        link_valid_q <= 1'b0;
        current_chunk_q <= link_chunk_q;
        if (!link_valid_q) begin
          writes_done_q <= 1'b1;
          state_q <= COMMIT;
        end
      end

      case (state_q)
        IDLE: begin
          if (encode_start) begin
            tile_q <= encode_tile;
            slot_q <= encode_slot;
            truncated_q <= !lossless;
            read_line_q <= 5'd0;
            read_word_q <= 3'd1;
            nonzero_q <= 1'b0;
            window_q <= '0;
            window_level_q <= 7'd0;
            payload_word_q <= 3'd0;
            chunk_full_q <= 1'b0;
            head_valid_q <= 1'b0;
            link_valid_q <= 1'b0;
            chunk_count_q <= 4'd0;
            writes_done_q <= 1'b0;
            state_q <= ENCODE;
          end
        end
        ENCODE: begin
          // A blank tile commits without chunks once its pieces are done
          if (nonzero_q ? writes_done_q : (emitted && !piece_valid)) begin
            state_q <= COMMIT;
          end
        end
        default: begin
          if (commit_grant) begin
            encode_done <= 1'b1;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
