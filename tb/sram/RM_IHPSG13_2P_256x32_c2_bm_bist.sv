// Two-port 256x32 SRAM model

`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  int          macro;

  initial macro = granulite_tb_pkg::macro_number($sformatf("%m"));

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

  // Force this macro's stuck bit of the package on reads
  function automatic logic [31:0] stuck(int word, logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (macro >= 0 && granulite_tb_pkg::stuck_on[macro] && granulite_tb_pkg::stuck_address[macro] == word)
      result[granulite_tb_pkg::stuck_bit[macro][4:0]] = granulite_tb_pkg::stuck_value[macro];
    return result;
  endfunction

  // port A access
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= merged_a;
      if (read_a)
        read_data_a <= stuck(int'(address_a), merged_a);
    end else if (enable_a && read_a) begin
      read_data_a <= stuck(int'(address_a), memory[address_a]);
    end
  end

  // port B access
  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= merged_b;
      if (read_b)
        read_data_b <= stuck(int'(address_b), merged_b);
    end else if (enable_b && read_b) begin
      read_data_b <= stuck(int'(address_b), memory[address_b]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
