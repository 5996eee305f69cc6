// Scanout bit reader
module scanout_reader
#(
  parameter int CONSUME_BITS = 6,
  parameter bit LINK_SKIP = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic [9:0]              load_chunk,
  input  logic [8:0]              load_offset,
  input  logic [7:0]              load_skip,
  input  logic                    enable,

  output logic                    request,
  output logic [9:0]              chunk,
  output logic [8:0]              offset,
  output logic [6:0]              fill,
  input  logic                    grant,
  input  logic                    arrive,
  input  logic [63:0]             placed,
  input  logic [9:0]              next_chunk,

  input  logic [CONSUME_BITS-1:0] consume,
  output logic [63:0]             window,
  output logic                    ready,
  output logic [9:0]              position_chunk,
  output logic [8:0]              position_offset
);

  // Offsets count chunk bits, so the payload runs from bit 10 to bit 511
  localparam int FIRST_BIT = 10;
  localparam int CHUNK_BITS = 512;
  localparam int PAYLOAD = CHUNK_BITS - FIRST_BIT;

  logic [63:0] window_q;
  logic [6:0]  fill_q;
  logic [9:0]  chunk_q;
  logic [9:0]  previous_q;
  logic [8:0]  offset_q;
  logic        link_q;
  logic        pending_q;
  logic        drop_q;
  logic        ended_q;

  assign window = window_q;
  assign chunk = chunk_q;
  assign offset = offset_q;
  assign fill = fill_q;
  // Hold the consumer off while a read arrives, so that the refill never waits on the bits consumed in that cycle
  assign ready = (fill_q >= 7'd32 || ended_q) && !link_q && !arrive;

  // Ask for more bits while the window runs low, or for the link past a skip, but never past the end of the chain
  assign request = enable && !pending_q && !ended_q && (link_q || fill_q < 7'd48);

  // Locate the first unread bit
  logic [9:0] unread;

  assign unread = 10'(offset_q) - 10'(fill_q);

  always_comb begin
    if (10'(offset_q) >= 10'(fill_q) + 10'(FIRST_BIT)) begin
      position_chunk = chunk_q;
      position_offset = 9'(unread);
    end else begin
      position_chunk = previous_q;
      position_offset = 9'(unread + 10'(PAYLOAD));
    end
  end

  // Append an arriving read behind the bits still kept
  logic [6:0]  room;
  logic [9:0]  available;
  logic [6:0]  added;
  logic        chunk_done;
  logic        taking;
  logic [9:0]  skip_end;

  assign taking = arrive && !drop_q;

  // Size an arriving read from the registered fill, which it keeps whole, so
  // that the consume path stays off the link and position registers
  assign room = 7'd64 - fill_q;
  assign available = 10'(CHUNK_BITS) - 10'(offset_q);
  assign chunk_done = 10'(room) >= available;
  assign added = chunk_done ? 7'(available) : room;
  assign skip_end = LINK_SKIP ? 10'(load_offset) + 10'(load_skip) : 10'(load_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      fill_q <= 7'd0;
      chunk_q <= 10'd0;
      previous_q <= 10'd0;
      offset_q <= 9'd0;
      link_q <= 1'b0;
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
        fill_q <= 7'd0;
        ended_q <= 1'b0;
        chunk_q <= load_chunk;
        // A skip past the chunk lands in the next one, whose number comes with the link read
        if (skip_end < 10'(CHUNK_BITS)) begin
          offset_q <= 9'(skip_end);
          link_q <= 1'b0;
        end else begin
          offset_q <= 9'(skip_end - 10'(PAYLOAD));
          link_q <= 1'b1;
        end
        if ((pending_q && !arrive) || grant) begin
          pending_q <= 1'b1;
          drop_q <= 1'b1;
        end
      end else if (taking && link_q) begin
        // Follow the link to the chunk of the landing bit
        previous_q <= chunk_q;
        chunk_q <= next_chunk;
        link_q <= 1'b0;
        ended_q <= next_chunk == 10'd0;
      end else if (taking) begin
        window_q <= window_q | placed;
        fill_q <= fill_q + added;
        if (chunk_done) begin
          previous_q <= chunk_q;
          chunk_q <= next_chunk;
          offset_q <= 9'(FIRST_BIT);
          ended_q <= next_chunk == 10'd0;
        end else begin
          offset_q <= offset_q + 9'(added);
        end
      end else begin
        window_q <= window_q >> consume;
        fill_q <= fill_q - 7'(consume);
      end
    end
  end

endmodule
