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
  input  logic [89:0] commit_old_chain,
  input  logic [3:0]  commit_old_count,
  input  logic [3:0]  commit_new_count
);

  localparam logic [10:0] POOL_CHUNKS = 11'd1016;
  localparam logic [10:0] BLANK_DEFICIT = 11'd900;

  // Chunk c is bit c % 32 of group c / 32, and chunks 0 to 7 are never free
  logic [31:0][31:0] free_map;
  logic [3:0]        free_link;
  logic [3:0]        free_remaining;

  // Deficit of one tile
  function automatic logic [10:0] tile_deficit(input logic [3:0] count);
    tile_deficit = (count >= 4'd4) ? 11'd0 : 11'(4'd4 - count);
  endfunction

  // Find the lowest free chunk
  logic [31:0]      group_any;
  logic [31:0][4:0] group_lowest;
  logic [9:0]       search_chunk;
  logic             search_found;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      group_any[group] = |free_map[group];
      group_lowest[group] = 5'd0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (free_map[group][bit_index]) begin
          group_lowest[group] = 5'(bit_index);
        end
      end
    end
    search_chunk = 10'd0;
    search_found = 1'b0;
    for (int group = 31; group >= 0; group--) begin
      if (group_any[group]) begin
        search_chunk = {5'(group), group_lowest[group]};
        search_found = 1'b1;
      end
    end
  end

  // Select the next link of the old chain. The tile store holds the chain from the commit
  // until the next commit, which comes far later than the nine cycles of freeing.
  logic [9:0] release_chunk;
  logic       release_now;

  always_comb begin
    release_chunk = 10'd0;
    for (int link = 0; link < 9; link++) begin
      if (free_link == 4'(link)) begin
        release_chunk = commit_old_chain[10 * link +: 10];
      end
    end
  end

  // Let a take go first and free the link a cycle later
  assign release_now = (free_remaining != 4'd0) && !pool_take;

  // Decode one map write, or every chunk at initialization
  logic        map_write;
  logic [9:0]  map_chunk;
  logic [31:0] set_group;
  logic [31:0] clear_group;
  logic [31:0] map_bit;

  assign map_write = pool_take || release_now;
  assign map_chunk = pool_take ? pool_next_chunk : release_chunk;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      set_group[index] = pool_initialize || (release_now && (map_chunk[9:5] == 5'(index)));
      clear_group[index] = !pool_initialize && pool_take && (map_chunk[9:5] == 5'(index));
      map_bit[index] = pool_initialize || (map_chunk[4:0] == 5'(index));
    end
  end

  // Set a released chunk and clear a taken one
  logic [31:0][31:0] map_next;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (group * 32 + bit_index >= 8) begin
          map_next[group][bit_index] = (free_map[group][bit_index] && !(clear_group[group] && map_bit[bit_index])) || (set_group[group] && map_bit[bit_index]);
        end else begin
          map_next[group][bit_index] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {{1016{1'b1}}, 8'd0};
    end else begin
      free_map <= map_next;
    end
  end

  // Counters and result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      free_link <= 4'd0;
      free_remaining <= 4'd0;
      pool_next_chunk <= 10'd0;
      pool_next_valid <= 1'b0;
      pool_error <= 1'b0;
    end else if (pool_initialize) begin
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      free_remaining <= 4'd0;
      pool_next_valid <= 1'b0;
    end else begin
      // Search again after every map change
      if (map_write) begin
        pool_next_valid <= 1'b0;
      end else begin
        pool_next_valid <= search_found;
        pool_next_chunk <= search_chunk;
      end

      if (pool_take && (!pool_next_valid || (pool_free_count == 11'd0))) begin
        pool_error <= 1'b1;
      end

      // Free the old chain one chunk a cycle
      if (release_now) begin
        free_link <= free_link + 4'd1;
        free_remaining <= free_remaining - 4'd1;
      end

      pool_free_count <= pool_free_count + {10'd0, release_now} - {10'd0, pool_take};

      if (commit_done) begin
        free_link <= 4'd0;
        free_remaining <= commit_old_count;
        pool_deficit <= pool_deficit - tile_deficit(commit_old_count) + tile_deficit(commit_new_count);
        if (free_remaining != 4'd0) begin
          pool_error <= 1'b1;
        end
      end
    end
  end

endmodule
