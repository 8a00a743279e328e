// ============================================================================
// acl_part_spine.sv : node operation holding register and answers
// ============================================================================
module acl_part_spine
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [2:0]            level_id,

  // Spine command
  input  logic                  sp_cmd_valid,
  input  logic [2:0]            sp_cmd_op,
  input  logic [2:0]            sp_cmd_level,
  input  logic [NODE_WIDTH-1:0] sp_cmd_addr,
  input  logic [2:0]            sp_cmd_size,
  input  logic [NODE_WORD-1:0]  sp_cmd_data,

  // Held operation
  output logic                  hold_access,
  output logic                  hold_write,
  output logic [NODE_WIDTH-1:0] hold_addr,
  output logic [2:0]            hold_size,
  output logic [NODE_WORD-1:0]  hold_data,
  output logic                  alloc_start,
  output logic                  retire,
  output logic                  fold,
  input  logic                  access_issue,

  // Answer sources
  input  logic                  a_write_command,
  input  logic                  rd_read_command,
  input  logic [NODE_WORD-1:0]  rd_word,
  input  logic                  alloc_answer,
  input  logic [NODE_WIDTH-1:0] alloc_base,
  input  logic                  alloc_fail,
  input  logic                  lookup_corrected,

  // Spine answer
  output logic                  sp_rsp_valid,
  output logic [NODE_WORD-1:0]  sp_rsp_data,
  output logic                  sp_corrected,
  output logic                  busy
);

  // Command decode
  logic own_level;
  logic capture;

  assign own_level = sp_cmd_valid & (sp_cmd_level == level_id);
  assign capture   = own_level & ((sp_cmd_op == OP_WRITE) | (sp_cmd_op == OP_READ) | (sp_cmd_op == OP_ALLOC) | (sp_cmd_op == OP_RETIRE));

  // Holding register
  logic hold_valid;
  logic hold_read;
  logic hold_alloc;
  logic hold_retire;
  logic hold_release;

  assign hold_access  = hold_valid & (hold_write | hold_read);
  assign alloc_start  = hold_valid & hold_alloc & ~reset;
  assign retire       = hold_valid & hold_retire & ~reset;
  assign hold_release = access_issue | alloc_start | retire;

  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else if (capture)
      hold_valid <= 1'b1;
    else if (hold_release)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      hold_write  <= sp_cmd_op == OP_WRITE;
      hold_read   <= sp_cmd_op == OP_READ;
      hold_alloc  <= sp_cmd_op == OP_ALLOC;
      hold_retire <= sp_cmd_op == OP_RETIRE;
      hold_addr   <= sp_cmd_addr;
      hold_size   <= sp_cmd_size;
    end
  end

  // The data register loads on a WRITE to any level, which keeps the level
  // compare off its enable. Only one node operation is outstanding, so no
  // other WRITE can arrive while this level holds one.
  always_ff @(posedge clk) begin
    if (sp_cmd_valid && sp_cmd_op == OP_WRITE)
      hold_data <= sp_cmd_data;
  end

  // FOLD reaches every level
  always_ff @(posedge clk) begin
    if (reset)
      fold <= 1'b0;
    else
      fold <= sp_cmd_valid & (sp_cmd_op == OP_FOLD);
  end

  // Answers
  logic                 write_answer;
  logic                 read_answer;
  logic                 allocation_answer;
  logic                 answer;
  logic [NODE_WORD-1:0] answer_data;

  // The write answer comes from stage A, to keep in_valid off the answer register enables.
  assign write_answer      = a_write_command;
  assign read_answer       = rd_read_command & ~reset;
  assign allocation_answer = alloc_answer & ~reset;
  assign answer            = write_answer | read_answer | allocation_answer | retire;

  assign answer_data[NODE_WORD-1:NODE_WIDTH+1] = {(NODE_WORD-NODE_WIDTH-1){read_answer}} & rd_word[NODE_WORD-1:NODE_WIDTH+1];
  assign answer_data[NODE_WIDTH]              = (read_answer & rd_word[NODE_WIDTH]) | (allocation_answer & alloc_fail);
  assign answer_data[NODE_WIDTH-1:0]          = ({NODE_WIDTH{read_answer}} & rd_word[NODE_WIDTH-1:0]) | ({NODE_WIDTH{allocation_answer}} & alloc_base);

  always_ff @(posedge clk) begin
    if (reset) begin
      sp_rsp_valid <= 1'b0;
      sp_corrected <= 1'b0;
    end else begin
      sp_rsp_valid <= answer;
      sp_corrected <= lookup_corrected;
    end
  end

  // The answer qualifiers are low in reset, so the data register clears then.
  always_ff @(posedge clk) begin
    if (reset | answer | sp_rsp_valid)
      sp_rsp_data <= answer_data;
  end

  assign busy = hold_valid | fold | sp_rsp_valid | sp_corrected;

endmodule
