// Gate-level 512x64 SRAM model

`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] read_data;

  // select functional or BIST pins
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  // access on the rising edge, read data holds otherwise
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= merged;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // read data stays unknown until the first read, as in a powered-up macro
  assign A_DOUT = read_data;

endmodule
