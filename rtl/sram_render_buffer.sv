// sram render buffer wrapper

module sram_render_buffer (
  input  logic clk,
  input  logic a_enable,
  input  logic [7:0] a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  input  logic b_enable,
  input  logic [7:0] b_address,
  output logic [31:0] b_read_data,
  input  logic a_bist_en,
  input  logic a_bist_men,
  input  logic a_bist_wen,
  input  logic [7:0] a_bist_address,
  input  logic [31:0] a_bist_data,
  input  logic [31:0] a_bist_mask,
  input  logic b_bist_en,
  input  logic b_bist_men,
  input  logic b_bist_ren,
  input  logic [7:0] b_bist_address
);

  logic [31:0] a_unused_dout;

  // Write on port A, read on port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(a_enable),
    .A_REN(1'b0),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_unused_dout),
    .A_BM(a_write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(a_bist_address),
    .A_BIST_DIN(a_bist_data),
    .A_BIST_BM(a_bist_mask),
    .B_CLK(clk),
    .B_MEN(b_enable),
    .B_WEN(1'b0),
    .B_REN(b_enable),
    .B_ADDR(b_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(b_bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_address),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
