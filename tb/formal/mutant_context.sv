// Mutant equivalence context

// Core reset low in the first cycle, and low for at least two cycles each time
module reset_hold #(
  parameter bit ASSUME = 1'b1
) (
  input clk,
  input rst_n
);

  reg [1:0] low_cycles = 2'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  always @* begin
    if (ASSUME) begin
      if ($initstate) assume (!rst_n);
      if (rst_n && low_cycles != 2'd0) assume (low_cycles >= 2'd2);
    end else begin
      if ($initstate) assert (!rst_n);
      if (rst_n && low_cycles != 2'd0) assert (low_cycles >= 2'd2);
    end
  end

endmodule

// Line encoder: no word before the first start after a reset
module start_before_word (
  input clk,
  input rst_n,
  input start,
  input word_valid,
  output reg started
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always @* assert (!word_valid || started);

endmodule

// Shift the decoder grants of the last four cycles
module grant_history (
  input            clk,
  input            rst_n,
  input            decoder_grant,
  output reg [3:0] granted
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 4'd0;
    end else begin
      granted <= {granted[2:0], decoder_grant};
    end
  end

endmodule

// Tile store: a decoder read returns four cycles after its grant, and only a request is granted
module store_read_order #(
  parameter bit ASSUME = 1'b1
) (
  input clk,
  input rst_n,
  input decoder_request,
  input decoder_grant,
  input decoder_read_valid
);

  wire [3:0] granted;

  grant_history history (.clk(clk), .rst_n(rst_n), .decoder_grant(decoder_grant), .granted(granted));

  always @* begin
    if (ASSUME) begin
      assume (decoder_read_valid == granted[3]);
      assume (!decoder_grant || decoder_request);
    end else begin
      assert (decoder_read_valid == granted[3]);
      assert (!decoder_grant || decoder_request);
    end
  end

endmodule

// Tile decoder: every read that returns in DECODE carries the chunk tag
module decode_read_tag #(
  parameter bit ASSUME = 1'b1
) (
  input [2:0] state,
  input decoder_read_valid,
  input chunk_read
);

  // DECODE in the tile decoder's state encoding
  localparam [2:0] DECODE = 3'd4;

  always @* begin
    if (ASSUME) begin
      assume (!(state == DECODE && decoder_read_valid) || chunk_read);
    end else begin
      assert (!(state == DECODE && decoder_read_valid) || chunk_read);
    end
  end

endmodule

// Drive the core reset within the reset_hold bounds
module reset_driver (
  input  clk,
  output rst_n
);

  wire request = $anyseq;
  reg  released = 1'b0;
  reg  [1:0] low_cycles = 2'd0;

  assign rst_n = released ? request : request && low_cycles >= 2'd2;

  always @(posedge clk) begin
    released <= rst_n;
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

endmodule

// Drive the tile store's grants and returns in store_read_order
module store_driver (
  input  clk,
  input  rst_n,
  input  decoder_request,
  output decoder_grant,
  output decoder_read_valid
);

  wire request = $anyseq;
  wire [3:0] granted;

  grant_history history (.clk(clk), .rst_n(rst_n), .decoder_grant(decoder_grant), .granted(granted));

  assign decoder_grant = request && decoder_request;
  assign decoder_read_valid = granted[3];

endmodule
