// Tile bank SRAM model

`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:1023];
  logic [63:0] read_data;
  int          macro;

  initial macro = granulite_tb_pkg::macro_number($sformatf("%m"));

  // Force this macro's stuck bit of the package on reads
  function automatic logic [63:0] stuck(int word, logic [63:0] value);
    logic [63:0] result;
    result = value;
    if (macro >= 0 && granulite_tb_pkg::stuck_on[macro] && granulite_tb_pkg::stuck_address[macro] == word)
      result[granulite_tb_pkg::stuck_bit[macro][5:0]] = granulite_tb_pkg::stuck_value[macro];
    return result;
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
      if (macro >= 0 && macro < 8)
        granulite_tb_pkg::bank_copy[macro][address] <= merged;
      if (read)
        read_data <= stuck(int'(address), merged);
    end else if (enable && read) begin
      read_data <= stuck(int'(address), memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
