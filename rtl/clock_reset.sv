// Clocks and resets

module clock_reset (
  input  logic clk_core,
  input  logic rst_n,
  input  logic spi_sck,
  input  logic pclk_in,
  input  logic test_mode,
  input  logic flash_enable,
  input  logic soft_core_reset,
  input  logic soft_display_reset,
  input  logic display_enable,
  input  logic bist_busy,
  input  logic linebuf_bist_select,
  output logic clk_flash,
  output logic clk_spi,
  output logic clk_pix,
  output logic clk_linebuf,
  output logic core_rst_n,
  output logic flash_rst_n,
  output logic spi_rst_n,
  output logic pix_rst_n,
  output logic display_run,
  output logic disp_pclk
);

  logic [1:0] flash_count;
  logic u_flash_divider;
  logic flash_gated;
  logic core_sync_rst_n;
  logic [2:0] soft_count;
  logic soft_active;
  logic pix_reset_source;
  logic core_soft_rst_n;
  logic linebuf_select;

  // Synchronise the core reset
  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_rst_n)
  );

  // Divide clk_core by four for the flash clock
  // Release the divider with the synchronised core reset, because a raw release can meet a
  // clock edge.
  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      flash_count <= 2'd0;
    end else begin
      flash_count <= flash_count + 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      u_flash_divider <= 1'b0;
    end else if (flash_count[0]) begin
      u_flash_divider <= !u_flash_divider;
    end
  end

  // Gate and select the flash clock
  clock_gate u_flash_gate (
    .clk(u_flash_divider),
    .enable(flash_enable),
    .test_enable(test_mode),
    .gated_clk(flash_gated)
  );

  clock_mux u_flash_clock_mux (
    .clk0(flash_gated),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_flash)
  );

  // Select the host and pixel clocks
  clock_mux u_spi_clock_mux (
    .clk0(spi_sck),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_spi)
  );

  clock_mux u_pix_clock_mux (
    .clk0(pclk_in),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_pix)
  );

  // Run the line buffer read port on clk_core during MBIST
  // Hold the line-buffer clock on clk_pix in test mode, because the BIST select register is
  // itself shifted and would switch the clock during shift
  assign linebuf_select = linebuf_bist_select && !test_mode;

  clock_mux u_linebuf_clock_mux (
    .clk0(clk_pix),
    .clk1(clk_core),
    .select(linebuf_select),
    .clk_out(clk_linebuf)
  );

  // Stretch a core soft reset to four cycles
  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      soft_count <= 3'd0;
    end else if (soft_core_reset && !test_mode) begin
      soft_count <= 3'd4;
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
    end
  end

  assign soft_active = (soft_count != 3'd0) && !test_mode;

  // Register the core reset to keep the soft reset path glitch free
  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      core_soft_rst_n <= 1'b0;
    end else begin
      core_soft_rst_n <= !soft_active;
    end
  end

  // Take the core reset from the pad in test mode, so no scanned flop drives it
  assign core_rst_n = test_mode ? rst_n : core_soft_rst_n;

  assign flash_rst_n = test_mode ? rst_n : core_rst_n;

  // SPI domain resets straight from the pad
  assign spi_rst_n = rst_n;

  // Hold the display in reset unless it may run
  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      display_run <= 1'b0;
    end else begin
      display_run <= display_enable && !soft_display_reset && !bist_busy && !soft_active && !soft_core_reset;
    end
  end

  assign pix_reset_source = test_mode ? rst_n : (rst_n && display_run);

  reset_sync u_pix_reset_sync (
    .clk(clk_pix),
    .rst_n_in(pix_reset_source),
    .test_mode(test_mode),
    .rst_n_out(pix_rst_n)
  );

  // Hold disp_pclk low while the display domain is in reset
  clock_gate u_pclk_gate (
    .clk(clk_pix),
    .enable(pix_rst_n),
    .test_enable(test_mode),
    .gated_clk(disp_pclk)
  );

endmodule
