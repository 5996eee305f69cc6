// Host to core bridge

module host_bridge (
  input  logic clk_spi,
  input  logic spi_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic write_push,
  input  logic write_list,
  input  logic [8:0] write_address,
  input  logic [63:0] write_data,
  output logic write_full,
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_ready,
  output logic [31:0] read_data,
  output logic core_in_reset,
  output logic core_error,
  output logic [1:0] status_half_busy,
  output logic status_engine_idle,
  output logic status_display_active,
  output logic reg_write,
  output logic reg_read,
  output logic [7:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic reg_read_valid,
  output logic host_list_write,
  output logic [8:0] host_list_address,
  output logic [63:0] host_list_data,
  input  logic [1:0] half_busy,
  input  logic engine_idle,
  input  logic display_active
);

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    gray_to_binary = {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] binary_to_gray(input logic [1:0] binary);
    binary_to_gray = {binary[1], binary[1] ^ binary[0]};
  endfunction

  logic entry_list [2];
  logic [8:0] entry_address [2];
  logic [63:0] entry_data [2];
  logic [1:0] write_pointer;
  logic [1:0] write_gray;
  logic [1:0] read_gray_spi;
  logic request_toggle;
  logic [7:0] request_address;
  logic ready_spi;
  logic [2:0] ready_history;
  logic response_toggle_spi;
  logic error_toggle_spi;
  logic error_toggle_late;
  logic error_seen;
  logic [1:0] write_gray_core;
  logic request_toggle_core;
  logic error_seen_core;
  logic [2:0] settle_count;
  logic core_ready;
  logic [1:0] read_pointer;
  logic [1:0] read_gray;
  logic slot;
  logic issue_slot;
  logic issue_read;
  logic fifo_empty;
  logic drain;
  logic drop;
  logic read_start;
  logic read_busy;
  logic response_toggle;
  logic error_toggle;
  logic engine_idle_core;
  logic display_active_core;

  // SPI side

  // Store writes, two entries deep. List words arrive every 16 spi_sck periods and the
  // core drains an entry within about five, so the second entry is only margin.
  always_ff @(posedge clk_spi) begin
    if (write_push) begin
      entry_list[write_pointer[0]] <= write_list;
      entry_address[write_pointer[0]] <= write_address;
      entry_data[write_pointer[0]] <= write_data;
    end
  end

  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_pointer <= 2'd0;
      write_gray <= 2'd0;
    end else if (write_push) begin
      write_pointer <= write_pointer + 2'd1;
      write_gray <= binary_to_gray(write_pointer + 2'd1);
    end
  end

  sync_2ff #(
    .WIDTH(2)
  ) u_read_pointer_sync (
    .clk(clk_spi),
    .rst_n(spi_rst_n),
    .d(read_gray),
    .q(read_gray_spi)
  );

  assign write_full = (write_pointer - gray_to_binary(read_gray_spi)) == 2'd2;

  // Hold the read address and flag the request
  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      request_address <= 8'd0;
    end else if (read_request) begin
      request_toggle <= !request_toggle;
      request_address <= read_address;
    end
  end

  // Bring core state into clk_spi
  sync_2ff #(
    .WIDTH(7)
  ) u_core_state_sync (
    .clk(clk_spi),
    .rst_n(spi_rst_n),
    .d({core_ready, response_toggle, error_toggle, display_active_core, engine_idle_core, half_busy}),
    .q({ready_spi, response_toggle_spi, error_toggle_spi, status_display_active, status_engine_idle, status_half_busy})
  );

  assign core_in_reset = !ready_spi;
  assign read_ready = response_toggle_spi == request_toggle;
  // The register unit holds its read data until the next read, so it crosses as it is
  assign read_data = reg_read_data;

  // Turn core error toggles into events. A core reset clears the toggle, so the toggle
  // runs one edge behind ready and events count only after ready has held for three edges.
  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      ready_history <= 3'd0;
      error_toggle_late <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      ready_history <= {ready_history[1:0], ready_spi};
      error_toggle_late <= error_toggle_spi;
      error_seen <= error_toggle_late;
    end
  end

  assign core_error = ready_spi && (ready_history == 3'b111) && (error_toggle_late != error_seen);

  // Core side

  // Register the status flags in clk_core before they cross, because both are decoded from
  // several registers and a decode can glitch into the synchroniser.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_idle_core <= 1'b1;
      display_active_core <= 1'b0;
    end else begin
      engine_idle_core <= engine_idle;
      display_active_core <= display_active;
    end
  end

  sync_2ff #(
    .WIDTH(4)
  ) u_spi_state_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d({write_gray, request_toggle, error_seen}),
    .q({write_gray_core, request_toggle_core, error_seen_core})
  );

  // Align with the SPI side after reset, then accept work three cycles later. The
  // pointer and toggle jumps must settle in clk_spi before ready is seen there.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 3'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle_count != 3'd5) begin
        settle_count <= settle_count + 3'd1;
      end
      core_ready <= settle_count == 3'd5;
    end
  end

  // Drain the FIFO, writes ahead of reads
  assign slot = read_pointer[0];
  assign fifo_empty = read_pointer == gray_to_binary(write_gray_core);
  assign drain = core_ready && !fifo_empty;
  assign drop = drain && entry_list[slot] && half_busy[entry_address[slot][8]];
  assign read_start = core_ready && fifo_empty && !read_busy && (request_toggle_core != response_toggle);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 2'd0;
      read_gray <= 2'd0;
      error_toggle <= 1'b0;
    end else if (settle_count == 3'd2) begin
      read_pointer <= gray_to_binary(write_gray_core);
      read_gray <= write_gray_core;
      error_toggle <= error_seen_core;
    end else begin
      if (drain) begin
        read_pointer <= read_pointer + 2'd1;
        read_gray <= binary_to_gray(read_pointer + 2'd1);
      end
      if (drop) begin
        error_toggle <= !error_toggle;
      end
    end
  end

  // Issue register and list accesses. The drained entry is read in the next cycle, which
  // is safe because the SPI side cannot see the freed entry for at least two spi_sck edges.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      host_list_write <= 1'b0;
      issue_slot <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      reg_write <= drain && !entry_list[slot];
      reg_read <= read_start;
      host_list_write <= drain && entry_list[slot] && !drop;
      if (drain) begin
        issue_slot <= slot;
        issue_read <= 1'b0;
      end else if (read_start) begin
        issue_read <= 1'b1;
      end
    end
  end

  assign reg_address = issue_read ? request_address : entry_address[issue_slot][7:0];
  assign reg_write_data = entry_data[issue_slot][31:0];
  assign host_list_address = entry_address[issue_slot];
  assign host_list_data = entry_data[issue_slot];

  // Return read data
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_busy <= 1'b0;
      response_toggle <= 1'b0;
    end else if (read_start) begin
      read_busy <= 1'b1;
    end else if (read_busy && reg_read_valid) begin
      read_busy <= 1'b0;
      response_toggle <= !response_toggle;
    end
  end

endmodule
