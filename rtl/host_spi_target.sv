// Host quad SPI target

module host_spi_target
  import granulite_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cs_n,
  input  logic test_mode,
  input  logic [3:0] io_in,
  output logic [3:0] io_out,
  output logic [3:0] io_oe,
  output logic write_push,
  output logic write_list,
  output logic [8:0] write_address,
  output logic [63:0] write_data,
  input  logic write_full,
  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_ready,
  input  logic [31:0] read_data,
  input  logic core_in_reset,
  input  logic core_error,
  input  logic [1:0] status_half_busy,
  input  logic status_engine_idle,
  input  logic status_display_active
);

  logic transfer_rst_n;
  logic [4:0] edge_count;
  logic [7:0] opcode;
  logic [59:0] shift_in;
  logic [63:0] word_in;
  logic list_active;
  logic [3:0] list_nibble;
  logic [8:0] list_address;
  logic register_done;
  logic write_done;
  logic write_refused;
  logic read_address_done;
  logic read_refused;
  logic reply_read;
  logic reply_status;
  logic reply_end;
  logic read_good;
  logic [31:0] reply_word;
  logic [7:0] status_byte;
  logic [27:0] reply_shift;
  logic driving;
  logic error_flag;
  logic error_event;

  // Clear the transfer state while cs_n is high, because spi_sck is idle then
  // Keep the transfer registers out of reset in test mode, so that scan shifts them whatever spi_cs_n does
  assign transfer_rst_n = rst_n && (!cs_n || test_mode);

  // Shift in nibbles
  assign word_in = {shift_in, io_in};

  always_ff @(posedge clk) begin
    shift_in <= word_in[59:0];
  end

  // Count edges and take the opcode
  always_ff @(posedge clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      edge_count <= 5'd0;
    end else if (edge_count != 5'd31) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      opcode <= 8'd0;
    end else if (edge_count == 5'd1) begin
      opcode <= word_in[7:0];
    end
  end

  // Step through list words
  always_ff @(posedge clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      list_active <= 1'b0;
      list_nibble <= 4'd0;
      list_address <= 9'd0;
    end else if (opcode == SPI_WRITE_LIST && edge_count == 5'd5) begin
      list_active <= 1'b1;
      list_address <= word_in[8:0];
    end else if (list_active) begin
      list_nibble <= list_nibble + 4'd1;
      if (list_nibble == 4'd15) begin
        list_address <= list_address + 9'd1;
      end
    end
  end

  // Push writes on their last nibble
  assign register_done = opcode == SPI_WRITE_REG && edge_count == 5'd11;
  assign write_done = register_done || (list_active && list_nibble == 4'd15);
  assign write_refused = write_done && (core_in_reset || write_full);
  assign write_push = write_done && !core_in_reset && !write_full;
  assign write_list = list_active;
  assign write_address = list_active ? list_address : {1'b0, word_in[39:32]};
  assign write_data = list_active ? word_in : {32'd0, word_in[31:0]};

  // Request a register read on its last address nibble
  assign read_address_done = opcode == SPI_READ_REG && edge_count == 5'd3;
  assign read_request = read_address_done && !core_in_reset;
  assign read_address = word_in[7:0];

  always_ff @(posedge clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      read_refused <= 1'b0;
    end else if (read_address_done && core_in_reset) begin
      read_refused <= 1'b1;
    end
  end

  // Launch replies one edge ahead of the host's sampling edge
  assign reply_read = opcode == SPI_READ_REG && edge_count == 5'd11;
  assign reply_status = opcode == SPI_READ_STATUS && edge_count == 5'd3;
  assign reply_end = (opcode == SPI_READ_REG && edge_count == 5'd19) || (opcode == SPI_READ_STATUS && edge_count == 5'd5);
  assign read_good = read_ready && !read_refused && !core_in_reset;
  assign reply_word = read_good ? read_data : 32'd0;
  assign status_byte = {2'b00, status_display_active, core_in_reset, error_flag || core_error, status_engine_idle, status_half_busy};

  always_ff @(posedge clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      driving <= 1'b0;
      io_out <= 4'd0;
      reply_shift <= 28'd0;
    end else if (reply_read) begin
      driving <= 1'b1;
      io_out <= reply_word[31:28];
      reply_shift <= reply_word[27:0];
    end else if (reply_status) begin
      driving <= 1'b1;
      io_out <= status_byte[7:4];
      reply_shift <= {status_byte[3:0], 24'd0};
    end else if (reply_end) begin
      driving <= 1'b0;
    end else begin
      io_out <= reply_shift[27:24];
      reply_shift <= {reply_shift[23:0], 4'd0};
    end
  end

  assign io_oe = {4{driving}};

  // Keep the error bit until a status read takes it
  assign error_event = core_error || write_refused || (read_address_done && core_in_reset) || (reply_read && !read_good);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (reply_status) begin
      error_flag <= 1'b0;
    end else if (error_event) begin
      error_flag <= 1'b1;
    end
  end

endmodule
