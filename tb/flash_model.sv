// Quad-SPI flash model

`timescale 1ns / 1ps

module flash_model (
  input  logic       sck,
  input  logic       cs_n,
  inout  wire  [3:0] io
);

  localparam int SIZE = 1 << 20;

  // clock low to output valid, and output hold after the falling edge
  localparam real VALID_NS = 7.0;
  localparam real RELEASE_NS = 5.0;

  logic [7:0] memory [0:SIZE-1];
  logic [3:0] drive_data;
  logic       drive_enable;
  int         errors;
  bit         armed;
  int         reads;
  int         bytes_read;

  assign io = drive_enable ? drive_data : 4'bz;

  initial begin
    drive_enable = 1'b0;
    drive_data = 4'h0;
    errors = 0;
    armed = 1'b0;
    reads = 0;
    bytes_read = 0;
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;
  end

  function automatic void error(string message);
    $display("ERROR: flash: %s (at %0t)", message, $time);
    errors++;
  endfunction

  // Load the flash image, a missing file counts as an error
  task automatic load(string file_name);
    int handle;
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      error($sformatf("image %s not found", file_name));
      return;
    end
    $fclose(handle);
    $readmemh(file_name, memory);
    $display("flash: loaded %s", file_name);
  endtask

  // Check mode 0 at the chip select edges, once the chip has been reset
  always @(negedge cs_n)
    if (armed && sck !== 1'b0)
      error("flash_cs_n fell while flash_sck was high");

  always @(posedge cs_n)
    if (armed && sck !== 1'b0)
      error("flash_cs_n rose while flash_sck was high");

  // Serve 0xEB reads and drive each nibble after a falling edge until deselected
  initial begin
    logic [7:0]  command;
    logic [23:0] address;
    logic [7:0]  mode;
    bit          aborted;
    forever begin
      @(negedge cs_n);
      if (!armed)
        continue;
      aborted = 1'b0;
      command = 8'h00;
      address = 24'h0;
      mode = 8'h00;

      // Shift the command on io[0] with hold and write protect high. io[1] is the flash
      // output in single-bit mode, so the chip must leave it to the pullup.
      for (int i = 0; i < 8 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) begin
          aborted = 1'b1;
        end else begin
          command = {command[6:0], io[0]};
          if (io[3:1] !== 3'b111)
            error($sformatf("io[3:1] %b during the command, expected 111", io[3:1]));
        end
      end

      // shift address and mode, then the dummy clocks
      for (int i = 0; i < 6 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) aborted = 1'b1;
        else address = {address[19:0], io};
      end
      for (int i = 0; i < 2 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) aborted = 1'b1;
        else mode = {mode[3:0], io};
      end

      // the chip releases every line for the dummy clocks
      for (int i = 0; i < 4 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) aborted = 1'b1;
        else if (io !== 4'hF)
          error($sformatf("io %b in dummy clock %0d, expected released", io, i));
      end

      if (aborted) begin
        error($sformatf("transfer ended after command 0x%02h before its data", command));
      end else if (command != 8'hEB || mode != 8'h00) begin
        error($sformatf("command 0x%02h mode 0x%02h, expected 0xEB mode 0x00", command, mode));
      end else begin
        if (int'(address) >= SIZE)
          error($sformatf("address 0x%06h beyond the model", address));
        reads++;

        // stream nibbles, high nibble first
        for (int nibble = 0; !cs_n; nibble++) begin
          @(negedge sck or posedge cs_n);
          if (cs_n) break;
          #(VALID_NS);
          if (cs_n) break;
          drive_data = nibble[0] ? memory[address[19:0]][3:0] : memory[address[19:0]][7:4];
          drive_enable = 1'b1;
          if (nibble[0]) begin
            address = address + 1;
            bytes_read++;
          end
        end
      end
      if (!cs_n)
        @(posedge cs_n);
      #(RELEASE_NS);
      drive_enable = 1'b0;
    end
  end

endmodule
