// ============================================================================
// acl_part_alloc.sv : free and retired bitmaps, block allocator
// ============================================================================
module acl_part_alloc
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Operations
  input  logic                  alloc_start,
  input  logic                  retire,
  input  logic                  fold,
  input  logic [NODE_WIDTH-1:0] command_addr,
  input  logic [2:0]            command_size,

  // Allocation answer
  output logic                  alloc_answer,
  output logic [NODE_WIDTH-1:0] alloc_base,
  output logic                  alloc_fail,
  output logic                  busy,

  // Free check of the node read in stage A, registered with the read word
  input  logic                  check_load,
  input  logic [NODE_WIDTH-1:0] check_node,
  output logic                  node_free
);

  localparam int NODES  = 1 << NODE_WIDTH;
  localparam int GROUPS = NODES / 16;

  logic [NODES-1:0] free;
  logic [NODES-1:0] retired;

  // Index of the lowest set flag
  function automatic logic [4:0] lowest_index(logic [31:0] flags);
    logic [31:0] first;
    lowest_index = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      first[bit_index] = flags[bit_index] & ~|(flags & ((32'd1 << bit_index) - 32'd1));
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (first[bit_index])
        lowest_index = lowest_index | 5'(bit_index);
  endfunction

  // Aligned block of 2^size nodes around base
  function automatic logic [NODES-1:0] block_mask(logic [NODE_WIDTH-1:0] base, logic [2:0] size);
    logic [NODE_WIDTH-1:0] low;
    logic [31:0]           high_match;
    logic [15:0]           low_match;
    for (int bit_index = 0; bit_index < NODE_WIDTH; bit_index++)
      low[bit_index] = bit_index < int'(size);
    for (int high = 0; high < 32; high++)
      high_match[high] = &(~(5'(high) ^ base[8:4]) | low[8:4]);
    for (int low_index = 0; low_index < 16; low_index++)
      low_match[low_index] = &(~(4'(low_index) ^ base[3:0]) | low[3:0]);
    for (int node = 0; node < NODES; node++)
      block_mask[node] = high_match[node / 16] & low_match[node % 16];
  endfunction

  // Search stage 1: free blocks of the requested size, grouped by 16
  logic [NODES-1:0]       level_free [8];
  logic [NODES-1:0]       candidate;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][3:0] group_first;

  always_comb begin
    level_free[0] = free;
    for (int size = 1; size < 8; size++) begin
      level_free[size] = '0;
      for (int block = 0; block < NODES / 2; block++)
        if (block < (NODES >> size))
          level_free[size][block] = level_free[size-1][2*block] & level_free[size-1][2*block+1];
    end
  end

  always_comb begin
    candidate = '0;
    for (int size = 0; size < 8; size++)
      if (command_size == 3'(size))
        candidate = level_free[size];
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   = |candidate[16*group +: 16];
      group_first[group] = 4'(lowest_index({16'b0, candidate[16*group +: 16]}));
    end
  end

  logic                   search_valid;
  logic [GROUPS-1:0]      search_any;
  logic [GROUPS-1:0][3:0] search_first;
  logic [2:0]             search_size;

  always_ff @(posedge clk) begin
    if (reset)
      search_valid <= 1'b0;
    else
      search_valid <= alloc_start;
  end

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      search_any   <= group_any;
      search_first <= group_first;
      search_size  <= command_size;
    end
  end

  // Search stage 2: first group, block base
  logic [4:0]            first_group;
  logic [NODE_WIDTH-1:0] first_block;

  assign first_group = lowest_index(search_any);
  assign first_block = {first_group, search_first[first_group]};

  logic result_valid;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= search_valid;
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      alloc_base <= first_block << search_size;
      alloc_fail <= ~|search_any;
    end
  end

  assign alloc_answer = result_valid;
  assign busy         = search_valid | result_valid;

  // Bitmap update
  // ALLOC and RETIRE share one block decoder, because only one node operation is outstanding.
  logic                  alloc_clear;
  logic [NODE_WIDTH-1:0] block_base;
  logic [2:0]            block_size;
  logic [NODES-1:0]      block;

  assign alloc_clear = result_valid & ~alloc_fail;
  assign block_base  = result_valid ? alloc_base : command_addr;
  assign block_size  = result_valid ? search_size : command_size;
  assign block       = block_mask(block_base, block_size);

  logic [NODES-1:0] free_next;

  assign free_next = (free | ({NODES{fold}} & retired)) & ~({NODES{alloc_clear}} & block);

  always_ff @(posedge clk) begin
    if (reset)
      free <= '1;
    else if (fold | alloc_clear)
      free <= free_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      retired <= '0;
    else if (fold | retire)
      retired <= ({NODES{~fold}} & retired) | ({NODES{retire}} & block);
  end

  // Free check
  // The bit equals free_next at the node, so the check in EC sees exactly the
  // bitmap of its own cycle, including an update at the edge between. It is
  // formed from the node's own bits to keep the block decoder off the path.
  logic check_in_block;

  assign check_in_block = ((check_node ^ block_base) >> block_size) == '0;

  always_ff @(posedge clk) begin
    if (check_load)
      node_free <= (free[check_node] | (fold & retired[check_node])) & ~(alloc_clear & check_in_block);
  end

endmodule
