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

  output logic        render_start,
  output logic [3:0]  render_row,
  output logic [3:0]  render_column,
  output logic        render_buffer,
  output logic        render_slot,
  output logic        render_half,
  output logic [7:0]  render_first,
  output logic [7:0]  render_last,
  output logic        render_range_empty,
  input  logic        render_done,
  input  logic [3:0]  render_job_row,
  input  logic [3:0]  render_job_column,
  input  logic        render_job_buffer,
  input  logic        render_job_slot,
  input  logic        render_job_half,

  output logic        encode_start,
  output logic [7:0]  encode_tile,
  output logic        encode_buffer,
  output logic        encode_slot,
  output logic [15:0] encode_old_entry,
  input  logic        encode_done,

  input  logic        commit_done,
  output logic [15:0] commit_previous_entry,

  output logic        tile_cycles_valid,
  output logic [15:0] tile_cycles
);

  localparam int TILES = 225;
  localparam int ROWS = 15;
  localparam int COLUMNS = 15;

  // Count a tile's age, held at the top of its range
  function automatic logic [15:0] age_step(input logic [15:0] age);
    return (age == 16'hFFFF) ? age : age + 16'd1;
  endfunction

  // Kick queue
  logic       kick_accept;
  logic       queued_valid;
  logic       queued_half;
  logic [8:0] queued_count;

  // Marking state
  logic       mark_active;
  logic       mark_half;
  logic [8:0] mark_count;
  logic [8:0] request_word;
  logic [8:0] apply_word;
  logic       mark_skip;
  logic       mark_finish;
  logic [1:0] finish_stage;

  // Active batch
  logic [TILES-1:0]     dirty_map;
  logic [ROWS-1:0][7:0] range_first;
  logic [ROWS-1:0][7:0] range_last;
  logic                 active_half;

  // Tile in decode, from issue to render start. The sequence number of the last issued
  // tile gives its buffer and slot.
  logic        decode_valid;
  logic        decode_finished;
  logic [3:0]  decode_row;
  logic [3:0]  decode_column;
  logic        decode_remark;
  logic        decode_half;
  logic [7:0]  decode_first;
  logic [7:0]  decode_last;
  logic [15:0] decode_age;
  logic [1:0]  issue_sequence;

  // Tile in render, from render start to encode start. The renderer holds its row, column,
  // buffer, slot and half from render start until its next start.
  logic        render_valid;
  logic        render_finished;
  logic        render_remark;
  logic [15:0] render_old_entry;
  logic [15:0] render_age;
  logic [3:0]  render_stage_row;
  logic [3:0]  render_stage_column;
  logic        render_stage_half;

  // Tile in encode, from encode start to commit
  logic        encode_valid;
  logic        encode_busy;
  logic [3:0]  encode_row;
  logic [3:0]  encode_column;
  logic        encode_remark;
  logic [15:0] encode_age;

  // Take the renderer's copy once it has loaded the job at render start
  assign render_stage_row = render_start ? decode_row : render_job_row;
  assign render_stage_column = render_start ? decode_column : render_job_column;
  assign render_stage_half = render_start ? decode_half : render_job_half;

  // Fields of a command word
  logic [3:0] word_opcode;
  logic [7:0] word_x0;
  logic [7:0] word_y0;
  logic [7:0] word_x1;
  logic [7:0] word_y1;
  logic [7:0] clip_x1;
  logic [7:0] clip_y1;
  logic       word_two;
  logic       word_draw;
  logic       mark_apply;
  logic [7:0] box_last_word;

  assign word_opcode = list_read_data[63:60];
  assign word_x0 = list_read_data[59:52];
  assign word_y0 = list_read_data[51:44];
  assign word_x1 = list_read_data[43:36];
  assign word_y1 = list_read_data[35:28];
  assign clip_x1 = (word_x1 > 8'd239) ? 8'd239 : word_x1;
  assign clip_y1 = (word_y1 > 8'd239) ? 8'd239 : word_y1;
  assign word_two = (word_opcode == 4'h3) || (word_opcode == 4'h4);
  assign word_draw = (word_opcode >= 4'h1) && (word_opcode <= 4'h4) && (word_x0 <= clip_x1) && (word_y0 <= clip_y1) && (word_x0 <= 8'd239) && (word_y0 <= 8'd239);
  assign mark_apply = mark_list_valid && word_draw && !mark_skip;
  assign box_last_word = word_two ? apply_word[7:0] + 8'd1 : apply_word[7:0];

  // Rows and columns the box covers
  logic [ROWS-1:0]    box_row;
  logic [COLUMNS-1:0] box_column;
  logic [ROWS-1:0]    row_dirty;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      box_row[row] = (4'(row) >= word_y0[7:4]) && (4'(row) <= clip_y1[7:4]);
      row_dirty[row] = |dirty_map[row * COLUMNS +: COLUMNS];
    end
    for (int column = 0; column < COLUMNS; column++) begin
      box_column[column] = (4'(column) >= word_x0[7:4]) && (4'(column) <= clip_x1[7:4]);
    end
  end

  // Note boxes that cover a tile still in the pipeline
  logic [2:0]      stage_valid;
  logic [2:0][3:0] stage_row;
  logic [2:0][3:0] stage_column;
  logic [2:0]      stage_remark;
  logic [2:0]      stage_covered;
  logic            remark_any;

  assign stage_valid = {encode_valid, render_valid, decode_valid};
  assign stage_row = {encode_row, render_stage_row, decode_row};
  assign stage_column = {encode_column, render_stage_column, decode_column};
  assign stage_remark = {encode_remark, render_remark, decode_remark};
  assign remark_any = |(stage_valid & stage_remark);

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      stage_covered[stage] = mark_apply && stage_valid[stage] && (stage_row[stage] >= word_y0[7:4]) && (stage_row[stage] <= clip_y1[7:4]) && (stage_column[stage] >= word_x0[7:4]) && (stage_column[stage] <= clip_x1[7:4]);
    end
  end

  // Pick the first row in beam order after the blocked rows. The lowest eligible row at or
  // after the start row comes first, and the lowest eligible row otherwise.
  logic [3:0]         start_row;
  logic [ROWS-1:0]    row_blocked;
  logic [ROWS-1:0]    row_eligible;
  logic [ROWS-1:0]    row_late;
  logic [ROWS-1:0]    row_candidates;
  logic [ROWS-1:0]    row_chosen;
  logic               search_found;
  logic [3:0]         search_row;
  logic [3:0]         search_column;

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
    for (int row = 0; row < ROWS; row++) begin
      row_eligible[row] = row_dirty[row] && !row_blocked[row];
      row_late[row] = row_eligible[row] && (4'(row) >= start_row);
    end
    row_candidates = (row_late != '0) ? row_late : row_eligible;
    search_found = row_eligible != '0;
  end

  // Find the lowest dirty column of every row
  logic [ROWS-1:0][3:0] row_column;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_column[row] = 4'd0;
      for (int column = COLUMNS - 1; column >= 0; column--) begin
        if (dirty_map[row * COLUMNS + column]) begin
          row_column[row] = 4'(column);
        end
      end
    end
  end

  // Select the chosen row and its column
  always_comb begin
    row_chosen = '0;
    search_row = 4'd0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (row_candidates[row]) begin
        row_chosen = '0;
        row_chosen[row] = 1'b1;
        search_row = 4'(row);
      end
    end
    search_column = 4'd0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_chosen[row]) begin
        search_column = search_column | row_column[row];
      end
    end
  end

  logic       pick_valid;
  logic       pick_found;
  logic [3:0] pick_row;
  logic [3:0] pick_column;

  always_ff @(posedge clk) begin
    pick_found <= search_found;
    pick_row <= search_row;
    pick_column <= search_column;
  end

  // Issue only while the decode stage is empty and the pick still clears the scanout rows
  logic       pick_blocked;
  logic       issue_now;
  logic [7:0] issue_tile;

  assign pick_blocked = (scan_row_locked && (scan_locked_row == pick_row)) || (scan_next_row_pending && (scan_next_row == pick_row));
  assign issue_now = pick_valid && pick_found && !pick_blocked && !mark_active && !decode_valid && !commit_done;
  assign issue_tile = 8'({4'd0, pick_row} * 8'd15 + {4'd0, pick_column});

  // Read the range of the picked row
  logic [7:0] pick_first;
  logic [7:0] pick_last;

  always_comb begin
    pick_first = 8'd0;
    pick_last = 8'd0;
    for (int row = 0; row < ROWS; row++) begin
      if (pick_row == 4'(row)) begin
        pick_first = pick_first | range_first[row];
        pick_last = pick_last | range_last[row];
      end
    end
  end

  // Count tiles of each half that have not yet left the renderer
  logic dirty_any;
  logic half_held [2];
  logic half_unrendered [2];
  logic [1:0] half_return;
  logic render_go;
  logic encode_go;

  assign dirty_any = |dirty_map;
  assign kick_accept = kick_valid && !half_busy[kick_half];
  assign render_go = decode_valid && decode_finished && !render_valid && !(encode_busy && (encode_buffer == decode_buffer));
  assign encode_go = render_valid && render_finished && !encode_valid && !encode_busy;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_held[half] = mark_active && (mark_half == 1'(half));
      if (queued_valid && (queued_half == 1'(half))) begin
        half_held[half] = 1'b1;
      end
      if ((active_half == 1'(half)) && (dirty_any || remark_any)) begin
        half_held[half] = 1'b1;
      end
      half_unrendered[half] = (decode_valid && (decode_half == 1'(half))) || (render_valid && !render_finished && (render_stage_half == 1'(half)));
      half_return[half] = half_busy[half] && !half_held[half] && !half_unrendered[half];
    end
  end

  // Keep a tile in the pipeline out of the map. A box that covers it sets its bit, which
  // is cleared again once marking ends and set at its commit, so it is rebuilt after it.
  logic       finish_clear;
  logic       commit_set;
  logic       port_write;
  logic [3:0] port_row;
  logic [3:0] port_column;

  assign commit_set = commit_done && encode_valid && encode_remark;
  assign finish_clear = mark_finish && !commit_done && stage_valid[finish_stage] && stage_remark[finish_stage];

  always_comb begin
    port_write = issue_now || finish_clear;
    port_row = pick_row;
    port_column = pick_column;
    if (finish_clear) begin
      port_row = stage_row[finish_stage];
      port_column = stage_column[finish_stage];
    end
  end

  // Set the tiles under each box or the committed tile, and clear the port tile
  logic [ROWS-1:0]      port_row_hit;
  logic [COLUMNS-1:0]   port_column_hit;
  logic [ROWS-1:0]      commit_row_hit;
  logic [COLUMNS-1:0]   commit_column_hit;
  logic [TILES-1:0]     dirty_next;
  logic [ROWS-1:0][7:0] first_next;
  logic [ROWS-1:0][7:0] last_next;

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      port_row_hit[index] = port_write && (port_row == 4'(index));
      port_column_hit[index] = port_column == 4'(index);
      commit_row_hit[index] = commit_set && (encode_row == 4'(index));
      commit_column_hit[index] = encode_column == 4'(index);
    end
    first_next = range_first;
    last_next = range_last;
    for (int row = 0; row < ROWS; row++) begin
      if (mark_apply && box_row[row]) begin
        if (!row_dirty[row]) begin
          first_next[row] = apply_word[7:0];
        end
        last_next[row] = box_last_word;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        dirty_next[row * COLUMNS + column] = (dirty_map[row * COLUMNS + column] && !(port_row_hit[row] && port_column_hit[column])) || (mark_apply && box_row[row] && box_column[column]) || (commit_row_hit[row] && commit_column_hit[column]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_half <= 1'b0;
      queued_count <= 9'd0;
      mark_active <= 1'b0;
      mark_half <= 1'b0;
      mark_count <= 9'd0;
      request_word <= 9'd0;
      apply_word <= 9'd0;
      mark_skip <= 1'b0;
      mark_finish <= 1'b0;
      finish_stage <= 2'd0;
      mark_list_request <= 1'b0;
      dirty_map <= '0;
      range_first <= '0;
      range_last <= '0;
      active_half <= 1'b0;
      half_busy <= 2'b00;
      batch_done <= 2'b00;
      pick_valid <= 1'b0;
      issue_sequence <= 2'd3;
      decode_start <= 1'b0;
      decode_valid <= 1'b0;
      decode_finished <= 1'b0;
      decode_row <= 4'd0;
      decode_column <= 4'd0;
      decode_remark <= 1'b0;
      decode_tile <= 8'd0;
      decode_half <= 1'b0;
      decode_first <= 8'd0;
      decode_last <= 8'd0;
      decode_age <= 16'd0;
      render_start <= 1'b0;
      render_valid <= 1'b0;
      render_finished <= 1'b0;
      render_remark <= 1'b0;
      render_old_entry <= 16'd0;
      render_age <= 16'd0;
      encode_start <= 1'b0;
      encode_valid <= 1'b0;
      encode_busy <= 1'b0;
      encode_row <= 4'd0;
      encode_column <= 4'd0;
      encode_remark <= 1'b0;
      encode_buffer <= 1'b0;
      encode_slot <= 1'b0;
      encode_old_entry <= 16'd0;
      encode_age <= 16'd0;
    end else begin
      decode_start <= 1'b0;
      render_start <= 1'b0;
      encode_start <= 1'b0;
      batch_done <= 2'b00;
      decode_age <= age_step(decode_age);
      render_age <= age_step(render_age);
      encode_age <= age_step(encode_age);

      // Queue a kick of a free half, and leave a half in use as it is
      if (kick_accept) begin
        queued_valid <= 1'b1;
        queued_half <= kick_half;
        queued_count <= kick_count;
        half_busy[kick_half] <= 1'b1;
      end

      // Start marking once every tile of the previous batch is issued
      if (!mark_active && queued_valid && !kick_accept && !dirty_any && !remark_any) begin
        queued_valid <= 1'b0;
        mark_active <= 1'b1;
        mark_half <= queued_half;
        mark_count <= queued_count;
        request_word <= 9'd0;
        apply_word <= 9'd0;
        mark_skip <= 1'b0;
        mark_finish <= 1'b0;
        mark_list_request <= (queued_count != 9'd0);
        active_half <= queued_half;
      end

      // Read the list one word a cycle while the list is free
      if (mark_list_request && mark_list_grant) begin
        request_word <= request_word + 9'd1;
        mark_list_request <= (request_word + 9'd1) < mark_count;
      end

      // Mark the rows and tiles under each box
      if (mark_list_valid) begin
        apply_word <= apply_word + 9'd1;
        mark_skip <= !mark_skip && word_two;
      end

      dirty_map <= dirty_next;
      range_first <= first_next;
      range_last <= last_next;

      // Clear the covered tiles in the pipeline one stage a cycle, oldest stage last
      if (mark_active && !mark_finish && !mark_list_request && (apply_word == mark_count)) begin
        mark_finish <= 1'b1;
        finish_stage <= 2'd0;
      end

      if (mark_finish && !commit_done) begin
        finish_stage <= finish_stage + 2'd1;
        if (finish_stage == 2'd2) begin
          mark_finish <= 1'b0;
          mark_active <= 1'b0;
        end
      end

      // Return a finished half
      for (int half = 0; half < 2; half++) begin
        if (half_return[half]) begin
          half_busy[half] <= 1'b0;
          batch_done[half] <= 1'b1;
        end
      end

      // Refresh the pick after every change of the map or of the tiles in flight
      pick_valid <= !(issue_now || commit_done || mark_active);

      // Issue a tile to the decoder
      if (issue_now) begin
        decode_valid <= 1'b1;
        decode_finished <= 1'b0;
        decode_start <= 1'b1;
        decode_tile <= issue_tile;
        decode_row <= pick_row;
        decode_column <= pick_column;
        decode_half <= active_half;
        decode_first <= pick_first;
        decode_last <= pick_last;
        decode_age <= 16'd0;
        issue_sequence <= issue_sequence + 2'd1;
      end

      if (decode_done) begin
        decode_finished <= 1'b1;
      end

      // Carry the remark with the tile
      decode_remark <= !issue_now && (decode_remark || stage_covered[0]);
      if (!render_go) begin
        render_remark <= render_remark || stage_covered[1];
      end
      if (!encode_go) begin
        encode_remark <= !commit_done && (encode_remark || stage_covered[2]);
      end

      // Render when the encoder has left this buffer. The decoder holds the old entry until
      // its next start, which cannot come before this stage is empty.
      if (render_go) begin
        decode_valid <= 1'b0;
        render_valid <= 1'b1;
        render_finished <= 1'b0;
        render_start <= 1'b1;
        render_remark <= decode_remark || stage_covered[0];
        render_old_entry <= decode_old_entry;
        render_age <= age_step(decode_age);
      end

      if (render_done) begin
        render_finished <= 1'b1;
      end

      // Encode once the previous tile has committed
      if (encode_go) begin
        render_valid <= 1'b0;
        encode_valid <= 1'b1;
        encode_busy <= 1'b1;
        encode_start <= 1'b1;
        encode_row <= render_job_row;
        encode_column <= render_job_column;
        encode_remark <= render_remark || stage_covered[1];
        encode_buffer <= render_job_buffer;
        encode_slot <= render_job_slot;
        encode_old_entry <= render_old_entry;
        encode_age <= age_step(render_age);
      end

      if (encode_done) begin
        encode_busy <= 1'b0;
      end

      if (commit_done) begin
        encode_valid <= 1'b0;
      end
    end
  end

  // Number the encoded tile from its row and column, since the encoder samples it at its start.
  // The decoder addresses the directory straight from its tile number, which stays a register.
  assign encode_tile = {encode_row, 4'd0} - {4'd0, encode_row} + {4'd0, encode_column};
  assign decode_buffer = issue_sequence[0];
  assign decode_slot = issue_sequence[1];

  // Render inputs are sampled with render_start
  assign render_row = decode_row;
  assign render_column = decode_column;
  assign render_buffer = decode_buffer;
  assign render_slot = decode_slot;
  assign render_half = decode_half;
  assign render_first = decode_first;
  assign render_last = decode_last;

  // Every row with a dirty tile has a range
  assign render_range_empty = 1'b0;

  assign commit_previous_entry = encode_old_entry;

  assign mark_list_address = {mark_half, request_word[7:0]};

  // Report the age of every tile the cycle after its commit. The age keeps counting until
  // the next encode start, one cycle after the commit at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_cycles_valid <= 1'b0;
    end else begin
      tile_cycles_valid <= commit_done;
    end
  end

  assign tile_cycles = encode_age;

  assign engine_idle = !mark_active && !queued_valid && !dirty_any && !decode_valid && !render_valid && !encode_valid && !encode_busy;

endmodule
