// Scanout bit reader
module scanout_reader
#(
  parameter int WIDTH = 64,
  parameter bit LINK_SKIP = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load,
  input  logic [9:0]       load_chunk,
  input  logic [8:0]       load_offset,
  input  logic [7:0]       load_skip,
  input  logic             enable,

  output logic             request,
  output logic [9:0]       chunk,
  output logic [8:0]       offset,
  input  logic             grant,
  input  logic             arrive,
  input  logic [WIDTH-1:0] fetched,
  input  logic [9:0]       next_chunk,

  input  logic [5:0]       consume,
  output logic [WIDTH-1:0] window,
  output logic             ready,
  output logic [9:0]       position_chunk,
  output logic [8:0]       position_offset
);

  localparam int PAYLOAD = 502;

  logic [WIDTH-1:0] window_q;
  logic [7:0]       fill_q;
  logic [9:0]       chunk_q;
  logic [9:0]       previous_q;
  logic [8:0]       offset_q;
  logic [7:0]       skip_q;
  logic             pending_q;
  logic             drop_q;
  logic             ended_q;

  assign window = window_q;
  assign chunk = chunk_q;
  assign offset = offset_q;
  // Hold the consumer off while a read arrives, so that the refill never waits on the bits consumed in that cycle
  assign ready = (fill_q >= 8'd32 || ended_q) && skip_q == 8'd0 && !arrive;

  // Ask for more bits while the window runs low, or for the link past a skip, but never past the end of the chain
  assign request = enable && !pending_q && !ended_q && (skip_q != 8'd0 || fill_q < 8'(WIDTH - 16));

  // Locate the first unread bit
  always_comb begin
    if (10'(offset_q) >= 10'(fill_q)) begin
      position_chunk = chunk_q;
      position_offset = 9'(10'(offset_q) - 10'(fill_q));
    end else begin
      position_chunk = previous_q;
      position_offset = 9'(10'(PAYLOAD) + 10'(offset_q) - 10'(fill_q));
    end
  end

  // Append an arriving read behind the bits still kept
  logic [7:0]       kept;
  logic [9:0]       room;
  logic [9:0]       available;
  logic [9:0]       added;
  logic             chunk_done;
  logic [WIDTH-1:0] shifted;
  logic             taking;
  logic [9:0]       skip_end;

  assign taking = arrive && !drop_q;
  assign kept = fill_q - 8'(consume);
  assign shifted = window_q >> consume;

  // Size an arriving read from the registered fill, which it keeps whole, so
  // that the consume path stays off the link and position registers
  assign room = 10'(WIDTH) - 10'(fill_q);
  assign available = 10'(PAYLOAD) - 10'(offset_q);
  assign chunk_done = room >= available;
  assign added = chunk_done ? available : room;
  assign skip_end = 10'(load_offset) + 10'(load_skip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      fill_q <= 8'd0;
      chunk_q <= 10'd0;
      previous_q <= 10'd0;
      offset_q <= 9'd0;
      skip_q <= 8'd0;
      pending_q <= 1'b0;
      drop_q <= 1'b0;
      ended_q <= 1'b0;
    end else begin
      if (grant) begin
        pending_q <= 1'b1;
      end
      if (arrive) begin
        pending_q <= 1'b0;
        drop_q <= 1'b0;
      end

      if (load) begin
        // A read still in flight belongs to the old position, so drop it
        window_q <= '0;
        fill_q <= 8'd0;
        ended_q <= 1'b0;
        chunk_q <= load_chunk;
        if (skip_end < 10'(PAYLOAD)) begin
          offset_q <= 9'(skip_end);
          skip_q <= 8'd0;
        end else begin
          offset_q <= load_offset;
          skip_q <= LINK_SKIP ? load_skip : 8'd0;
        end
        if ((pending_q && !arrive) || grant) begin
          pending_q <= 1'b1;
          drop_q <= 1'b1;
        end
      end else if (taking && skip_q != 8'd0) begin
        // Follow the link and land past the skipped bits
        previous_q <= chunk_q;
        chunk_q <= next_chunk;
        offset_q <= 9'(10'(offset_q) + 10'(skip_q) - 10'(PAYLOAD));
        skip_q <= 8'd0;
        ended_q <= next_chunk == 10'd0;
      end else if (taking) begin
        window_q <= window_q | (fetched << fill_q);
        fill_q <= 8'(10'(fill_q) + added);
        if (chunk_done) begin
          previous_q <= chunk_q;
          chunk_q <= next_chunk;
          offset_q <= 9'd0;
          ended_q <= next_chunk == 10'd0;
        end else begin
          offset_q <= 9'(10'(offset_q) + added);
        end
      end else begin
        window_q <= shifted;
        fill_q <= kept;
      end
    end
  end

endmodule
