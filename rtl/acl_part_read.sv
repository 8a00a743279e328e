// ============================================================================
// acl_part_read.sv : bank select and read register
// ============================================================================
module acl_part_read
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Macro outputs by bank
  input  logic [NODE_WORD-1:0]   bank0_word,
  input  logic [NODE_WORD-1:0]   bank1_word,

  // Stage A registers
  input  logic                   a_valid,
  input  logic [KEY_WIDTH-1:0]   a_key,
  input  logic [TAG_WIDTH-1:0]   a_tag,
  input  logic [EPOCH_WIDTH-1:0] a_epoch,
  input  logic [NODE_WIDTH-1:0]  a_node,
  input  logic                   a_done,
  input  logic [RULE_WIDTH-1:0]  a_rule,
  input  logic                   a_error,
  input  logic                   a_bank,
  input  logic                   a_read_command,

  // Read registers
  output logic                   rd_valid,
  output logic [KEY_WIDTH-1:0]   rd_key,
  output logic [TAG_WIDTH-1:0]   rd_tag,
  output logic [EPOCH_WIDTH-1:0] rd_epoch,
  output logic [NODE_WIDTH-1:0]  rd_node,
  output logic                   rd_done,
  output logic [RULE_WIDTH-1:0]  rd_rule,
  output logic                   rd_error,
  output logic                   rd_read_command,
  output logic [NODE_WORD-1:0]   rd_word
);

  logic word_load;

  assign word_load = (a_valid & ~a_done) | a_read_command;

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid        <= 1'b0;
      rd_read_command <= 1'b0;
    end else begin
      rd_valid        <= a_valid;
      rd_read_command <= a_read_command;
    end
  end

  // Key bundle
  always_ff @(posedge clk) begin
    if (a_valid) begin
      rd_key   <= a_key;
      rd_tag   <= a_tag;
      rd_epoch <= a_epoch;
      rd_node  <= a_node;
      rd_done  <= a_done;
      rd_rule  <= a_rule;
      rd_error <= a_error;
    end
  end

  // Bank mux into the read register
  always_ff @(posedge clk) begin
    if (word_load)
      rd_word <= a_bank ? bank1_word : bank0_word;
  end

endmodule
