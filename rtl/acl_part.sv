// ============================================================================
// acl_part.sv : one tree level of the ACL tree-walk engine
// ============================================================================
module acl_part
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             level_id,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out,

  // West bundle
  input  logic                   in_valid,
  input  logic [KEY_WIDTH-1:0]   in_key,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [EPOCH_WIDTH-1:0] in_epoch,
  input  logic [NODE_WIDTH-1:0]  in_node,
  input  logic                   in_done,
  input  logic [RULE_WIDTH-1:0]  in_rule,
  input  logic                   in_error,
  input  logic                   in_wake,

  // East bundle
  output logic                   out_valid,
  output logic [KEY_WIDTH-1:0]   out_key,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic [EPOCH_WIDTH-1:0] out_epoch,
  output logic [NODE_WIDTH-1:0]  out_node,
  output logic                   out_done,
  output logic [RULE_WIDTH-1:0]  out_rule,
  output logic                   out_error,
  output logic                   out_wake,

  // Spine
  input  logic                   sp_wake,
  input  logic                   sp_cmd_valid,
  input  logic [2:0]             sp_cmd_op,
  input  logic [2:0]             sp_cmd_level,
  input  logic [NODE_WIDTH-1:0]  sp_cmd_addr,
  input  logic [2:0]             sp_cmd_size,
  input  logic [NODE_WORD-1:0]   sp_cmd_data,
  output logic                   sp_rsp_valid,
  output logic [NODE_WORD-1:0]   sp_rsp_data,
  output logic                   sp_corrected
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ==========================================================================
  // Reset stage and root clock gate
  // ==========================================================================
  logic rst_q;
  logic reset;
  logic activity;
  logic gated_clk;

  always_ff @(posedge clk)
    rst_q <= ~rst_n;

  assign reset = scan_mode ? ~rst_n : rst_q;

  acl_part_root_gate u_root_gate (
    .clk       (clk),
    .reset     (reset),
    .activity  (activity),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Stage A
  // ==========================================================================
  logic                   hold_access;
  logic                   hold_write;
  logic [NODE_WIDTH-1:0]  hold_addr;
  logic [2:0]             hold_size;
  logic [NODE_WORD-1:0]   hold_data;
  logic                   access_issue;

  logic [1:0]             mem_enable;
  logic                   mem_write;
  logic [7:0]             mem_addr;
  logic [NODE_WORD-1:0]   mem_wdata;

  logic                   a_valid;
  logic [KEY_WIDTH-1:0]   a_key;
  logic [TAG_WIDTH-1:0]   a_tag;
  logic [EPOCH_WIDTH-1:0] a_epoch;
  logic [NODE_WIDTH-1:0]  a_node;
  logic                   a_done;
  logic [RULE_WIDTH-1:0]  a_rule;
  logic                   a_error;
  logic                   a_bank;
  logic                   a_read_command;
  logic                   a_write_command;

  acl_part_stage_a u_stage_a (
    .clk             (gated_clk),
    .reset           (reset),
    .in_valid        (in_valid),
    .in_key          (in_key),
    .in_tag          (in_tag),
    .in_epoch        (in_epoch),
    .in_node         (in_node),
    .in_done         (in_done),
    .in_rule         (in_rule),
    .in_error        (in_error),
    .hold_access     (hold_access),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_data       (hold_data),
    .access_issue    (access_issue),
    .mem_enable      (mem_enable),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .a_valid         (a_valid),
    .a_key           (a_key),
    .a_tag           (a_tag),
    .a_epoch         (a_epoch),
    .a_node          (a_node),
    .a_done          (a_done),
    .a_rule          (a_rule),
    .a_error         (a_error),
    .a_bank          (a_bank),
    .a_read_command  (a_read_command),
    .a_write_command (a_write_command)
  );

  logic a_lookup;

  assign a_lookup = a_valid & ~a_done;

  // ==========================================================================
  // Node memory: two address banks by two width halves
  // ==========================================================================
  logic [NODE_WORD-1:0] bank0_word;
  logic [NODE_WORD-1:0] bank1_word;

  acl_sram u_bank0_half0 (
    .clk    (gated_clk),
    .enable (mem_enable[0]),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[HALF_WORD-1:0]),
    .rdata  (bank0_word[HALF_WORD-1:0])
  );

  acl_sram u_bank1_half0 (
    .clk    (gated_clk),
    .enable (mem_enable[1]),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[HALF_WORD-1:0]),
    .rdata  (bank1_word[HALF_WORD-1:0])
  );

  acl_sram u_bank0_half1 (
    .clk    (gated_clk),
    .enable (mem_enable[0]),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[NODE_WORD-1:HALF_WORD]),
    .rdata  (bank0_word[NODE_WORD-1:HALF_WORD])
  );

  acl_sram u_bank1_half1 (
    .clk    (gated_clk),
    .enable (mem_enable[1]),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[NODE_WORD-1:HALF_WORD]),
    .rdata  (bank1_word[NODE_WORD-1:HALF_WORD])
  );

  // ==========================================================================
  // RD: bank mux and read register
  // ==========================================================================
  logic                   rd_valid;
  logic [KEY_WIDTH-1:0]   rd_key;
  logic [TAG_WIDTH-1:0]   rd_tag;
  logic [EPOCH_WIDTH-1:0] rd_epoch;
  logic                   rd_done;
  logic [RULE_WIDTH-1:0]  rd_rule;
  logic                   rd_error;
  logic                   rd_read_command;
  logic [NODE_WORD-1:0]   rd_word;
  logic [13:0]            rd_syndrome;
  logic [1:0]             rd_parity;

  acl_part_read u_read (
    .clk             (gated_clk),
    .reset           (reset),
    .bank0_word      (bank0_word),
    .bank1_word      (bank1_word),
    .a_valid         (a_valid),
    .a_key           (a_key),
    .a_tag           (a_tag),
    .a_epoch         (a_epoch),
    .a_done          (a_done),
    .a_rule          (a_rule),
    .a_error         (a_error),
    .a_bank          (a_bank),
    .a_read_command  (a_read_command),
    .rd_valid        (rd_valid),
    .rd_key          (rd_key),
    .rd_tag          (rd_tag),
    .rd_epoch        (rd_epoch),
    .rd_done         (rd_done),
    .rd_rule         (rd_rule),
    .rd_error        (rd_error),
    .rd_read_command (rd_read_command),
    .rd_word         (rd_word),
    .rd_syndrome     (rd_syndrome),
    .rd_parity       (rd_parity)
  );

  // ==========================================================================
  // EC: correct, check and compare
  // ==========================================================================
  logic [NODE_DATA-1:0]     rd_data;

  assign rd_data = {rd_word[HALF_WORD +: HALF_DATA], rd_word[0 +: HALF_DATA]};

  logic                     node_free;
  logic                     lookup_corrected;

  logic                     ec_valid;
  logic [KEY_WIDTH-1:0]     ec_key;
  logic [TAG_WIDTH-1:0]     ec_tag;
  logic [EPOCH_WIDTH-1:0]   ec_epoch;
  logic                     ec_done;
  logic [RULE_WIDTH-1:0]    ec_rule;
  logic                     ec_error;
  logic                     ec_fail;
  logic                     ec_leaf;
  logic [RULE_WIDTH-1:0]    ec_node_rule;
  logic [NODE_WIDTH-1:0]    ec_child_base;
  logic [NUM_BOUNDS-1:0]    ec_high_less_a;
  logic [NUM_BOUNDS-1:0]    ec_high_equal_a;
  logic [NUM_BOUNDS-1:0]    ec_low_less_equal_a;
  logic [NUM_BOUNDS-1:0]    ec_high_less_b;
  logic [NUM_BOUNDS-1:0]    ec_high_equal_b;
  logic [NUM_BOUNDS-1:0]    ec_low_less_equal_b;
  logic [2:0]               ec_shift;

  acl_part_correct u_correct (
    .clk                 (gated_clk),
    .reset               (reset),
    .rd_valid            (rd_valid),
    .rd_key              (rd_key),
    .rd_tag              (rd_tag),
    .rd_epoch            (rd_epoch),
    .rd_done             (rd_done),
    .rd_rule             (rd_rule),
    .rd_error            (rd_error),
    .rd_data             (rd_data),
    .rd_syndrome         (rd_syndrome),
    .rd_parity           (rd_parity),
    .node_free           (node_free),
    .lookup_corrected    (lookup_corrected),
    .ec_valid            (ec_valid),
    .ec_key              (ec_key),
    .ec_tag              (ec_tag),
    .ec_epoch            (ec_epoch),
    .ec_done             (ec_done),
    .ec_rule             (ec_rule),
    .ec_error            (ec_error),
    .ec_fail             (ec_fail),
    .ec_leaf             (ec_leaf),
    .ec_node_rule        (ec_node_rule),
    .ec_child_base       (ec_child_base),
    .ec_high_less_a      (ec_high_less_a),
    .ec_high_equal_a     (ec_high_equal_a),
    .ec_low_less_equal_a (ec_low_less_equal_a),
    .ec_high_less_b      (ec_high_less_b),
    .ec_high_equal_b     (ec_high_equal_b),
    .ec_low_less_equal_b (ec_low_less_equal_b),
    .ec_shift            (ec_shift)
  );

  // ==========================================================================
  // CN: range counts, child address and east registers
  // ==========================================================================
  acl_part_compare u_compare (
    .clk                 (gated_clk),
    .reset               (reset),
    .rd_valid            (rd_valid),
    .ec_valid            (ec_valid),
    .ec_key              (ec_key),
    .ec_tag              (ec_tag),
    .ec_epoch            (ec_epoch),
    .ec_done             (ec_done),
    .ec_rule             (ec_rule),
    .ec_error            (ec_error),
    .ec_fail             (ec_fail),
    .ec_leaf             (ec_leaf),
    .ec_node_rule        (ec_node_rule),
    .ec_child_base       (ec_child_base),
    .ec_high_less_a      (ec_high_less_a),
    .ec_high_equal_a     (ec_high_equal_a),
    .ec_low_less_equal_a (ec_low_less_equal_a),
    .ec_high_less_b      (ec_high_less_b),
    .ec_high_equal_b     (ec_high_equal_b),
    .ec_low_less_equal_b (ec_low_less_equal_b),
    .ec_shift            (ec_shift),
    .out_valid           (out_valid),
    .out_key             (out_key),
    .out_tag             (out_tag),
    .out_epoch           (out_epoch),
    .out_node            (out_node),
    .out_done            (out_done),
    .out_rule            (out_rule),
    .out_error           (out_error),
    .out_wake            (out_wake)
  );

  // ==========================================================================
  // Spine: holding register and answers
  // ==========================================================================
  logic                  alloc_start;
  logic                  retire;
  logic                  fold;
  logic                  alloc_answer;
  logic [NODE_WIDTH-1:0] alloc_base;
  logic                  alloc_fail;
  logic                  alloc_busy;
  logic                  spine_busy;

  acl_part_spine u_spine (
    .clk              (gated_clk),
    .reset            (reset),
    .level_id         (level_id),
    .sp_cmd_valid     (sp_cmd_valid),
    .sp_cmd_op        (sp_cmd_op),
    .sp_cmd_level     (sp_cmd_level),
    .sp_cmd_addr      (sp_cmd_addr),
    .sp_cmd_size      (sp_cmd_size),
    .sp_cmd_data      (sp_cmd_data),
    .hold_access      (hold_access),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_size        (hold_size),
    .hold_data        (hold_data),
    .alloc_start      (alloc_start),
    .retire           (retire),
    .fold             (fold),
    .access_issue     (access_issue),
    .a_write_command  (a_write_command),
    .rd_read_command  (rd_read_command),
    .rd_word          (rd_word),
    .alloc_answer     (alloc_answer),
    .alloc_base       (alloc_base),
    .alloc_fail       (alloc_fail),
    .lookup_corrected (lookup_corrected),
    .sp_rsp_valid     (sp_rsp_valid),
    .sp_rsp_data      (sp_rsp_data),
    .sp_corrected     (sp_corrected),
    .busy             (spine_busy)
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================
  acl_part_alloc u_alloc (
    .clk          (gated_clk),
    .reset        (reset),
    .alloc_start  (alloc_start),
    .retire       (retire),
    .fold         (fold),
    .command_addr (hold_addr),
    .command_size (hold_size),
    .alloc_answer (alloc_answer),
    .alloc_base   (alloc_base),
    .alloc_fail   (alloc_fail),
    .busy         (alloc_busy),
    .check_load   (a_lookup),
    .check_node   (a_node),
    .node_free    (node_free)
  );

  // ==========================================================================
  // Root gate enable terms
  // ==========================================================================
  assign activity = in_wake | in_valid | sp_wake | sp_cmd_valid
                  | a_valid | a_read_command | a_write_command | rd_valid | rd_read_command
                  | ec_valid | out_valid | out_wake
                  | spine_busy | alloc_busy;

endmodule
