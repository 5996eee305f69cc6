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
    DIRECTORY_REQUEST,
    DIRECTORY_WAIT,
    TILE_START,
    FIRST_REQUEST,
    FIRST_WAIT,
    SECOND_REQUEST,
    SECOND_WAIT,
    LINE_DECODE,
    BLANK,
    TILE_END
  } state_t;

  // Synchronise the pixel-side toggles
  logic [1:0] toggles_synced;
  logic [1:0] toggles_previous_q;
  logic       frame_start;
  logic       line_done_pix;

  sync_2ff #(
    .WIDTH(2)
  ) u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({pix_line_done_toggle, pix_frame_start_toggle}),
    .q     (toggles_synced)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggles_previous_q <= 2'd0;
    end else begin
      toggles_previous_q <= toggles_synced;
    end
  end

  assign frame_start = toggles_synced[0] != toggles_previous_q[0];
  assign line_done_pix = toggles_synced[1] != toggles_previous_q[1];

  // Row state of the locked row
  logic [9:0]   tile_chunk_q [15];
  logic [8:0]   tile_position_q [15];
  logic [1:0]   tile_mode_q [15];

  state_t       state_q;
  logic         enabled_q;
  logic         restart_q;
  logic [7:0]   line_q;
  logic [1:0]   lines_ahead_q;
  logic [3:0]   column_q;
  logic [1:0]   directory_reads_q;
  logic [511:0] first_chunk_q;
  logic [501:0] second_payload_q;
  logic [3:0]   pixel_pairs_q;
  logic         first_loaded_q;

  logic [3:0]   row;
  logic [7:0]   tile_index;
  logic [7:0]   row_first_tile;
  logic [9:0]   current_chunk;
  logic [8:0]   current_position;
  logic [1:0]   current_mode;
  logic [9:0]   advanced_position;

  assign row = line_q[7:4];
  assign row_first_tile = 8'(row) * 8'd15;
  assign tile_index = row_first_tile + 8'(column_q);
  assign current_chunk = tile_chunk_q[column_q];
  assign current_position = tile_position_q[column_q];
  assign current_mode = tile_mode_q[column_q];

  // Tile store read requests
  always_comb begin
    scanout_request = 1'b0;
    scanout_chunk = current_chunk;
    case (state_q)
      DIRECTORY_REQUEST: begin
        scanout_request = 1'b1;
        scanout_chunk = {7'd0, directory_reads_q == 2'd0 ? row_first_tile[7:5] : 3'(row_first_tile[7:5] + 3'd1)};
      end
      FIRST_REQUEST: begin
        scanout_request = 1'b1;
      end
      SECOND_REQUEST: begin
        scanout_request = 1'b1;
        scanout_chunk = first_chunk_q[9:0];
      end
      default: begin
      end
    endcase
  end

  // Line decoder at one pixel per cycle
  logic         line_start;
  logic         pixel_valid;
  logic [3:0]   pixel_x;
  logic [15:0]  pixel_data;
  logic         line_done;
  logic [8:0]   line_length;
  logic [1003:0] window;

  assign window = {second_payload_q, first_chunk_q[511:10]};
  assign line_start = state_q == TILE_START && current_mode != 2'd0 && first_loaded_q;
  assign advanced_position = 10'(current_position) + 10'(line_length);


  line_decoder #(
    .PIXELS     (1),
    .LINE_INPUT (1'b1)
  ) u_line_decoder (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .start        (line_start),
    .truncated    (current_mode == 2'd2),
    .line_count   (5'd1),
    .line_bits    (258'(window >> current_position)),
    .piece_data   (64'd0),
    .piece_length (7'd0),
    .piece_valid  (1'b0),
    .piece_ready  (),
    .pixel_valid  (pixel_valid),
    .pixel_x      (pixel_x),
    .pixel_y      (),
    .pixel_data   (pixel_data),
    .done         (line_done),
    .line_length  (line_length)
  );

  // Line buffer port A writes
  logic [15:0]  even_pixel_q;
  logic         linebuf_write;
  logic [7:0]   linebuf_write_address;
  logic [31:0]  linebuf_write_data;

  always_ff @(posedge clk_core) begin
    if (pixel_valid) begin
      even_pixel_q <= pixel_data;
    end
  end

  always_comb begin
    linebuf_write = 1'b0;
    linebuf_write_address = {line_q[0], 7'(column_q * 8 + 4'(pixel_x[3:1]))};
    linebuf_write_data = {pixel_data, even_pixel_q};
    if (state_q == BLANK) begin
      linebuf_write = 1'b1;
      linebuf_write_address = {line_q[0], 7'(column_q * 8 + 4'(pixel_pairs_q[2:0]))};
      linebuf_write_data = 32'd0;
    end else if (pixel_valid && pixel_x[0]) begin
      linebuf_write = 1'b1;
    end
  end

  // Scan lines of the frame
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_chunk_q <= '0;
      scan_locked_row <= '0;
      second_payload_q <= '0;
      state_q <= IDLE;
      enabled_q <= 1'b0;
      restart_q <= 1'b0;
      line_q <= 8'd0;
      lines_ahead_q <= 2'd0;
      column_q <= 4'd0;
      directory_reads_q <= 2'd0;
      first_loaded_q <= 1'b0;
      pixel_pairs_q <= 4'd0;
      scan_row_locked <= 1'b0;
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
            state_q <= IDLE;
          end else if (line_q < 8'd240 && (lines_ahead_q < 2'd2 || (lines_ahead_q == 2'd2 && line_done_pix))) begin
            column_q <= 4'd0;
            if (line_q[3:0] == 4'd0) begin
              directory_reads_q <= 2'd0;
              scan_row_locked <= 1'b1;
              scan_locked_row <= row;
              state_q <= DIRECTORY_REQUEST;
            end else begin
              state_q <= TILE_START;
            end
          end
        end
        DIRECTORY_REQUEST: begin
          if (scanout_grant) begin
            state_q <= DIRECTORY_WAIT;
          end
        end
        DIRECTORY_WAIT: begin
          if (scanout_read_valid) begin
            for (int c = 0; c < 15; c++) begin
              if (3'((row_first_tile + 8'(c)) >> 5) == 3'(row_first_tile[7:5] + 3'(directory_reads_q))) begin
                tile_chunk_q[c] <= 10'(read_data >> {(row_first_tile[4:0] + 5'(c)), 4'd0});
                tile_mode_q[c] <= 2'(read_data >> {(row_first_tile[4:0] + 5'(c)), 4'd14});
                tile_position_q[c] <= 9'd0;
              end
            end
            directory_reads_q <= directory_reads_q + 2'd1;
            if (directory_reads_q == 2'd0 && 8'(row_first_tile[4:0]) + 8'd14 >= 8'd32) begin
              state_q <= DIRECTORY_REQUEST;
            end else begin
              state_q <= TILE_START;
            end
          end
        end
        TILE_START: begin
          pixel_pairs_q <= 4'd0;
          if (current_mode == 2'd0) begin
            state_q <= BLANK;
          end else if (line_start) begin
            state_q <= LINE_DECODE;
          end else begin
            state_q <= FIRST_REQUEST;
          end
        end
        FIRST_REQUEST: begin
          if (scanout_grant) begin
            state_q <= FIRST_WAIT;
          end
        end
        FIRST_WAIT: begin
          if (scanout_read_valid) begin
            first_chunk_q <= read_data;
            if (current_position > 9'd244 && read_data[9:0] != 10'd0) begin
              state_q <= SECOND_REQUEST;
            end else begin
              first_loaded_q <= 1'b1;
              state_q <= TILE_START;
            end
          end
        end
        SECOND_REQUEST: begin
          if (scanout_grant) begin
            state_q <= SECOND_WAIT;
          end
        end
        SECOND_WAIT: begin
          if (scanout_read_valid) begin
            second_payload_q <= read_data[511:10];
            first_loaded_q <= 1'b1;
            state_q <= TILE_START;
          end
        end
        LINE_DECODE: begin
          first_loaded_q <= 1'b0;
          if (line_done) begin
            if (advanced_position >= 10'd502) begin
              tile_position_q[column_q] <= 9'(advanced_position - 10'd502);
              tile_chunk_q[column_q] <= first_chunk_q[9:0];
            end else begin
              tile_position_q[column_q] <= 9'(advanced_position);
            end
            state_q <= TILE_END;
          end
        end
        BLANK: begin
          pixel_pairs_q <= pixel_pairs_q + 4'd1;
          if (pixel_pairs_q == 4'd7) begin
            state_q <= TILE_END;
          end
        end
        default: begin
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
    end
  end

  // Rows announced to the scheduler
  // Announce the next row from two lines before its lock, and row 0 through the blanking
  assign scan_next_row = (state_q == IDLE || line_q >= 8'd238) ? 4'd0 : (line_q[3:0] >= 4'd14 ? 4'(row + 4'd1) : row);
  assign scan_next_row_pending = enabled_q && (state_q == IDLE || line_q >= 8'd238 || line_q[3:0] >= 4'd14 || (state_q == WAIT_LINE && line_q[3:0] == 4'd0));
  assign display_active = state_q != IDLE;

  // Detect a stopped pixel clock
  logic [19:0] silence_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      silence_q <= 20'd0;
      pclk_lost <= 1'b0;
    end else if (!enabled_q || line_done_pix || frame_start) begin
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
    .a_write_mask   (32'hffff_ffff),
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
