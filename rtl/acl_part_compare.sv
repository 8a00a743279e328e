// ============================================================================
// acl_part_compare.sv : range counts, child address, east registers
// ============================================================================
module acl_part_compare
  import acl_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     rd_valid,

  // Node registers
  input  logic                     ec_valid,
  input  logic [KEY_WIDTH-1:0]     ec_key,
  input  logic [TAG_WIDTH-1:0]     ec_tag,
  input  logic [EPOCH_WIDTH-1:0]   ec_epoch,
  input  logic                     ec_done,
  input  logic [RULE_WIDTH-1:0]    ec_rule,
  input  logic                     ec_error,
  input  logic                     ec_fail,
  input  logic                     ec_leaf,
  input  logic [RULE_WIDTH-1:0]    ec_node_rule,
  input  logic [NODE_WIDTH-1:0]    ec_child_base,
  input  logic [NUM_BOUNDS-1:0]    ec_high_less_a,
  input  logic [NUM_BOUNDS-1:0]    ec_high_equal_a,
  input  logic [NUM_BOUNDS-1:0]    ec_low_less_equal_a,
  input  logic [NUM_BOUNDS-1:0]    ec_high_less_b,
  input  logic [NUM_BOUNDS-1:0]    ec_high_equal_b,
  input  logic [NUM_BOUNDS-1:0]    ec_low_less_equal_b,
  input  logic [2:0]               ec_shift,

  // East bundle
  output logic                     out_valid,
  output logic [KEY_WIDTH-1:0]     out_key,
  output logic [TAG_WIDTH-1:0]     out_tag,
  output logic [EPOCH_WIDTH-1:0]   out_epoch,
  output logic [NODE_WIDTH-1:0]    out_node,
  output logic                     out_done,
  output logic [RULE_WIDTH-1:0]    out_rule,
  output logic                     out_error,
  output logic                     out_wake
);

  // Balanced count of up to twelve flags
  function automatic logic [3:0] count_ones(logic [MAX_BOUNDS-1:0] flags);
    logic [1:0] triple [4];
    logic [2:0] pair [2];
    for (int group = 0; group < 4; group++)
      triple[group] = 2'(flags[3*group]) + 2'(flags[3*group+1]) + 2'(flags[3*group+2]);
    for (int group = 0; group < 2; group++)
      pair[group] = 3'(triple[2*group]) + 3'(triple[2*group+1]);
    count_ones = 4'(pair[0]) + 4'(pair[1]);
  endfunction

  // Boundary hits
  logic [NUM_BOUNDS-1:0] hit_a;
  logic [NUM_BOUNDS-1:0] hit_b;

  assign hit_a = ec_high_less_a | (ec_high_equal_a & ec_low_less_equal_a);
  assign hit_b = ec_high_less_b | (ec_high_equal_b & ec_low_less_equal_b);

  // Child address
  logic [3:0]            count_a;
  logic [3:0]            count_b;
  logic [NODE_WIDTH-1:0] child;

  assign count_a = count_ones(MAX_BOUNDS'(hit_a));
  assign count_b = count_ones(MAX_BOUNDS'(hit_b));
  assign child   = ec_child_base | (NODE_WIDTH'(count_a) << ec_shift) | NODE_WIDTH'(count_b);

  // Leaf and error merge
  logic                  done;
  logic                  error;
  logic [RULE_WIDTH-1:0] rule;

  assign done  = ec_done | ec_fail | ec_leaf;
  assign error = ec_error | ec_fail;
  assign rule  = ec_fail ? '0 : (ec_leaf ? ec_node_rule : ec_rule);

  // East valid and wake
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_wake  <= 1'b0;
    end else begin
      out_valid <= ec_valid;
      out_wake  <= rd_valid;
    end
  end

  // East bundle
  always_ff @(posedge clk) begin
    if (ec_valid) begin
      out_key   <= ec_key;
      out_tag   <= ec_tag;
      out_epoch <= ec_epoch;
      out_node  <= done ? '0 : child;
      out_done  <= done;
      out_rule  <= rule;
      out_error <= error;
    end
  end

endmodule
