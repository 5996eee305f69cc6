// Chunk pool
module chunk_pool (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pool_initialize,

  input  logic        pool_take,
  output logic [9:0]  pool_next_chunk,
  output logic        pool_next_valid,
  output logic [10:0] pool_free_count,
  output logic [10:0] pool_deficit,
  output logic        pool_error,

  input  logic        commit_done,
  input  logic [3:0]  commit_old_count,
  input  logic [3:0]  commit_new_count,

  input  logic        release_valid,
  input  logic [9:0]  release_chunk
);

  localparam logic [10:0] POOL_CHUNKS = 11'd1016;
  localparam logic [10:0] BLANK_DEFICIT = 11'd900;

  // Chunk c is bit c % 32 of group c / 32. The map holds a 1 for a used chunk, so it
  // resets to 0, and chunks 0 to 7 are always used.
  logic [31:0][31:0] used_map;

  // Deficit of one tile
  function automatic logic [10:0] tile_deficit(input logic [3:0] count);
    tile_deficit = (count >= 4'd4) ? 11'd0 : 11'(4'd4 - count);
  endfunction

  // Let a take go first and hold the freed chunk a cycle. Freed chunks arrive at least
  // five cycles apart, one tile-store read each, and takes are never in two cycles running.
  logic       release_held;
  logic [9:0] held_chunk;
  logic       release_now;
  logic [9:0] free_chunk;

  assign release_now = (release_valid || release_held) && !pool_take;
  assign free_chunk = release_held ? held_chunk : release_chunk;

  // Decode one map write, or every chunk at initialization
  logic        map_write;
  logic [9:0]  map_chunk;
  logic [31:0] release_group;
  logic [31:0] take_group;
  logic [31:0] map_bit;

  assign map_write = pool_take || release_now;
  assign map_chunk = pool_take ? pool_next_chunk : free_chunk;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      release_group[index] = pool_initialize || (release_now && (map_chunk[9:5] == 5'(index)));
      take_group[index] = !pool_initialize && pool_take && (map_chunk[9:5] == 5'(index));
      map_bit[index] = pool_initialize || (map_chunk[4:0] == 5'(index));
    end
  end

  // Mark a taken chunk used and a released one free
  logic [31:0][31:0] map_next;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (group * 32 + bit_index >= 8) begin
          map_next[group][bit_index] = (used_map[group][bit_index] && !(release_group[group] && map_bit[bit_index])) || (take_group[group] && map_bit[bit_index]);
        end else begin
          map_next[group][bit_index] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_map <= {{1016{1'b0}}, 8'hFF};
    end else begin
      used_map <= map_next;
    end
  end

  // Find the lowest group with a free chunk
  logic [4:0] group_lowest;
  logic       group_found;

  always_comb begin
    group_lowest = 5'd0;
    group_found = 1'b0;
    for (int group = 31; group >= 0; group--) begin
      if (!(&used_map[group])) begin
        group_lowest = 5'(group);
        group_found = 1'b1;
      end
    end
  end

  // Find the lowest free chunk of that group a cycle later
  logic [4:0]  search_group;
  logic        search_ready;
  logic [31:0] search_row;
  logic [4:0]  row_lowest;
  logic        row_found;

  always_comb begin
    search_row = '0;
    for (int group = 0; group < 32; group++) begin
      if (search_group == 5'(group)) begin
        search_row = search_row | used_map[group];
      end
    end
  end

  always_comb begin
    row_lowest = 5'd0;
    row_found = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (!search_row[bit_index]) begin
        row_lowest = 5'(bit_index);
        row_found = 1'b1;
      end
    end
  end

  // Counters and offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      release_held <= 1'b0;
      held_chunk <= 10'd0;
      search_group <= 5'd0;
      search_ready <= 1'b0;
      pool_next_chunk <= 10'd0;
      pool_next_valid <= 1'b0;
      pool_error <= 1'b0;
    end else if (pool_initialize) begin
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      release_held <= 1'b0;
      search_ready <= 1'b0;
      pool_next_valid <= 1'b0;
    end else begin
      // Search again after every map change, which withdraws the offer for two cycles
      search_group <= group_lowest;
      search_ready <= !map_write && group_found;
      if (map_write) begin
        pool_next_valid <= 1'b0;
      end else begin
        pool_next_valid <= search_ready && row_found;
        pool_next_chunk <= {search_group, row_lowest};
      end

      if (pool_take && (!pool_next_valid || (pool_free_count == 11'd0))) begin
        pool_error <= 1'b1;
      end

      // Hold a freed chunk behind a take, and flag one that would be lost
      release_held <= (release_valid || release_held) && pool_take;
      if (release_valid) begin
        held_chunk <= release_chunk;
      end
      if (release_valid && release_held) begin
        pool_error <= 1'b1;
      end

      pool_free_count <= pool_free_count + {10'd0, release_now} - {10'd0, pool_take};

      if (commit_done) begin
        pool_deficit <= pool_deficit - tile_deficit(commit_old_count) + tile_deficit(commit_new_count);
      end
    end
  end

endmodule
