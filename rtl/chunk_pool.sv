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

  logic [1023:0] free_map;
  logic [89:0]   free_chain;
  logic [3:0]    free_remaining;
  logic [1:0]    settle_count;

  // Deficit of one tile
  function automatic logic [10:0] tile_deficit(input logic [3:0] count);
    tile_deficit = (count >= 4'd4) ? 11'd0 : 11'(4'd4 - count);
  endfunction

  // Search stage one: lowest free bit in each 32-bit group
  logic [31:0]    group_any;
  logic [31:0][4:0] group_lowest;
  logic [31:0]    group_any_reg;
  logic [31:0][4:0] group_lowest_reg;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      group_any[group] = |free_map[32 * group +: 32];
      group_lowest[group] = 5'd0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (free_map[32 * group + bit_index]) begin
          group_lowest[group] = 5'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any_reg <= group_any;
    group_lowest_reg <= group_lowest;
  end

  // Search stage two: lowest group
  logic [9:0] search_chunk;
  logic       search_found;

  always_comb begin
    search_chunk = 10'd0;
    search_found = 1'b0;
    for (int group = 31; group >= 0; group--) begin
      if (group_any_reg[group]) begin
        search_chunk = {5'(group), group_lowest_reg[group]};
        search_found = 1'b1;
      end
    end
  end

  // Map, counters and result
  logic [9:0] release_chunk;
  logic       release_now;

  assign release_now = (free_remaining != 4'd0);
  assign release_chunk = free_chain[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {{1016{1'b1}}, 8'd0};
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      free_chain <= '0;
      free_remaining <= 4'd0;
      settle_count <= 2'd1;
      pool_next_chunk <= 10'd0;
      pool_next_valid <= 1'b0;
      pool_error <= 1'b0;
    end else if (pool_initialize) begin
      free_map <= {{1016{1'b1}}, 8'd0};
      pool_free_count <= POOL_CHUNKS;
      pool_deficit <= BLANK_DEFICIT;
      free_remaining <= 4'd0;
      settle_count <= 2'd1;
      pool_next_valid <= 1'b0;
    end else begin
      // Restart the search after every map change
      if (pool_take || release_now) begin
        settle_count <= 2'd1;
        pool_next_valid <= 1'b0;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
        pool_next_valid <= 1'b0;
      end else begin
        pool_next_valid <= search_found;
        pool_next_chunk <= search_chunk;
      end

      if (pool_take) begin
        free_map[pool_next_chunk] <= 1'b0;
        if (!pool_next_valid || (pool_free_count == 11'd0)) begin
          pool_error <= 1'b1;
        end
      end

      // Free the old chain one chunk a cycle
      if (release_now) begin
        free_map[release_chunk] <= 1'b1;
        free_chain <= {10'd0, free_chain[89:10]};
        free_remaining <= free_remaining - 4'd1;
      end

      pool_free_count <= pool_free_count + {10'd0, release_now} - {10'd0, pool_take};

      if (commit_done) begin
        free_chain <= commit_old_chain;
        free_remaining <= commit_old_count;
        pool_deficit <= pool_deficit - tile_deficit(commit_old_count) + tile_deficit(commit_new_count);
        if (release_now) begin
          pool_error <= 1'b1;
        end
      end
    end
  end

endmodule
