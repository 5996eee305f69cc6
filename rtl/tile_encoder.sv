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
  output logic [511:0] encoder_write_data,
  input  logic         encoder_grant,

  output logic         commit_request,
  output logic [7:0]   commit_tile,
  output logic [15:0]  commit_entry,
  input  logic         commit_grant
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    ENCODE,
    APPEND,
    TAKE_HEAD,
    TAKE_NEXT,
    WRITE,
    COMMIT,
    FINISH
  } state_t;

  state_t       state_q;
  logic [7:0]   tile_q;
  logic         slot_q;
  logic         truncated_q;
  logic [3:0]   line_q;
  logic [3:0]   read_word_q;
  logic [1:0]   read_valid_q;
  logic [2:0]   read_index_q [2];
  logic [255:0] line_pixels_q;
  logic         nonzero_q;
  logic [3:0]   words_returned_q;
  logic [1:0]   take_wait_q;

  // Payload assembly
  logic [501:0] payload_q;
  logic [8:0]   fill_q;
  logic [257:0] carry_q;
  logic [8:0]   carry_length_q;
  logic         last_write_q;
  logic         head_valid_q;
  logic [9:0]   head_chunk_q;
  logic [9:0]   current_chunk_q;
  logic [9:0]   link_chunk_q;
  logic [3:0]   chunk_count_q;

  // Pool margin at encode start
  logic signed [12:0] margin;
  logic               lossless;

  assign margin = $signed({2'b00, pool_free_count}) - $signed({2'b00, pool_deficit});
  assign lossless = (encode_old_entry[15:14] == 2'd1 && margin >= 13'(POOL_LOW_MARK)) || margin >= 13'(POOL_HIGH_MARK);

  // Line encoder
  logic         line_start;
  logic         line_done;
  logic [257:0] line_bits;
  logic [8:0]   line_length;

  assign line_start = state_q == READ && words_returned_q == 4'd8;

  line_encoder u_line_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (line_start),
    .truncated   (truncated_q),
    .pixels      (line_pixels_q),
    .done        (line_done),
    .line_bits   (line_bits),
    .line_length (line_length)
  );

  // Place the line after the payload fill
  logic [759:0] merged;
  logic [9:0]   merged_length;

  assign merged = 760'(payload_q) | (760'(line_bits) << fill_q);
  assign merged_length = 10'(fill_q) + 10'(line_length);

  // Render buffer reads
  assign encoder_buffer_read = state_q == READ && read_word_q < 4'd8;
  assign encoder_buffer_address = {slot_q, line_q, read_word_q[2:0]};

  // Tile store requests
  assign encoder_request = state_q == WRITE;
  assign encoder_chunk = current_chunk_q;
  assign encoder_write_data = {payload_q, last_write_q ? 10'd0 : link_chunk_q};
  assign commit_request = state_q == COMMIT;
  assign commit_tile = tile_q;
  assign commit_entry = nonzero_q ? {truncated_q ? 2'd2 : 2'd1, chunk_count_q, head_chunk_q} : 16'd0;
  assign pool_take = (state_q == TAKE_HEAD || state_q == TAKE_NEXT) && pool_next_valid && take_wait_q == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      encode_done <= 1'b0;
      read_valid_q <= 2'd0;
      take_wait_q <= 2'd0;
    end else begin
      encode_done <= 1'b0;
      read_valid_q <= {read_valid_q[0], encoder_buffer_read};
      read_index_q[0] <= read_word_q[2:0];
      read_index_q[1] <= read_index_q[0];
      if (take_wait_q != 2'd0) begin
        take_wait_q <= take_wait_q - 2'd1;
      end

      // Collect returned words
      if (read_valid_q[1]) begin
        line_pixels_q[32*read_index_q[1] +: 32] <= encoder_buffer_data;
        words_returned_q <= words_returned_q + 4'd1;
        if (encoder_buffer_data != 32'd0) begin
          nonzero_q <= 1'b1;
        end
      end

      case (state_q)
        IDLE: begin
          if (encode_start) begin
            tile_q <= encode_tile;
            slot_q <= encode_slot;
            truncated_q <= !lossless;
            line_q <= 4'd0;
            read_word_q <= 4'd0;
            words_returned_q <= 4'd0;
            nonzero_q <= 1'b0;
            payload_q <= '0;
            fill_q <= 9'd0;
            head_valid_q <= 1'b0;
            chunk_count_q <= 4'd0;
            state_q <= READ;
          end
        end
        READ: begin
          if (read_word_q < 4'd8) begin
            read_word_q <= read_word_q + 4'd1;
          end
          if (line_start) begin
            state_q <= ENCODE;
          end
        end
        ENCODE: begin
          if (line_done) begin
            state_q <= APPEND;
          end
        end
        APPEND: begin
          payload_q <= merged[501:0];
          carry_q <= merged[759:502];
          if (merged_length > 10'd502) begin
            fill_q <= 9'd502;
            carry_length_q <= 9'(merged_length - 10'd502);
            last_write_q <= 1'b0;
            state_q <= head_valid_q ? TAKE_NEXT : TAKE_HEAD;
          end else begin
            fill_q <= 9'(merged_length);
            carry_length_q <= 9'd0;
            if (line_q != 4'd15) begin
              line_q <= line_q + 4'd1;
              read_word_q <= 4'd0;
              words_returned_q <= 4'd0;
              state_q <= READ;
            end else if (!nonzero_q) begin
              state_q <= COMMIT;
            end else begin
              last_write_q <= 1'b1;
              state_q <= head_valid_q ? WRITE : TAKE_HEAD;
            end
          end
        end
        TAKE_HEAD: begin
          if (pool_take) begin
            head_valid_q <= 1'b1;
            head_chunk_q <= pool_next_chunk;
            current_chunk_q <= pool_next_chunk;
            chunk_count_q <= chunk_count_q + 4'd1;
            take_wait_q <= 2'd2;
            state_q <= last_write_q ? WRITE : TAKE_NEXT;
          end
        end
        TAKE_NEXT: begin
          if (pool_take) begin
            link_chunk_q <= pool_next_chunk;
            chunk_count_q <= chunk_count_q + 4'd1;
            take_wait_q <= 2'd2;
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (encoder_grant) begin
            if (last_write_q) begin
              state_q <= COMMIT;
            end else begin
              current_chunk_q <= link_chunk_q;
              payload_q <= 502'(carry_q);
              fill_q <= carry_length_q;
              if (line_q != 4'd15) begin
                line_q <= line_q + 4'd1;
                read_word_q <= 4'd0;
                words_returned_q <= 4'd0;
                state_q <= READ;
              end else begin
                last_write_q <= 1'b1;
                state_q <= WRITE;
              end
            end
          end
        end
        COMMIT: begin
          if (commit_grant) begin
            state_q <= FINISH;
          end
        end
        default: begin
          encode_done <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
