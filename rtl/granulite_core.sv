// GRANULITE-TCR core

module granulite_core (
  input  logic clk_core,
  input  logic rst_n,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic [3:0] spi_io_in,
  input  logic [3:0] flash_io_in,
  input  logic pclk_in,
  input  logic test_mode,
  input  logic scan_en,
  output logic [3:0] spi_io_out,
  output logic [3:0] spi_io_oe,
  output logic flash_sck,
  output logic flash_cs_n,
  output logic [3:0] flash_io_out,
  output logic [3:0] flash_io_oe,
  output logic [15:0] disp_rgb,
  output logic disp_pclk,
  output logic disp_hsync,
  output logic disp_vsync,
  output logic disp_de,
  output logic irq
);

  logic [1:0] batch_done;
  logic bist_active;
  logic [9:0] bist_address;
  logic bist_busy;
  logic bist_clear;
  logic bist_done;
  logic bist_expect;
  logic [11:0] bist_fail;
  logic [119:0] bist_fail_address;
  logic [7:0] store_bist_fail;
  logic [79:0] store_bist_fail_address;
  logic list_bist_fail;
  logic [9:0] list_bist_fail_address;
  logic [1:0] render_bist_fail;
  logic [19:0] render_bist_fail_address;
  logic linebuf_bist_fail;
  logic [9:0] linebuf_bist_fail_address;
  logic [3:0] spi_target_oe;
  logic [3:0] spi_target_out;
  logic [3:0] flash_master_oe;
  logic [3:0] flash_master_out;
  logic write_full;
  logic write_push;
  logic write_list;
  logic [8:0] write_address;
  logic [63:0] write_data;
  logic read_request;
  logic [7:0] read_address;
  logic read_ready;
  logic [31:0] host_read_data;
  logic core_in_reset;
  logic core_error;
  logic [1:0] status_half_busy;
  logic status_engine_idle;
  logic status_display_active;
  logic tile_cycles_valid;
  logic [15:0] tile_cycles;
  logic bist_polarity;
  logic bist_read;
  logic bist_refused;
  logic bist_start;
  logic bist_write;
  logic clk_flash;
  logic clk_linebuf;
  logic clk_pix;
  logic clk_spi;
  logic commit_done;
  logic [15:0] commit_entry;
  logic commit_grant;
  logic [3:0] commit_new_count;
  logic [3:0] commit_old_count;
  logic [15:0] commit_previous_entry;
  logic commit_request;
  logic [7:0] commit_tile;
  logic core_rst_n;
  logic decode_buffer;
  logic decode_done;
  logic [89:0] decode_old_chain;
  logic [15:0] decode_old_entry;
  logic decode_slot;
  logic decode_start;
  logic [7:0] decode_tile;
  logic [7:0] decoder_buffer_address;
  logic [31:0] decoder_buffer_data;
  logic decoder_buffer_write;
  logic [9:0] decoder_chunk;
  logic decoder_grant;
  logic decoder_read_valid;
  logic decoder_request;
  logic display_active;
  logic display_enable;
  logic display_run;
  logic encode_buffer;
  logic encode_done;
  logic [89:0] encode_old_chain;
  logic [15:0] encode_old_entry;
  logic encode_slot;
  logic encode_start;
  logic [7:0] encode_tile;
  logic [7:0] encoder_buffer_address;
  logic [31:0] encoder_buffer_data;
  logic encoder_buffer_read;
  logic [9:0] encoder_chunk;
  logic encoder_grant;
  logic encoder_request;
  logic [9:0] encoder_link;
  logic encoder_word_write;
  logic [2:0] encoder_word_bank;
  logic [63:0] encoder_word_data;
  logic encoder_words_clear;
  logic engine_idle;
  logic [23:0] flash_address;
  logic [7:0] flash_data;
  logic flash_data_valid;
  logic flash_done;
  logic flash_enable;
  logic [5:0] flash_length;
  logic flash_ready;
  logic flash_request;
  logic flash_rst_n;
  logic [7:0] shadow_h_back;
  logic [7:0] shadow_h_front;
  logic [7:0] shadow_h_sync;
  logic [1:0] half_busy;
  logic [8:0] host_list_address;
  logic [63:0] host_list_data;
  logic host_list_write;
  logic init_busy;
  logic [8:0] kick_count;
  logic kick_half;
  logic kick_valid;
  logic linebuf_bist_select;
  logic [7:0] linebuf_read_address;
  logic [31:0] linebuf_read_data;
  logic [63:0] list_read_data;
  logic [8:0] mark_list_address;
  logic mark_list_grant;
  logic mark_list_request;
  logic mark_list_valid;
  logic pclk_lost;
  logic pix_frame_start_toggle;
  logic pix_line_done_toggle;
  logic pix_line_end_toggle;
  logic pix_rst_n;
  logic [10:0] pool_deficit;
  logic pool_error;
  logic [10:0] pool_free_count;
  logic pool_initialize;
  logic [9:0] pool_next_chunk;
  logic pool_next_valid;
  logic pool_take;
  logic [9:0] release_chunk;
  logic release_valid;
  logic [511:0] read_data;
  logic [7:0] reg_address;
  logic reg_read;
  logic [31:0] reg_read_data;
  logic reg_read_valid;
  logic reg_write;
  logic [31:0] reg_write_data;
  logic render_buffer;
  logic render_done;
  logic [7:0] render_first;
  logic render_half;
  logic [7:0] render_last;
  logic [8:0] render_list_address;
  logic render_list_grant;
  logic render_list_request;
  logic render_list_valid;
  logic render_range_empty;
  logic render_slot;
  logic render_start;
  logic [3:0] render_row;
  logic [3:0] render_column;
  logic [3:0] render_job_row;
  logic [3:0] render_job_column;
  logic render_job_buffer;
  logic render_job_slot;
  logic render_job_half;
  logic [3:0] scan_locked_row;
  logic [3:0] scan_next_row;
  logic scan_next_row_pending;
  logic scan_row_locked;
  logic [9:0] scanout_chunk;
  logic scanout_grant;
  logic scanout_read_valid;
  logic scanout_request;
  logic soft_core_reset;
  logic soft_display_reset;
  logic spi_rst_n;
  logic store_reinit;
  logic [7:0] shadow_v_back;
  logic [7:0] shadow_v_front;
  logic [7:0] shadow_v_sync;
  logic timing_request;
  logic timing_acknowledge;

  // Pads are inputs in test mode, so scan can load them
  assign spi_io_out = spi_target_out;
  assign spi_io_oe = test_mode ? 4'b0000 : spi_target_oe;
  assign flash_io_out = flash_master_out;
  assign flash_io_oe = test_mode ? 4'b0000 : flash_master_oe;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .pclk_in(pclk_in),
    .test_mode(test_mode),
    .flash_enable(flash_enable),
    .soft_core_reset(soft_core_reset),
    .soft_display_reset(soft_display_reset),
    .display_enable(display_enable),
    .bist_busy(bist_busy),
    .linebuf_bist_select(linebuf_bist_select),
    .clk_flash(clk_flash),
    .clk_spi(clk_spi),
    .clk_pix(clk_pix),
    .clk_linebuf(clk_linebuf),
    .core_rst_n(core_rst_n),
    .flash_rst_n(flash_rst_n),
    .spi_rst_n(spi_rst_n),
    .pix_rst_n(pix_rst_n),
    .display_run(display_run),
    .disp_pclk(disp_pclk)
  );

  // Host interface
  host_spi_target u_host_spi_target (
    .clk(clk_spi),
    .rst_n(spi_rst_n),
    .cs_n(spi_cs_n),
    .test_mode(test_mode),
    .io_in(spi_io_in),
    .io_out(spi_target_out),
    .io_oe(spi_target_oe),
    .write_full(write_full),
    .write_push(write_push),
    .write_list(write_list),
    .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request),
    .read_address(read_address),
    .read_ready(read_ready),
    .read_data(host_read_data),
    .core_in_reset(core_in_reset),
    .core_error(core_error),
    .status_half_busy(status_half_busy),
    .status_engine_idle(status_engine_idle),
    .status_display_active(status_display_active)
  );

  host_bridge u_host_bridge (
    .clk_spi(clk_spi),
    .spi_rst_n(spi_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .write_push(write_push),
    .write_list(write_list),
    .write_address(write_address),
    .write_data(write_data),
    .write_full(write_full),
    .read_request(read_request),
    .read_address(read_address),
    .read_ready(read_ready),
    .read_data(host_read_data),
    .core_in_reset(core_in_reset),
    .core_error(core_error),
    .status_half_busy(status_half_busy),
    .status_engine_idle(status_engine_idle),
    .status_display_active(status_display_active),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_read_valid(reg_read_valid),
    .host_list_write(host_list_write),
    .host_list_address(host_list_address),
    .host_list_data(host_list_data),
    .half_busy(half_busy),
    .engine_idle(engine_idle),
    .display_active(display_active)
  );

  // Registers
  control_regs u_control_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_read_valid(reg_read_valid),
    .kick_valid(kick_valid),
    .kick_half(kick_half),
    .kick_count(kick_count),
    .display_enable(display_enable),
    .soft_core_reset(soft_core_reset),
    .soft_display_reset(soft_display_reset),
    .bist_start(bist_start),
    .display_run(display_run),
    .shadow_h_front(shadow_h_front),
    .shadow_h_sync(shadow_h_sync),
    .shadow_h_back(shadow_h_back),
    .shadow_v_front(shadow_v_front),
    .shadow_v_sync(shadow_v_sync),
    .shadow_v_back(shadow_v_back),
    .timing_request(timing_request),
    .timing_acknowledge(timing_acknowledge),
    .half_busy(half_busy),
    .engine_idle(engine_idle),
    .batch_done(batch_done),
    .pool_free_count(pool_free_count),
    .pool_deficit(pool_deficit),
    .engine_error(pool_error),
    .display_active(display_active),
    .pclk_lost(pclk_lost),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address),
    .tile_cycles_valid(tile_cycles_valid),
    .tile_cycles(tile_cycles),
    .irq(irq)
  );

  // Display list
  display_list u_display_list (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .host_list_write(host_list_write),
    .host_list_address(host_list_address),
    .host_list_data(host_list_data),
    .mark_list_request(mark_list_request),
    .mark_list_address(mark_list_address),
    .mark_list_grant(mark_list_grant),
    .mark_list_valid(mark_list_valid),
    .render_list_request(render_list_request),
    .render_list_address(render_list_address),
    .render_list_grant(render_list_grant),
    .render_list_valid(render_list_valid),
    .list_read_data(list_read_data),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(list_bist_fail),
    .bist_fail_address(list_bist_fail_address)
  );

  // Flash master
  flash_master u_flash_master (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clk_flash(clk_flash),
    .flash_rst_n(flash_rst_n),
    .flash_enable(flash_enable),
    .flash_request(flash_request),
    .flash_address(flash_address),
    .flash_length(flash_length),
    .flash_ready(flash_ready),
    .flash_data(flash_data),
    .flash_data_valid(flash_data_valid),
    .flash_done(flash_done),
    .flash_sck(flash_sck),
    .flash_cs_n(flash_cs_n),
    .flash_io_out(flash_master_out),
    .flash_io_oe(flash_master_oe),
    .flash_io_in(flash_io_in)
  );

  // Memory BIST, results in macro order
  mbist_controller u_mbist_controller (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .engine_idle(engine_idle),
    .display_active(display_active),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .store_reinit(store_reinit),
    .linebuf_bist_select(linebuf_bist_select)
  );

  assign bist_fail = {linebuf_bist_fail, render_bist_fail, list_bist_fail, store_bist_fail};
  assign bist_fail_address = {linebuf_bist_fail_address, render_bist_fail_address, list_bist_fail_address, store_bist_fail_address};

  // Tile store and chunk pool
  tile_store u_tile_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .init_request(store_reinit),
    .init_busy(init_busy),
    .pool_initialize(pool_initialize),
    .scanout_request(scanout_request),
    .scanout_chunk(scanout_chunk),
    .scanout_grant(scanout_grant),
    .scanout_read_valid(scanout_read_valid),
    .decoder_request(decoder_request),
    .decoder_chunk(decoder_chunk),
    .decoder_grant(decoder_grant),
    .decoder_read_valid(decoder_read_valid),
    .read_data(read_data),
    .encoder_request(encoder_request),
    .encoder_chunk(encoder_chunk),
    .encoder_link(encoder_link),
    .encoder_grant(encoder_grant),
    .encoder_word_write(encoder_word_write),
    .encoder_word_bank(encoder_word_bank),
    .encoder_word_data(encoder_word_data),
    .encoder_words_clear(encoder_words_clear),
    .commit_request(commit_request),
    .commit_tile(commit_tile),
    .commit_entry(commit_entry),
    .commit_previous_entry(commit_previous_entry),
    .commit_grant(commit_grant),
    .commit_done(commit_done),
    .commit_old_count(commit_old_count),
    .commit_new_count(commit_new_count),
    .release_valid(release_valid),
    .release_chunk(release_chunk),
    .display_active(display_active),
    .scan_row_locked(scan_row_locked),
    .scan_locked_row(scan_locked_row),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(store_bist_fail),
    .bist_fail_address(store_bist_fail_address)
  );

  chunk_pool u_chunk_pool (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pool_initialize(pool_initialize),
    .pool_take(pool_take),
    .pool_next_chunk(pool_next_chunk),
    .pool_next_valid(pool_next_valid),
    .pool_free_count(pool_free_count),
    .pool_deficit(pool_deficit),
    .pool_error(pool_error),
    .commit_done(commit_done),
    .commit_old_count(commit_old_count),
    .commit_new_count(commit_new_count),
    .release_valid(release_valid),
    .release_chunk(release_chunk)
  );

  // Tile pipeline
  tile_scheduler u_tile_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .kick_valid(kick_valid),
    .kick_half(kick_half),
    .kick_count(kick_count),
    .half_busy(half_busy),
    .batch_done(batch_done),
    .engine_idle(engine_idle),
    .mark_list_request(mark_list_request),
    .mark_list_address(mark_list_address),
    .mark_list_grant(mark_list_grant),
    .mark_list_valid(mark_list_valid),
    .list_read_data(list_read_data),
    .scan_row_locked(scan_row_locked),
    .scan_locked_row(scan_locked_row),
    .scan_next_row_pending(scan_next_row_pending),
    .scan_next_row(scan_next_row),
    .decode_start(decode_start),
    .decode_tile(decode_tile),
    .decode_buffer(decode_buffer),
    .decode_slot(decode_slot),
    .decode_done(decode_done),
    .decode_old_entry(decode_old_entry),
    .render_start(render_start),
    .render_row(render_row),
    .render_column(render_column),
    .render_buffer(render_buffer),
    .render_slot(render_slot),
    .render_half(render_half),
    .render_first(render_first),
    .render_last(render_last),
    .render_range_empty(render_range_empty),
    .render_done(render_done),
    .render_job_row(render_job_row),
    .render_job_column(render_job_column),
    .render_job_buffer(render_job_buffer),
    .render_job_slot(render_job_slot),
    .render_job_half(render_job_half),
    .encode_start(encode_start),
    .encode_tile(encode_tile),
    .encode_buffer(encode_buffer),
    .encode_slot(encode_slot),
    .encode_old_entry(encode_old_entry),
    .encode_done(encode_done),
    .commit_done(commit_done),
    .commit_previous_entry(commit_previous_entry),
    .tile_cycles_valid(tile_cycles_valid),
    .tile_cycles(tile_cycles)
  );

  // Tie off the encoder's chain input, because the tile store walks the old chain itself
  assign encode_old_chain = '0;

  tile_decoder u_tile_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .decode_start(decode_start),
    .decode_tile(decode_tile),
    .decode_buffer(decode_buffer),
    .decode_slot(decode_slot),
    .decode_done(decode_done),
    .decode_old_entry(decode_old_entry),
    .decode_old_chain(decode_old_chain),
    .decoder_request(decoder_request),
    .decoder_chunk(decoder_chunk),
    .decoder_grant(decoder_grant),
    .decoder_read_valid(decoder_read_valid),
    .read_data(read_data),
    .decoder_buffer_write(decoder_buffer_write),
    .decoder_buffer_address(decoder_buffer_address),
    .decoder_buffer_data(decoder_buffer_data)
  );

  render_engine u_render_engine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .render_start(render_start),
    .render_row(render_row),
    .render_column(render_column),
    .render_buffer(render_buffer),
    .render_slot(render_slot),
    .render_half(render_half),
    .render_first(render_first),
    .render_last(render_last),
    .render_range_empty(render_range_empty),
    .render_done(render_done),
    .job_row(render_job_row),
    .job_column(render_job_column),
    .job_buffer(render_job_buffer),
    .job_slot(render_job_slot),
    .job_half(render_job_half),
    .render_list_request(render_list_request),
    .render_list_address(render_list_address),
    .render_list_grant(render_list_grant),
    .render_list_valid(render_list_valid),
    .list_read_data(list_read_data),
    .decode_buffer(decode_buffer),
    .decoder_buffer_write(decoder_buffer_write),
    .decoder_buffer_address(decoder_buffer_address),
    .decoder_buffer_data(decoder_buffer_data),
    .encode_buffer(encode_buffer),
    .encoder_buffer_read(encoder_buffer_read),
    .encoder_buffer_address(encoder_buffer_address),
    .encoder_buffer_data(encoder_buffer_data),
    .flash_request(flash_request),
    .flash_address(flash_address),
    .flash_length(flash_length),
    .flash_ready(flash_ready),
    .flash_data(flash_data),
    .flash_data_valid(flash_data_valid),
    .flash_done(flash_done),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(render_bist_fail),
    .bist_fail_address(render_bist_fail_address)
  );

  tile_encoder u_tile_encoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .encode_start(encode_start),
    .encode_tile(encode_tile),
    .encode_buffer(encode_buffer),
    .encode_slot(encode_slot),
    .encode_old_entry(encode_old_entry),
    .encode_old_chain(encode_old_chain),
    .encode_done(encode_done),
    .encoder_buffer_read(encoder_buffer_read),
    .encoder_buffer_address(encoder_buffer_address),
    .encoder_buffer_data(encoder_buffer_data),
    .pool_free_count(pool_free_count),
    .pool_deficit(pool_deficit),
    .pool_next_chunk(pool_next_chunk),
    .pool_next_valid(pool_next_valid),
    .pool_take(pool_take),
    .encoder_request(encoder_request),
    .encoder_chunk(encoder_chunk),
    .encoder_link(encoder_link),
    .encoder_grant(encoder_grant),
    .encoder_word_write(encoder_word_write),
    .encoder_word_bank(encoder_word_bank),
    .encoder_word_data(encoder_word_data),
    .encoder_words_clear(encoder_words_clear),
    .commit_request(commit_request),
    .commit_tile(commit_tile),
    .commit_entry(commit_entry),
    .commit_grant(commit_grant)
  );

  // Scanout and display
  scanout_decoder u_scanout_decoder (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .display_enable(display_run),
    .display_active(display_active),
    .pclk_lost(pclk_lost),
    .scanout_request(scanout_request),
    .scanout_chunk(scanout_chunk),
    .scanout_grant(scanout_grant),
    .scanout_read_valid(scanout_read_valid),
    .read_data(read_data),
    .scan_row_locked(scan_row_locked),
    .scan_locked_row(scan_locked_row),
    .scan_next_row_pending(scan_next_row_pending),
    .scan_next_row(scan_next_row),
    .linebuf_clock(clk_linebuf),
    .linebuf_read_address(linebuf_read_address),
    .linebuf_read_data(linebuf_read_data),
    .pix_frame_start_toggle(pix_frame_start_toggle),
    .pix_line_done_toggle(pix_line_done_toggle),
    .pix_line_end_toggle(pix_line_end_toggle),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(linebuf_bist_fail),
    .bist_fail_address(linebuf_bist_fail_address)
  );

  display_timing u_display_timing (
    .clk_pix(clk_pix),
    .rst_n(pix_rst_n),
    .h_front(shadow_h_front),
    .h_sync(shadow_h_sync),
    .h_back(shadow_h_back),
    .v_front(shadow_v_front),
    .v_sync(shadow_v_sync),
    .v_back(shadow_v_back),
    .timing_request(timing_request),
    .timing_acknowledge(timing_acknowledge),
    .linebuf_read_address(linebuf_read_address),
    .linebuf_read_data(linebuf_read_data),
    .pix_frame_start_toggle(pix_frame_start_toggle),
    .pix_line_done_toggle(pix_line_done_toggle),
    .pix_line_end_toggle(pix_line_end_toggle),
    .disp_rgb(disp_rgb),
    .disp_hsync(disp_hsync),
    .disp_vsync(disp_vsync),
    .disp_de(disp_de)
  );

endmodule
