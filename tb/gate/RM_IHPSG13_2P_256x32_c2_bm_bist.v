// Gate-level two-port 256x32 SRAM model

`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data_a;
  reg [31:0] read_data_b;

  // plant a stuck bit when +stuck_macro names this macro, numbered as in the register map
  string  instance_path;
  integer macro = -1;
  integer target;
  integer stuck_word = -1;
  integer stuck_bit = 0;
  reg     stuck_value = 1'b0;

  initial begin
    instance_path = $sformatf("%m");
    for (int i = 0; i + 9 < instance_path.len(); i++) begin
      if (instance_path.substr(i, i + 8) == "g_buffer[")
        macro = 9 + instance_path[i + 9] - "0";
      if (instance_path.substr(i, i + 16) == "u_scanout_decoder")
        macro = 11;
    end
    if ($value$plusargs("stuck_macro=%d", target) && target == macro) begin
      stuck_word = 0;
      void'($value$plusargs("stuck_word=%d", stuck_word));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck_word < 0 || stuck_word >= 256 || stuck_bit < 0 || stuck_bit >= 32) begin
        $display("sram model: bit %0d of word %0d lies outside macro %0d, nothing planted", stuck_bit, stuck_word, macro);
        stuck_word = -1;
      end else begin
        $display("sram model: bit %0d of word %0d stuck at %0d in macro %0d (%0s)", stuck_bit, stuck_word,
                 stuck_value, macro, instance_path);
      end
    end
  end

  function [31:0] stuck(input integer word, input [31:0] value);
    begin
      stuck = value;
      if (word == stuck_word)
        stuck[stuck_bit] = stuck_value;
    end
  endfunction

  // select port A pins
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // select port B pins
  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  wire [31:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);
  wire [31:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);

  // port A access
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= merged_a;
      if (read_a)
        read_data_a <= stuck(address_a, merged_a);
    end else if (enable_a && read_a) begin
      read_data_a <= stuck(address_a, memory[address_a]);
    end
  end

  // port B access
  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= merged_b;
      if (read_b)
        read_data_b <= stuck(address_b, merged_b);
    end else if (enable_b && read_b) begin
      read_data_b <= stuck(address_b, memory[address_b]);
    end
  end

  // read data stays unknown until the first read, as in a powered-up macro
  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
