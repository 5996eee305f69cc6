// Display list memory

module display_list (
  input  logic clk,
  input  logic rst_n,
  input  logic host_list_write,
  input  logic [8:0] host_list_address,
  input  logic [63:0] host_list_data,
  input  logic mark_list_request,
  input  logic [8:0] mark_list_address,
  output logic mark_list_grant,
  output logic mark_list_valid,
  input  logic render_list_request,
  input  logic [8:0] render_list_address,
  output logic render_list_grant,
  output logic render_list_valid,
  output logic [63:0] list_read_data,
  input  logic bist_active,
  input  logic [9:0] bist_address,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_polarity,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail,
  output logic [9:0] bist_fail_address
);

  logic macro_enable;
  logic macro_read;
  logic [8:0] macro_address;
  logic [63:0] macro_read_data;
  logic [63:0] capture_reg;
  logic mark_pending;
  logic render_pending;
  logic macro_bist_en;
  logic macro_bist_men;
  logic macro_bist_wen;
  logic macro_bist_ren;
  logic [8:0] macro_bist_address;
  logic [63:0] macro_bist_data;
  logic [63:0] macro_bist_mask;

  // Arbitrate host write, render and mark
  assign render_list_grant = render_list_request && !host_list_write && !bist_active;
  assign mark_list_grant = mark_list_request && !render_list_request && !host_list_write && !bist_active;
  assign macro_read = render_list_grant || mark_list_grant;
  assign macro_enable = host_list_write || macro_read;

  always_comb begin
    if (host_list_write) begin
      macro_address = host_list_address;
    end else if (render_list_request) begin
      macro_address = render_list_address;
    end else begin
      macro_address = mark_list_address;
    end
  end

  sram_display_list u_sram (
    .clk(clk),
    .enable(macro_enable),
    .write(host_list_write),
    .read(macro_read),
    .address(macro_address),
    .write_data(host_list_data),
    .write_mask({64{1'b1}}),
    .read_data(macro_read_data),
    .bist_en(macro_bist_en),
    .bist_men(macro_bist_men),
    .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren),
    .bist_address(macro_bist_address),
    .bist_data(macro_bist_data),
    .bist_mask(macro_bist_mask)
  );

  // Capture macro data on every edge
  always_ff @(posedge clk) begin
    capture_reg <= macro_read_data;
  end

  assign list_read_data = capture_reg;

  // Delay grants to the valid strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      render_pending <= 1'b0;
      mark_list_valid <= 1'b0;
      render_list_valid <= 1'b0;
    end else begin
      mark_pending <= mark_list_grant;
      render_pending <= render_list_grant;
      mark_list_valid <= mark_pending;
      render_list_valid <= render_pending;
    end
  end

  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(64),
    .DEPTH(512)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_active(bist_active),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_polarity(bist_polarity),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .macro_en(macro_bist_en),
    .macro_men(macro_bist_men),
    .macro_wen(macro_bist_wen),
    .macro_ren(macro_bist_ren),
    .macro_address(macro_bist_address),
    .macro_data(macro_bist_data),
    .macro_mask(macro_bist_mask),
    .capture(capture_reg),
    .fail(bist_fail),
    .fail_address(bist_fail_address)
  );

endmodule
