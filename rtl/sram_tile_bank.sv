// sram tile bank wrapper

module sram_tile_bank (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [9:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [9:0] bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

endmodule
