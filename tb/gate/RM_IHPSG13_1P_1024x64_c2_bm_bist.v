// Gate-level 1024x64 SRAM model

`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:1023];
  reg [63:0] read_data;

  // plant a stuck bit when +stuck_macro names this macro, numbered as in the register map
  string  instance_path;
  integer macro = -1;
  integer target;
  integer stuck_word = -1;
  integer stuck_bit = 0;
  reg     stuck_value = 1'b0;

  initial begin
    instance_path = $sformatf("%m");
    for (int i = 0; i + 7 < instance_path.len(); i++)
      if (instance_path.substr(i, i + 6) == "g_bank[")
        macro = instance_path[i + 7] - "0";
    if ($value$plusargs("stuck_macro=%d", target) && target == macro) begin
      stuck_word = 0;
      void'($value$plusargs("stuck_word=%d", stuck_word));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck_word < 0 || stuck_word >= 1024 || stuck_bit < 0 || stuck_bit >= 64) begin
        $display("sram model: bit %0d of word %0d lies outside macro %0d, nothing planted", stuck_bit, stuck_word, macro);
        stuck_word = -1;
      end else begin
        $display("sram model: bit %0d of word %0d stuck at %0d in macro %0d (%0s)", stuck_bit, stuck_word,
                 stuck_value, macro, instance_path);
      end
    end
  end

  function [63:0] stuck(input integer word, input [63:0] value);
    begin
      stuck = value;
      if (word == stuck_word)
        stuck[stuck_bit] = stuck_value;
    end
  endfunction

  // select functional or BIST pins
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  // access on the rising edge, read data holds otherwise
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= stuck(address, merged);
    end else if (enable && read) begin
      read_data <= stuck(address, memory[address]);
    end
  end

  // read data stays unknown until the first read, as in a powered-up macro
  assign A_DOUT = read_data;

endmodule
