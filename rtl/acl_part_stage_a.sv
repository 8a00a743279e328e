// ============================================================================
// acl_part_stage_a.sv : node memory request and stage A registers
// ============================================================================
module acl_part_stage_a
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // West bundle
  input  logic                   in_valid,
  input  logic [KEY_WIDTH-1:0]   in_key,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [EPOCH_WIDTH-1:0] in_epoch,
  input  logic [NODE_WIDTH-1:0]  in_node,
  input  logic                   in_done,
  input  logic [RULE_WIDTH-1:0]  in_rule,
  input  logic                   in_error,

  // Held node operation
  input  logic                   hold_access,
  input  logic                   hold_write,
  input  logic [NODE_WIDTH-1:0]  hold_addr,
  input  logic [NODE_WORD-1:0]   hold_data,
  output logic                   access_issue,

  // Node memory request
  output logic [1:0]             mem_enable,
  output logic                   mem_write,
  output logic [7:0]             mem_addr,
  output logic [NODE_WORD-1:0]   mem_wdata,

  // Stage A registers
  output logic                   a_valid,
  output logic [KEY_WIDTH-1:0]   a_key,
  output logic [TAG_WIDTH-1:0]   a_tag,
  output logic [EPOCH_WIDTH-1:0] a_epoch,
  output logic [NODE_WIDTH-1:0]  a_node,
  output logic                   a_done,
  output logic [RULE_WIDTH-1:0]  a_rule,
  output logic                   a_error,
  output logic                   a_bank,
  output logic                   a_read_command,
  output logic                   a_write_command
);

  logic key_read;
  logic mem_select;
  logic mem_bank;

  // Memory slot
  assign key_read     = in_valid & ~in_done;
  assign access_issue = hold_access & ~in_valid & ~reset;
  assign mem_select   = (key_read | access_issue) & ~reset;

  assign mem_addr      = in_valid ? in_node[7:0] : hold_addr[7:0];
  assign mem_bank      = in_valid ? in_node[8] : hold_addr[8];
  assign mem_enable[0] = mem_select & ~mem_bank;
  assign mem_enable[1] = mem_select & mem_bank;
  assign mem_write     = access_issue & hold_write;
  assign mem_wdata     = hold_data;

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid         <= 1'b0;
      a_read_command  <= 1'b0;
      a_write_command <= 1'b0;
    end else begin
      a_valid         <= in_valid;
      a_read_command  <= access_issue & ~hold_write;
      a_write_command <= access_issue & hold_write;
    end
  end

  // Key bundle
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_key   <= in_key;
      a_tag   <= in_tag;
      a_epoch <= in_epoch;
      a_node  <= in_node;
      a_done  <= in_done;
      a_rule  <= in_rule;
      a_error <= in_error;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_select)
      a_bank <= mem_bank;
  end

endmodule
