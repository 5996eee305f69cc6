// Quad-SPI flash model

`timescale 1ns / 1ps

module flash_model (
  input  logic       sck,
  input  logic       cs_n,
  inout  wire  [3:0] io
);

  localparam int SIZE = 1 << 20;

  logic [7:0] memory [0:SIZE-1];
  logic [3:0] drive_data;
  logic       drive_enable;
  int         errors;

  assign io = drive_enable ? drive_data : 4'bz;

  initial begin
    drive_enable = 1'b0;
    drive_data = 4'h0;
    errors = 0;
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;
  end

  // Load the flash image, a missing file counts as an error
  task automatic load(string file_name);
    int handle;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("ERROR: flash image %s not found", file_name);
      errors++;
      return;
    end
    $fclose(handle);
    $readmemh(file_name, memory);
    $display("flash: loaded %s", file_name);
  endtask

  // release the bus when deselected
  always @(posedge cs_n)
    drive_enable <= 1'b0;

  // Serve 0xEB reads, data is launched 8 ns after a rising edge so it is captured one flash cycle later
  initial begin
    logic [7:0]  command;
    logic [23:0] address;
    logic [7:0]  mode;
    bit          aborted;
    forever begin
      @(negedge cs_n);
      aborted = 1'b0;
      command = 8'h00;
      address = 24'h0;
      mode = 8'h00;

      // shift command on io[0]
      for (int i = 0; i < 8 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) aborted = 1'b1;
        else command = {command[6:0], io[0]};
      end

      // shift address and mode, then dummy clocks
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
      for (int i = 0; i < 4 && !aborted; i++) begin
        @(posedge sck or posedge cs_n);
        if (cs_n) aborted = 1'b1;
      end

      if (aborted) begin
        $display("ERROR: flash transfer ended after command 0x%02h before data", command);
        errors++;
      end else if (command != 8'hEB || mode != 8'h00) begin
        $display("ERROR: flash command 0x%02h mode 0x%02h, expected 0xEB mode 0x00", command, mode);
        errors++;
      end else begin
        if (int'(address) >= SIZE) begin
          $display("ERROR: flash address 0x%06h beyond the model", address);
          errors++;
        end

        // stream nibbles until deselected
        for (int nibble = 0; !cs_n; nibble++) begin
          #8;
          if (cs_n) break;
          drive_data = nibble[0] ? memory[address[19:0]][3:0] : memory[address[19:0]][7:4];
          drive_enable = 1'b1;
          if (nibble[0]) address = address + 1;
          @(posedge sck or posedge cs_n);
        end
        drive_enable = 1'b0;
      end
    end
  end

endmodule
