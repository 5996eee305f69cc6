// MBIST collar

module mbist_collar #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 64,
  parameter int DEPTH = 1024
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_active,
  input  logic [9:0] bist_address,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_polarity,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic macro_en,
  output logic macro_men,
  output logic macro_wen,
  output logic macro_ren,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [DATA_BITS-1:0] macro_data,
  output logic [DATA_BITS-1:0] macro_mask,
  input  logic [DATA_BITS-1:0] capture,
  output logic fail,
  output logic [9:0] fail_address
);

  logic in_range;
  logic active_reg;
  logic write_reg;
  logic read_reg;
  logic polarity_reg;
  logic expect_reg;
  logic [9:0] address_reg;
  logic access_read;
  logic access_expect;
  logic [9:0] access_address;
  logic capture_read;
  logic capture_expect;
  logic [9:0] capture_address;
  logic mismatch;

  assign in_range = (32'(bist_address) < DEPTH);

  // Register the broadcast bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_reg <= 1'b0;
      write_reg <= 1'b0;
      read_reg <= 1'b0;
      polarity_reg <= 1'b0;
      expect_reg <= 1'b0;
      address_reg <= '0;
    end else begin
      active_reg <= bist_active;
      write_reg <= bist_active && bist_write && in_range;
      read_reg <= bist_active && bist_read && in_range;
      polarity_reg <= bist_polarity;
      expect_reg <= bist_expect;
      address_reg <= bist_address;
    end
  end

  // Drive the macro BIST pins
  assign macro_en = active_reg;
  assign macro_men = write_reg || read_reg;
  assign macro_wen = write_reg;
  assign macro_ren = read_reg;
  assign macro_address = address_reg[ADDRESS_BITS-1:0];
  assign macro_data = {DATA_BITS{polarity_reg}};
  assign macro_mask = {DATA_BITS{1'b1}};

  // Track reads through macro access and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_expect <= 1'b0;
      access_address <= '0;
      capture_read <= 1'b0;
      capture_expect <= 1'b0;
      capture_address <= '0;
    end else begin
      access_read <= read_reg;
      access_expect <= expect_reg;
      access_address <= address_reg;
      capture_read <= access_read;
      capture_expect <= access_expect;
      capture_address <= access_address;
    end
  end

  assign mismatch = capture_read && (capture != {DATA_BITS{capture_expect}});

  // Compare and keep the first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (bist_clear) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= capture_address;
    end
  end

endmodule
