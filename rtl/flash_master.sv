// Quad-SPI flash master

module flash_master
  import granulite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_flash,
  input  logic        flash_rst_n,
  output logic        flash_enable,
  input  logic        flash_request,
  input  logic [23:0] flash_address,
  input  logic [5:0]  flash_length,
  output logic        flash_ready,
  output logic [7:0]  flash_data,
  output logic        flash_data_valid,
  output logic        flash_done,
  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic [3:0]  flash_io_out,
  output logic [3:0]  flash_io_oe,
  input  logic [3:0]  flash_io_in
);

  localparam logic [7:0] COMMAND_LAST = 8'd8;
  localparam logic [7:0] ADDRESS_LAST = 8'd16;
  localparam logic [7:0] FIRST_CAPTURE = 8'd22;

  logic busy;
  logic request_toggle;
  logic [23:0] address_hold;
  logic [5:0] length_hold;
  logic byte_seen;
  logic done_seen;
  logic done_pending;

  logic request_seen;
  logic [7:0] slot;
  logic [7:0] last_slot;
  logic [31:0] out_shift;
  logic [3:0] read_nibble;
  logic [3:0] high_nibble;
  logic [7:0] data_byte;
  logic byte_toggle;
  logic done_toggle;
  logic start;
  logic finishing;
  logic capture;
  logic selected;
  logic command_phase;
  logic quad_phase;

  assign flash_enable = busy;
  assign flash_ready = !busy;
  assign flash_sck = clk_flash;

  // Accept a read and hold its address and length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
      address_hold <= 24'd0;
      length_hold <= 6'd0;
    end else if (flash_request && !busy) begin
      busy <= 1'b1;
      request_toggle <= !request_toggle;
      address_hold <= flash_address;
      length_hold <= flash_length;
    end else if (done_pending) begin
      busy <= 1'b0;
    end
  end

  // Pass bytes and the end of the read to the core domain
  // The flash toggles are sampled without a synchronizer. clk_flash is clk divided by four, so the
  // crossing is a timed synchronous path, and each byte stays stable for two flash cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_seen <= 1'b0;
      done_seen <= 1'b0;
      done_pending <= 1'b0;
      flash_data <= 8'd0;
      flash_data_valid <= 1'b0;
      flash_done <= 1'b0;
    end else begin
      byte_seen <= byte_toggle;
      done_seen <= done_toggle;
      flash_data_valid <= (byte_toggle != byte_seen);
      done_pending <= (done_toggle != done_seen);
      flash_done <= done_pending;
      if (byte_toggle != byte_seen) begin
        flash_data <= data_byte;
      end
    end
  end

  // Decode the flash clock slot
  assign start = (slot == 8'd0) && (request_toggle != request_seen);
  assign finishing = (slot != 8'd0) && (slot == last_slot);
  assign capture = (slot >= FIRST_CAPTURE) && (slot <= last_slot);
  assign selected = (slot != 8'd0) && (slot < last_slot);
  assign command_phase = (slot != 8'd0) && (slot <= COMMAND_LAST);
  assign quad_phase = (slot > COMMAND_LAST) && (slot <= ADDRESS_LAST);

  // Count flash clocks and shift out command, address and mode
  always_ff @(posedge clk_flash or negedge flash_rst_n) begin
    if (!flash_rst_n) begin
      request_seen <= 1'b0;
      slot <= 8'd0;
      last_slot <= 8'd0;
      out_shift <= 32'd0;
    end else if (start) begin
      request_seen <= request_toggle;
      slot <= 8'd1;
      last_slot <= FIRST_CAPTURE - 8'd1 + {1'b0, length_hold, 1'b0};
      out_shift <= {FLASH_READ_QUAD, address_hold};
    end else if (finishing) begin
      slot <= 8'd0;
    end else if (slot != 8'd0) begin
      slot <= slot + 8'd1;
      if (slot <= COMMAND_LAST) begin
        out_shift <= {out_shift[30:0], 1'b0};
      end else begin
        out_shift <= {out_shift[27:0], 4'd0};
      end
    end
  end

  // Assemble bytes high nibble first
  always_ff @(posedge clk_flash or negedge flash_rst_n) begin
    if (!flash_rst_n) begin
      high_nibble <= 4'd0;
      data_byte <= 8'd0;
      byte_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (capture && !slot[0]) begin
        high_nibble <= read_nibble;
      end
      if (capture && slot[0]) begin
        data_byte <= {high_nibble, read_nibble};
        byte_toggle <= !byte_toggle;
      end
      if (finishing) begin
        done_toggle <= !done_toggle;
      end
    end
  end

  // Launch pad values on the falling edge
  always_ff @(negedge clk_flash or negedge flash_rst_n) begin
    if (!flash_rst_n) begin
      flash_cs_n <= 1'b1;
      flash_io_out <= 4'd0;
      flash_io_oe <= 4'd0;
    end else begin
      flash_cs_n <= !selected;
      // Drive io[3:2] high during the command so that WP# and HOLD# stay inactive
      if (command_phase) begin
        flash_io_out <= {3'b110, out_shift[31]};
        flash_io_oe <= 4'b1101;
      end else if (quad_phase) begin
        flash_io_out <= out_shift[31:28];
        flash_io_oe <= 4'b1111;
      end else begin
        flash_io_out <= 4'd0;
        flash_io_oe <= 4'd0;
      end
    end
  end

  // Capture read data
  // The flash launches each nibble on a falling flash_sck edge, and it is captured on the falling
  // clk_flash edge one full flash cycle later, because the pad and board round trip can exceed half a cycle.
  always_ff @(negedge clk_flash or negedge flash_rst_n) begin
    if (!flash_rst_n) begin
      read_nibble <= 4'd0;
    end else begin
      read_nibble <= flash_io_in;
    end
  end

endmodule
