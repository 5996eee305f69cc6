// Tile store
module tile_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init_request,
  output logic         init_busy,
  output logic         pool_initialize,

  input  logic         scanout_request,
  input  logic [9:0]   scanout_chunk,
  output logic         scanout_grant,
  output logic         scanout_read_valid,

  input  logic         decoder_request,
  input  logic [9:0]   decoder_chunk,
  output logic         decoder_grant,
  output logic         decoder_read_valid,

  output logic [511:0] read_data,

  input  logic         encoder_request,
  input  logic [9:0]   encoder_chunk,
  input  logic [9:0]   encoder_link,
  output logic         encoder_grant,

  input  logic         encoder_word_write,
  input  logic [2:0]   encoder_word_bank,
  input  logic [63:0]  encoder_word_data,
  input  logic         encoder_words_clear,

  input  logic         commit_request,
  input  logic [7:0]   commit_tile,
  input  logic [15:0]  commit_entry,
  input  logic [15:0]  commit_previous_entry,
  output logic         commit_grant,
  output logic         commit_done,
  output logic [3:0]   commit_old_count,
  output logic [3:0]   commit_new_count,

  output logic         release_valid,
  output logic [9:0]   release_chunk,

  input  logic         display_active,
  input  logic         scan_row_locked,
  input  logic [3:0]   scan_locked_row,

  input  logic         bist_active,
  input  logic [9:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_polarity,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,
  output logic [79:0]  bist_fail_address
);

  localparam int BANKS = 8;

  // Initialisation sequencer
  logic       init_run;
  logic [2:0] init_chunk;
  logic       bist_active_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_run <= 1'b1;
      init_chunk <= 3'd0;
      bist_active_delayed <= 1'b0;
    end else begin
      bist_active_delayed <= bist_active;
      if (init_request || (bist_active_delayed && !bist_active)) begin
        init_run <= 1'b1;
        init_chunk <= 3'd0;
      end else if (init_run && !bist_active) begin
        init_chunk <= init_chunk + 3'd1;
        if (init_chunk == 3'd7) begin
          init_run <= 1'b0;
        end
      end
    end
  end

  assign init_busy = init_run || bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_initialize <= 1'b0;
    end else begin
      pool_initialize <= init_run && !bist_active && (init_chunk == 3'd7);
    end
  end

  // Row of the committing tile
  logic [3:0] commit_row;

  always_comb begin
    commit_row = 4'd0;
    for (int row = 1; row < 15; row++) begin
      if (commit_tile >= 8'(row * 15)) begin
        commit_row = 4'(row);
      end
    end
  end

  // Hold a commit while the previous old chain is still walked
  logic       commit_blocked;
  logic [3:0] walk_remaining;
  logic       walk_pending;
  logic [9:0] walk_chunk;
  logic       walk_request;
  logic       walk_grant;

  assign commit_blocked = (display_active && scan_row_locked && (scan_locked_row == commit_row)) || (walk_remaining != 4'd0);

  // Arbitrate in fixed priority
  logic idle_store;

  assign idle_store = !init_run && !bist_active;
  assign scanout_grant = idle_store && scanout_request;
  assign commit_grant = idle_store && !scanout_request && commit_request && !commit_blocked;
  assign decoder_grant = idle_store && !scanout_request && !commit_grant && decoder_request;
  assign encoder_grant = idle_store && !scanout_request && !commit_grant && !decoder_request && encoder_request;
  assign walk_request = (walk_remaining != 4'd0) && !walk_pending;
  assign walk_grant = idle_store && !scanout_request && !commit_grant && !decoder_request && !encoder_request && walk_request;

  // Share one word bus for payload words and directory entries
  // A payload word lands in bits [63:10] of its bank and [9:0] of the next, so
  // the entry is rotated by 10 to put a copy in every 16-bit slot of the row.
  logic [63:0] store_word;

  always_comb begin
    store_word = encoder_word_data;
    if (commit_grant) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        store_word[bit_index] = commit_entry[(bit_index + 10) % 16];
      end
    end
  end

  // Select the access
  // The encoder fills the bank write registers word by word, so its grant
  // loads only the link. Directory writes and initialization load the whole
  // registers, and neither can fall inside an encode.
  logic       access_enable;
  logic       access_write;
  logic       access_clear;
  logic [9:0] access_chunk;
  logic       access_mask_all;

  always_comb begin
    access_enable = 1'b0;
    access_write = 1'b0;
    access_clear = 1'b0;
    access_chunk = 10'd0;
    access_mask_all = 1'b0;
    if (init_run && !bist_active) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_clear = 1'b1;
      access_chunk = {7'd0, init_chunk};
      access_mask_all = 1'b1;
    end else if (scanout_grant) begin
      access_enable = 1'b1;
      access_chunk = scanout_chunk;
    end else if (commit_grant) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_chunk = {7'd0, commit_tile[7:5]};
    end else if (decoder_grant) begin
      access_enable = 1'b1;
      access_chunk = decoder_chunk;
    end else if (encoder_grant) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_chunk = encoder_chunk;
      access_mask_all = 1'b1;
    end else if (walk_grant) begin
      access_enable = 1'b1;
      access_chunk = walk_chunk;
    end
  end

  // Track read owners through the pipeline
  logic [3:0] scanout_tag;
  logic [3:0] decoder_tag;
  logic [3:0] walk_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanout_tag <= 4'd0;
      decoder_tag <= 4'd0;
      walk_tag <= 4'd0;
    end else begin
      scanout_tag <= {scanout_tag[2:0], scanout_grant};
      decoder_tag <= {decoder_tag[2:0], decoder_grant};
      walk_tag <= {walk_tag[2:0], walk_grant};
    end
  end

  assign scanout_read_valid = scanout_tag[3];
  assign decoder_read_valid = decoder_tag[3];

  // Report the commit to the pool
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
      commit_old_count <= 4'd0;
      commit_new_count <= 4'd0;
    end else begin
      commit_done <= commit_grant;
      if (commit_grant) begin
        commit_old_count <= commit_previous_entry[13:10];
        commit_new_count <= commit_entry[13:10];
      end
    end
  end

  // Walk the old chain after a commit and free each chunk once its link is read. The
  // chunks stay used until then, so no writer can change a link before it is read.
  assign release_valid = walk_tag[3] && walk_pending;
  assign release_chunk = walk_chunk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_remaining <= 4'd0;
      walk_pending <= 1'b0;
      walk_chunk <= 10'd0;
    end else if (init_run || bist_active) begin
      walk_remaining <= 4'd0;
      walk_pending <= 1'b0;
    end else begin
      if (commit_grant) begin
        walk_remaining <= commit_previous_entry[13:10];
        walk_chunk <= commit_previous_entry[9:0];
      end
      if (walk_grant) begin
        walk_pending <= 1'b1;
      end
      if (walk_tag[3] && walk_pending) begin
        walk_pending <= 1'b0;
        walk_remaining <= walk_remaining - 4'd1;
        walk_chunk <= read_data[9:0];
      end
    end
  end

  // Register the write mask as one bit for whole rows and the slot of a directory entry
  logic       mask_all_reg;
  logic       mask_entry_reg;
  logic [4:0] mask_slot_reg;

  always_ff @(posedge clk) begin
    mask_all_reg <= access_mask_all;
    mask_entry_reg <= commit_grant;
    mask_slot_reg <= commit_tile[4:0];
  end

  // Banks with their own registers
  logic [511:0] capture_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_enable_reg;
    logic        bank_write_reg;
    logic [9:0]  bank_address_reg;
    logic [53:0] bank_upper_reg;
    logic [9:0]  bank_lower_reg;
    logic [63:0] bank_mask;
    logic [63:0] bank_read_data;
    logic [63:0] capture_reg;

    logic        macro_bist_en;
    logic        macro_bist_men;
    logic        macro_bist_wen;
    logic        macro_bist_ren;
    logic [9:0]  macro_bist_address;
    logic [63:0] macro_bist_data;
    logic [63:0] macro_bist_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable_reg <= 1'b0;
        bank_write_reg <= 1'b0;
      end else begin
        bank_enable_reg <= access_enable;
        bank_write_reg <= access_write;
      end
    end

    always_ff @(posedge clk) begin
      bank_address_reg <= access_chunk;
    end

    // Open the four entry slots of this bank, or all of them
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        bank_mask[16 * slot +: 16] = {16{mask_all_reg || (mask_entry_reg && (mask_slot_reg == 5'(4 * b + slot)))}};
      end
    end

    // Load payload word b into the upper bits and word b-1 into the lower bits
    logic upper_select;
    logic lower_select;

    assign upper_select = commit_grant || (encoder_word_write && encoder_word_bank == 3'(b));

    always_ff @(posedge clk) begin
      if (upper_select || access_clear || encoder_words_clear) begin
        bank_upper_reg <= store_word[53:0] & {54{upper_select}};
      end
    end

    if (b == 0) begin : g_link
      assign lower_select = commit_grant || encoder_grant;

      always_ff @(posedge clk) begin
        if (lower_select || access_clear) begin
          bank_lower_reg <= (commit_grant ? commit_entry[9:0] : encoder_link) & {10{lower_select}};
        end
      end
    end else begin : g_word
      assign lower_select = commit_grant || (encoder_word_write && encoder_word_bank == 3'(b - 1));

      always_ff @(posedge clk) begin
        if (lower_select || access_clear || encoder_words_clear) begin
          bank_lower_reg <= store_word[63:54] & {10{lower_select}};
        end
      end
    end

    sram_tile_bank u_bank (
      .clk          (clk),
      .enable       (bank_enable_reg),
      .write        (bank_write_reg),
      .read         (bank_enable_reg && !bank_write_reg),
      .address      (bank_address_reg),
      .write_data   ({bank_upper_reg, bank_lower_reg}),
      .write_mask   (bank_mask),
      .read_data    (bank_read_data),
      .bist_en      (macro_bist_en),
      .bist_men     (macro_bist_men),
      .bist_wen     (macro_bist_wen),
      .bist_ren     (macro_bist_ren),
      .bist_address (macro_bist_address),
      .bist_data    (macro_bist_data),
      .bist_mask    (macro_bist_mask)
    );

    // Capture every edge with no enable, reset or mux
    always_ff @(posedge clk) begin
      capture_reg <= bank_read_data;
    end

    assign capture_data[64 * b +: 64] = capture_reg;

    mbist_collar #(
      .ADDRESS_BITS (10),
      .DATA_BITS    (64),
      .DEPTH        (1024)
    ) u_collar (
      .clk              (clk),
      .rst_n            (rst_n),
      .bist_active      (bist_active),
      .bist_address     (bist_address),
      .bist_write       (bist_write),
      .bist_read        (bist_read),
      .bist_polarity    (bist_polarity),
      .bist_expect      (bist_expect),
      .bist_clear       (bist_clear),
      .macro_en         (macro_bist_en),
      .macro_men        (macro_bist_men),
      .macro_wen        (macro_bist_wen),
      .macro_ren        (macro_bist_ren),
      .macro_address    (macro_bist_address),
      .macro_data       (macro_bist_data),
      .macro_mask       (macro_bist_mask),
      .capture          (capture_reg),
      .fail             (bist_fail[b]),
      .fail_address     (bist_fail_address[10 * b +: 10])
    );
  end

  // Carry read data across the spine
  always_ff @(posedge clk) begin
    read_data <= capture_data;
  end

endmodule
