// Tile scheduler
module tile_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        kick_valid,
  input  logic        kick_half,
  input  logic [8:0]  kick_count,
  output logic [1:0]  half_busy,
  output logic [1:0]  batch_done,
  output logic        engine_idle,

  output logic        mark_list_request,
  output logic [8:0]  mark_list_address,
  input  logic        mark_list_grant,
  input  logic        mark_list_valid,
  input  logic [63:0] list_read_data,

  input  logic        scan_row_locked,
  input  logic [3:0]  scan_locked_row,
  input  logic        scan_next_row_pending,
  input  logic [3:0]  scan_next_row,

  output logic        decode_start,
  output logic [7:0]  decode_tile,
  output logic        decode_buffer,
  output logic        decode_slot,
  input  logic        decode_done,
  input  logic [15:0] decode_old_entry,
  input  logic [89:0] decode_old_chain,

  output logic        render_start,
  output logic [7:0]  render_tile,
  output logic        render_buffer,
  output logic        render_slot,
  output logic        render_half,
  output logic [7:0]  render_first,
  output logic [7:0]  render_last,
  output logic        render_range_empty,
  input  logic        render_done,

  output logic        encode_start,
  output logic [7:0]  encode_tile,
  output logic        encode_buffer,
  output logic        encode_slot,
  output logic [15:0] encode_old_entry,
  output logic [89:0] encode_old_chain,
  input  logic        encode_done,

  input  logic        commit_done,
  output logic [15:0] commit_previous_entry,
  output logic [89:0] commit_previous_chain,

  output logic        tile_cycles_valid,
  output logic [15:0] tile_cycles
);

  localparam int TILES = 225;
  localparam int ROWS = 15;

  // Tile record carried through the pipeline
  typedef struct packed {
    logic [7:0]  tile;
    logic        buffer;
    logic        slot;
    logic        half;
    logic [7:0]  first;
    logic [7:0]  last;
    logic        range_empty;
    logic [15:0] old_entry;
    logic [89:0] old_chain;
    logic [15:0] issue_time;
  } tile_record_t;

  // Kick queue
  logic       queued_valid;
  logic       queued_half;
  logic [8:0] queued_count;

  // Marking state
  typedef enum logic [2:0] {
    MARK_IDLE,
    MARK_REQUEST,
    MARK_WAIT,
    MARK_APPLY,
    MARK_JOIN
  } mark_state_t;

  mark_state_t mark_state;
  logic        mark_half;
  logic [8:0]  mark_count;
  logic [8:0]  mark_word;
  logic        mark_skip;

  logic [TILES-1:0]    pending_map;
  logic [ROWS-1:0]     pending_range_valid;
  logic [ROWS-1:0][7:0] pending_first;
  logic [ROWS-1:0][7:0] pending_last;

  // Active batch
  logic [TILES-1:0]    dirty_map;
  logic [TILES-1:0]    in_flight;
  logic [ROWS-1:0]     range_valid;
  logic [ROWS-1:0][7:0] range_first;
  logic [ROWS-1:0][7:0] range_last;
  logic                active_half;

  // Decoded command box
  logic [3:0] box_column_first;
  logic [3:0] box_column_last;
  logic [3:0] box_row_first;
  logic [3:0] box_row_last;
  logic       box_draw;
  logic [7:0] box_last_word;

  logic [3:0]  word_opcode;
  logic [7:0]  word_x0;
  logic [7:0]  word_y0;
  logic [7:0]  word_x1;
  logic [7:0]  word_y1;
  logic [7:0]  clip_x1;
  logic [7:0]  clip_y1;
  logic        word_two;
  logic        word_draw;

  assign word_opcode = list_read_data[63:60];
  assign word_x0 = list_read_data[59:52];
  assign word_y0 = list_read_data[51:44];
  assign word_x1 = list_read_data[43:36];
  assign word_y1 = list_read_data[35:28];
  assign clip_x1 = (word_x1 > 8'd239) ? 8'd239 : word_x1;
  assign clip_y1 = (word_y1 > 8'd239) ? 8'd239 : word_y1;
  assign word_two = (word_opcode == 4'h3) || (word_opcode == 4'h4);
  assign word_draw = (word_opcode >= 4'h1) && (word_opcode <= 4'h4) && (word_x0 <= clip_x1) && (word_y0 <= clip_y1) && (word_x0 <= 8'd239) && (word_y0 <= 8'd239);

  // Tile pipeline stage registers
  logic         decode_busy;
  tile_record_t decode_record;
  logic [15:0]  cycle_count;
  logic         decoded_valid;
  tile_record_t decoded_record;
  logic         render_busy;
  tile_record_t render_record;
  logic         rendered_valid;
  tile_record_t rendered_record;
  logic         encode_busy;
  logic [1:0]   commit_pending;
  tile_record_t commit_queue [2];
  logic         commit_head;
  logic         commit_tail;
  logic [8:0]   outstanding [2];
  logic [1:0]   issue_sequence;

  // Issue search stage one: lowest eligible column per row
  logic [ROWS-1:0]      row_any;
  logic [ROWS-1:0][3:0] row_column;
  logic [ROWS-1:0]      row_any_reg;
  logic [ROWS-1:0][3:0] row_column_reg;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_any[row] = 1'b0;
      row_column[row] = 4'd0;
      for (int column = ROWS - 1; column >= 0; column--) begin
        if (dirty_map[row * 15 + column] && !in_flight[row * 15 + column]) begin
          row_any[row] = 1'b1;
          row_column[row] = 4'(column);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_any_reg <= row_any;
    row_column_reg <= row_column;
  end

  // Issue search stage two: beam order after the blocked rows
  logic [3:0]      start_row;
  logic [ROWS-1:0] row_blocked;
  logic            pick_found;
  logic [3:0]      pick_row;
  logic [3:0]      pick_column;

  always_comb begin
    row_blocked = '0;
    start_row = 4'd0;
    if (scan_row_locked) begin
      row_blocked[scan_locked_row] = 1'b1;
      start_row = (scan_locked_row == 4'd14) ? 4'd0 : scan_locked_row + 4'd1;
    end
    if (scan_next_row_pending) begin
      row_blocked[scan_next_row] = 1'b1;
      start_row = (scan_next_row == 4'd14) ? 4'd0 : scan_next_row + 4'd1;
    end
    pick_found = 1'b0;
    pick_row = 4'd0;
    pick_column = 4'd0;
    for (int step = ROWS - 1; step >= 0; step--) begin
      int row;
      row = (int'(start_row) + step) % ROWS;
      if (row_any_reg[row] && !row_blocked[row]) begin
        pick_found = 1'b1;
        pick_row = 4'(row);
        pick_column = row_column_reg[row];
      end
    end
  end

  logic       pick_valid;
  logic       join_now;
  logic       issue_now;
  logic [7:0] issue_tile;

  assign issue_tile = 8'(pick_row * 15 + pick_column);

  // Decode the next tile only when its buffer slot is free
  assign issue_now = pick_valid && pick_found && !decode_busy && !decoded_valid;

  logic dirty_any;

  assign join_now = (mark_state == MARK_JOIN) && !(|dirty_map) && !issue_now;

  logic half_held [2];
  logic [1:0] half_return;

  assign dirty_any = |dirty_map;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_held[half] = (mark_state != MARK_IDLE) && (mark_half == 1'(half));
      if (queued_valid && (queued_half == 1'(half))) begin
        half_held[half] = 1'b1;
      end
      if ((active_half == 1'(half)) && dirty_any) begin
        half_held[half] = 1'b1;
      end
      half_return[half] = half_busy[half] && !half_held[half] && (outstanding[half] == 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_buffer <= '0;
      decode_slot <= '0;
      decode_tile <= '0;
      encode_buffer <= '0;
      encode_old_chain <= '0;
      encode_old_entry <= '0;
      encode_slot <= '0;
      encode_tile <= '0;
      render_buffer <= '0;
      render_first <= '0;
      render_half <= '0;
      render_last <= '0;
      render_range_empty <= '0;
      render_slot <= '0;
      render_tile <= '0;
      queued_valid <= 1'b0;
      queued_half <= 1'b0;
      queued_count <= 9'd0;
      mark_state <= MARK_IDLE;
      mark_half <= 1'b0;
      mark_count <= 9'd0;
      mark_word <= 9'd0;
      mark_skip <= 1'b0;
      mark_list_request <= 1'b0;
      mark_list_address <= 9'd0;
      pending_map <= '0;
      pending_range_valid <= '0;
      pending_first <= '0;
      pending_last <= '0;
      dirty_map <= '0;
      in_flight <= '0;
      range_valid <= '0;
      range_first <= '0;
      range_last <= '0;
      active_half <= 1'b0;
      box_column_first <= 4'd0;
      box_column_last <= 4'd0;
      box_row_first <= 4'd0;
      box_row_last <= 4'd0;
      box_draw <= 1'b0;
      box_last_word <= 8'd0;
      half_busy <= 2'b00;
      batch_done <= 2'b00;
      pick_valid <= 1'b0;
      decode_busy <= 1'b0;
      decode_record <= '0;
      decoded_valid <= 1'b0;
      decoded_record <= '0;
      render_busy <= 1'b0;
      render_record <= '0;
      rendered_valid <= 1'b0;
      rendered_record <= '0;
      encode_busy <= 1'b0;
      commit_pending <= 2'd0;
      commit_queue[0] <= '0;
      commit_queue[1] <= '0;
      commit_head <= 1'b0;
      commit_tail <= 1'b0;
      outstanding[0] <= 9'd0;
      outstanding[1] <= 9'd0;
      issue_sequence <= 2'd0;
      decode_start <= 1'b0;
      render_start <= 1'b0;
      encode_start <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      render_start <= 1'b0;
      encode_start <= 1'b0;
      batch_done <= 2'b00;

      // Accept a kick into the queue
      if (kick_valid) begin
        queued_valid <= 1'b1;
        queued_half <= kick_half;
        queued_count <= kick_count;
        half_busy[kick_half] <= 1'b1;
      end

      // Mark the batch from its command boxes
      case (mark_state)
        MARK_IDLE: begin
          if (queued_valid && !kick_valid) begin
            queued_valid <= 1'b0;
            mark_half <= queued_half;
            mark_count <= queued_count;
            mark_word <= 9'd0;
            mark_skip <= 1'b0;
            pending_map <= '0;
            pending_range_valid <= '0;
            mark_state <= MARK_REQUEST;
          end
        end
        MARK_REQUEST: begin
          if (mark_word >= mark_count) begin
            mark_state <= MARK_JOIN;
          end else if (!mark_list_request) begin
            mark_list_request <= 1'b1;
            mark_list_address <= {mark_half, mark_word[7:0]};
          end else if (mark_list_grant) begin
            mark_list_request <= 1'b0;
            mark_state <= MARK_WAIT;
          end
        end
        MARK_WAIT: begin
          if (mark_list_valid) begin
            box_column_first <= word_x0[7:4];
            box_column_last <= clip_x1[7:4];
            box_row_first <= word_y0[7:4];
            box_row_last <= clip_y1[7:4];
            box_draw <= word_draw && !mark_skip;
            box_last_word <= word_two ? mark_word[7:0] + 8'd1 : mark_word[7:0];
            if (mark_skip) begin
              mark_skip <= 1'b0;
            end else begin
              mark_skip <= word_two;
            end
            mark_state <= MARK_APPLY;
          end
        end
        MARK_APPLY: begin
          if (box_draw) begin
            for (int row = 0; row < ROWS; row++) begin
              if ((4'(row) >= box_row_first) && (4'(row) <= box_row_last)) begin
                for (int column = 0; column < 15; column++) begin
                  if ((4'(column) >= box_column_first) && (4'(column) <= box_column_last)) begin
                    pending_map[row * 15 + column] <= 1'b1;
                  end
                end
                if (!pending_range_valid[row]) begin
                  pending_first[row] <= mark_word[7:0];
                end
                pending_range_valid[row] <= 1'b1;
                pending_last[row] <= box_last_word;
              end
            end
          end
          mark_word <= mark_word + 9'd1;
          mark_state <= MARK_REQUEST;
        end
        MARK_JOIN: begin
          // Join only once every tile of the previous batch is issued
          if (join_now) begin
            dirty_map <= pending_map;
            range_valid <= pending_range_valid;
            range_first <= pending_first;
            range_last <= pending_last;
            active_half <= mark_half;
            mark_state <= MARK_IDLE;
          end
        end
        default: begin
          mark_state <= MARK_IDLE;
        end
      endcase

      // Return a finished half
      for (int half = 0; half < 2; half++) begin
        if (half_return[half] && !(kick_valid && (kick_half == 1'(half)))) begin
          half_busy[half] <= 1'b0;
          batch_done[half] <= 1'b1;
        end
      end

      // Refresh the issue pick after every map change
      pick_valid <= !(issue_now || commit_done || join_now);

      // Issue a tile to the decoder
      if (issue_now) begin
        dirty_map[issue_tile] <= 1'b0;
        in_flight[issue_tile] <= 1'b1;
        decode_busy <= 1'b1;
        decode_start <= 1'b1;
        decode_tile <= issue_tile;
        decode_buffer <= issue_sequence[0];
        decode_slot <= issue_sequence[1];
        decode_record.tile <= issue_tile;
        decode_record.buffer <= issue_sequence[0];
        decode_record.slot <= issue_sequence[1];
        decode_record.half <= active_half;
        decode_record.first <= range_first[pick_row];
        decode_record.last <= range_last[pick_row];
        decode_record.range_empty <= !range_valid[pick_row];
        decode_record.issue_time <= cycle_count;
        issue_sequence <= issue_sequence + 2'd1;
      end

      if (decode_done) begin
        decode_busy <= 1'b0;
        decoded_valid <= 1'b1;
        decoded_record <= decode_record;
        decoded_record.old_entry <= decode_old_entry;
        decoded_record.old_chain <= decode_old_chain;
      end

      // Render when the encoder has left this buffer
      if (decoded_valid && !render_busy && !rendered_valid && !(encode_busy && (encode_buffer == decoded_record.buffer))) begin
        decoded_valid <= 1'b0;
        render_busy <= 1'b1;
        render_record <= decoded_record;
        render_start <= 1'b1;
        render_tile <= decoded_record.tile;
        render_buffer <= decoded_record.buffer;
        render_slot <= decoded_record.slot;
        render_half <= decoded_record.half;
        render_first <= decoded_record.first;
        render_last <= decoded_record.last;
        render_range_empty <= decoded_record.range_empty;
      end

      if (render_done) begin
        render_busy <= 1'b0;
        rendered_valid <= 1'b1;
        rendered_record <= render_record;
      end

      // Encode with at most two tiles between encode start and commit
      if (rendered_valid && !encode_busy && (commit_pending < 2'd2)) begin
        rendered_valid <= 1'b0;
        encode_busy <= 1'b1;
        encode_start <= 1'b1;
        encode_tile <= rendered_record.tile;
        encode_buffer <= rendered_record.buffer;
        encode_slot <= rendered_record.slot;
        encode_old_entry <= rendered_record.old_entry;
        encode_old_chain <= rendered_record.old_chain;
        commit_queue[commit_tail] <= rendered_record;
        commit_tail <= !commit_tail;
      end

      if (encode_done) begin
        encode_busy <= 1'b0;
      end

      // Count tiles of each half still before the renderer end
      for (int half = 0; half < 2; half++) begin
        outstanding[half] <= outstanding[half] + 9'((issue_now && (active_half == 1'(half))) ? 1 : 0) - 9'((render_done && (render_record.half == 1'(half))) ? 1 : 0);
      end

      // Retire the oldest tile at its commit
      if (commit_done) begin
        in_flight[commit_queue[commit_head].tile] <= 1'b0;
        commit_head <= !commit_head;
      end

      if (rendered_valid && !encode_busy && (commit_pending < 2'd2)) begin
        if (!commit_done) begin
          commit_pending <= commit_pending + 2'd1;
        end
      end else if (commit_done) begin
        commit_pending <= commit_pending - 2'd1;
      end
    end
  end

  // Measure issue-to-commit time of every tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      tile_cycles_valid <= 1'b0;
      tile_cycles <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      tile_cycles_valid <= commit_done;
      if (commit_done) begin
        tile_cycles <= cycle_count - commit_queue[commit_head].issue_time;
      end
    end
  end

  assign commit_previous_entry = commit_queue[commit_head].old_entry;
  assign commit_previous_chain = commit_queue[commit_head].old_chain;

  assign engine_idle = (mark_state == MARK_IDLE) && !queued_valid && !dirty_any && !(|in_flight) && !decode_busy && !decoded_valid && !render_busy && !rendered_valid && !encode_busy && (commit_pending == 2'd0);

endmodule
