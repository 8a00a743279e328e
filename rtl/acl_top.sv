// ============================================================================
// acl_top.sv : ACL tree-walk engine top
// ============================================================================
module acl_top
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Key input
  input  logic         key_valid,
  input  logic [319:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         key_ready,

  // Result
  output logic         res_valid,
  output logic [15:0]  res_rule,
  output logic [15:0]  res_tag,
  output logic         res_error,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic         rst_n_core;
  logic [6:0]   rst_n_region;
  logic         rst_n_west;
  logic         rst_n_east;
  logic         rst_n_hub;
  logic         rst_n_pair_0_7;
  logic         rst_n_pair_1_6;
  logic         rst_n_pair_2_5;
  logic         rst_n_pair_3_4;
  logic         rst_n_reg;

  // Level chain, west input and east output of every level
  logic         west_valid [NUM_LEVELS];
  logic [319:0] west_key   [NUM_LEVELS];
  logic [15:0]  west_tag   [NUM_LEVELS];
  logic [3:0]   west_epoch [NUM_LEVELS];
  logic [8:0]   west_node  [NUM_LEVELS];
  logic         west_done  [NUM_LEVELS];
  logic [15:0]  west_rule  [NUM_LEVELS];
  logic         west_error [NUM_LEVELS];
  logic         west_wake  [NUM_LEVELS];
  logic         east_valid [NUM_LEVELS];
  logic [319:0] east_key   [NUM_LEVELS];
  logic [15:0]  east_tag   [NUM_LEVELS];
  logic [3:0]   east_epoch [NUM_LEVELS];
  logic [8:0]   east_node  [NUM_LEVELS];
  logic         east_done  [NUM_LEVELS];
  logic [15:0]  east_rule  [NUM_LEVELS];
  logic         east_error [NUM_LEVELS];
  logic         east_wake  [NUM_LEVELS];

  // Level answers and scan links
  logic         level_rsp_valid [NUM_LEVELS];
  logic [255:0] level_rsp_data  [NUM_LEVELS];
  logic         level_corrected [NUM_LEVELS];
  logic [3:0]   level_scan      [4];

  // Key stream control
  logic         accept;
  logic         node_slot;
  logic [3:0]   res_epoch;

  // Epoch unit
  logic [3:0]   live_epoch;
  logic [8:0]   live_root;
  logic         root_valid;
  logic         draining;
  logic         commit_busy;
  logic         fold_pending;
  logic         swap;
  logic         commit_request;
  logic [8:0]   commit_root;
  logic         fold_taken;
  logic         fold_applied;

  // Register port crossing
  logic         req_level;
  logic         held_write;
  logic [15:0]  held_addr;
  logic [31:0]  held_wdata;
  logic         ack_level;
  logic [31:0]  ack_rdata;

  // Spine at the hub
  logic         hub_clk;
  logic         spine_busy;
  logic         sp_wake;
  logic         sp_cmd_valid;
  logic [2:0]   sp_cmd_op;
  logic [2:0]   sp_cmd_level;
  logic [8:0]   sp_cmd_addr;
  logic [2:0]   sp_cmd_size;
  logic [255:0] sp_cmd_data;

  // Spine pair stages
  logic         pair_1_6_wake;
  logic         pair_1_6_cmd_valid;
  logic [2:0]   pair_1_6_cmd_op;
  logic [2:0]   pair_1_6_cmd_level;
  logic [8:0]   pair_1_6_cmd_addr;
  logic [2:0]   pair_1_6_cmd_size;
  logic [255:0] pair_1_6_cmd_data;
  logic         pair_1_6_rsp_valid;
  logic [255:0] pair_1_6_rsp_data;
  logic [2:0]   pair_1_6_corrected;
  logic         pair_1_6_busy;

  logic         pair_2_5_wake;
  logic         pair_2_5_cmd_valid;
  logic [2:0]   pair_2_5_cmd_op;
  logic [2:0]   pair_2_5_cmd_level;
  logic [8:0]   pair_2_5_cmd_addr;
  logic [2:0]   pair_2_5_cmd_size;
  logic [255:0] pair_2_5_cmd_data;
  logic         pair_2_5_rsp_valid;
  logic [255:0] pair_2_5_rsp_data;
  logic [2:0]   pair_2_5_corrected;
  logic         pair_2_5_busy;

  logic         pair_0_7_wake;
  logic         pair_0_7_cmd_valid;
  logic [2:0]   pair_0_7_cmd_op;
  logic [2:0]   pair_0_7_cmd_level;
  logic [8:0]   pair_0_7_cmd_addr;
  logic [2:0]   pair_0_7_cmd_size;
  logic [255:0] pair_0_7_cmd_data;
  logic         pair_0_7_rsp_valid;
  logic [255:0] pair_0_7_rsp_data;
  logic [2:0]   pair_0_7_corrected;
  logic         pair_0_7_busy;

  logic         pair_3_4_wake;
  logic         pair_3_4_cmd_valid;
  logic [2:0]   pair_3_4_cmd_op;
  logic [2:0]   pair_3_4_cmd_level;
  logic [8:0]   pair_3_4_cmd_addr;
  logic [2:0]   pair_3_4_cmd_size;
  logic [255:0] pair_3_4_cmd_data;
  logic         pair_3_4_rsp_valid;
  logic [255:0] pair_3_4_rsp_data;
  logic [2:0]   pair_3_4_corrected;
  logic         pair_3_4_busy;

  // Read by nobody
  logic [319:0] unused_last_key;
  logic [8:0]   unused_last_node;
  logic         unused_last_wake;
  logic [3:0]   unused_scan_in;

  // ==========================================================================
  // Resets
  // ==========================================================================

  acl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_core)
  );

  // One registered copy of the core reset in each region, so that no reset
  // net spans the die within a cycle
  for (genvar region = 0; region < 7; region++) begin : g_core_reset
    acl_reset_stage u_stage (
      .clk       (clk),
      .rst_n_in  (rst_n_core),
      .rst_n_pin (rst_n),
      .scan_mode (scan_mode),
      .rst_n     (rst_n_region[region])
    );
  end

  assign rst_n_west     = rst_n_region[0];
  assign rst_n_east     = rst_n_region[1];
  assign rst_n_hub      = rst_n_region[2];
  assign rst_n_pair_0_7 = rst_n_region[3];
  assign rst_n_pair_1_6 = rst_n_region[4];
  assign rst_n_pair_2_5 = rst_n_region[5];
  assign rst_n_pair_3_4 = rst_n_region[6];

  acl_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_reg)
  );

  // ==========================================================================
  // Key input and stamp
  // ==========================================================================

  acl_key_input u_key_input (
    .clk        (clk),
    .rst_n      (rst_n_west),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .key_ready  (key_ready),
    .node_slot  (node_slot),
    .live_epoch (live_epoch),
    .live_root  (live_root),
    .root_valid (root_valid),
    .accept     (accept),
    .out_wake   (west_wake[0]),
    .out_valid  (west_valid[0]),
    .out_key    (west_key[0]),
    .out_tag    (west_tag[0]),
    .out_epoch  (west_epoch[0]),
    .out_node   (west_node[0]),
    .out_done   (west_done[0]),
    .out_rule   (west_rule[0]),
    .out_error  (west_error[0])
  );

  // ==========================================================================
  // Level chain
  // ==========================================================================

  for (genvar level = 1; level < NUM_LEVELS; level++) begin : g_chain
    if (level != 4) begin : g_link
      assign west_valid[level] = east_valid[level - 1];
      assign west_key[level]   = east_key[level - 1];
      assign west_tag[level]   = east_tag[level - 1];
      assign west_epoch[level] = east_epoch[level - 1];
      assign west_node[level]  = east_node[level - 1];
      assign west_done[level]  = east_done[level - 1];
      assign west_rule[level]  = east_rule[level - 1];
      assign west_error[level] = east_error[level - 1];
      assign west_wake[level]  = east_wake[level - 1];
    end
  end

  acl_turn u_turn (
    .clk       (clk),
    .rst_n     (rst_n_east),
    .in_wake   (east_wake[3]),
    .in_valid  (east_valid[3]),
    .in_key    (east_key[3]),
    .in_tag    (east_tag[3]),
    .in_epoch  (east_epoch[3]),
    .in_node   (east_node[3]),
    .in_done   (east_done[3]),
    .in_rule   (east_rule[3]),
    .in_error  (east_error[3]),
    .out_wake  (west_wake[4]),
    .out_valid (west_valid[4]),
    .out_key   (west_key[4]),
    .out_tag   (west_tag[4]),
    .out_epoch (west_epoch[4]),
    .out_node  (west_node[4]),
    .out_done  (west_done[4]),
    .out_rule  (west_rule[4]),
    .out_error (west_error[4])
  );

  acl_part u_level0 (
    .clk          (clk),
    .rst_n        (rst_n_pair_0_7),
    .level_id     (3'd0),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (level_scan[0]),
    .in_valid     (west_valid[0]),
    .in_key       (west_key[0]),
    .in_tag       (west_tag[0]),
    .in_epoch     (west_epoch[0]),
    .in_node      (west_node[0]),
    .in_done      (west_done[0]),
    .in_rule      (west_rule[0]),
    .in_error     (west_error[0]),
    .in_wake      (west_wake[0]),
    .out_valid    (east_valid[0]),
    .out_key      (east_key[0]),
    .out_tag      (east_tag[0]),
    .out_epoch    (east_epoch[0]),
    .out_node     (east_node[0]),
    .out_done     (east_done[0]),
    .out_rule     (east_rule[0]),
    .out_error    (east_error[0]),
    .out_wake     (east_wake[0]),
    .sp_wake      (pair_0_7_wake),
    .sp_cmd_valid (pair_0_7_cmd_valid),
    .sp_cmd_op    (pair_0_7_cmd_op),
    .sp_cmd_level (pair_0_7_cmd_level),
    .sp_cmd_addr  (pair_0_7_cmd_addr),
    .sp_cmd_size  (pair_0_7_cmd_size),
    .sp_cmd_data  (pair_0_7_cmd_data),
    .sp_rsp_valid (level_rsp_valid[0]),
    .sp_rsp_data  (level_rsp_data[0]),
    .sp_corrected (level_corrected[0])
  );

  acl_part u_level1 (
    .clk          (clk),
    .rst_n        (rst_n_pair_1_6),
    .level_id     (3'd1),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (level_scan[1]),
    .in_valid     (west_valid[1]),
    .in_key       (west_key[1]),
    .in_tag       (west_tag[1]),
    .in_epoch     (west_epoch[1]),
    .in_node      (west_node[1]),
    .in_done      (west_done[1]),
    .in_rule      (west_rule[1]),
    .in_error     (west_error[1]),
    .in_wake      (west_wake[1]),
    .out_valid    (east_valid[1]),
    .out_key      (east_key[1]),
    .out_tag      (east_tag[1]),
    .out_epoch    (east_epoch[1]),
    .out_node     (east_node[1]),
    .out_done     (east_done[1]),
    .out_rule     (east_rule[1]),
    .out_error    (east_error[1]),
    .out_wake     (east_wake[1]),
    .sp_wake      (pair_1_6_wake),
    .sp_cmd_valid (pair_1_6_cmd_valid),
    .sp_cmd_op    (pair_1_6_cmd_op),
    .sp_cmd_level (pair_1_6_cmd_level),
    .sp_cmd_addr  (pair_1_6_cmd_addr),
    .sp_cmd_size  (pair_1_6_cmd_size),
    .sp_cmd_data  (pair_1_6_cmd_data),
    .sp_rsp_valid (level_rsp_valid[1]),
    .sp_rsp_data  (level_rsp_data[1]),
    .sp_corrected (level_corrected[1])
  );

  acl_part u_level2 (
    .clk          (clk),
    .rst_n        (rst_n_pair_2_5),
    .level_id     (3'd2),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (level_scan[2]),
    .in_valid     (west_valid[2]),
    .in_key       (west_key[2]),
    .in_tag       (west_tag[2]),
    .in_epoch     (west_epoch[2]),
    .in_node      (west_node[2]),
    .in_done      (west_done[2]),
    .in_rule      (west_rule[2]),
    .in_error     (west_error[2]),
    .in_wake      (west_wake[2]),
    .out_valid    (east_valid[2]),
    .out_key      (east_key[2]),
    .out_tag      (east_tag[2]),
    .out_epoch    (east_epoch[2]),
    .out_node     (east_node[2]),
    .out_done     (east_done[2]),
    .out_rule     (east_rule[2]),
    .out_error    (east_error[2]),
    .out_wake     (east_wake[2]),
    .sp_wake      (pair_2_5_wake),
    .sp_cmd_valid (pair_2_5_cmd_valid),
    .sp_cmd_op    (pair_2_5_cmd_op),
    .sp_cmd_level (pair_2_5_cmd_level),
    .sp_cmd_addr  (pair_2_5_cmd_addr),
    .sp_cmd_size  (pair_2_5_cmd_size),
    .sp_cmd_data  (pair_2_5_cmd_data),
    .sp_rsp_valid (level_rsp_valid[2]),
    .sp_rsp_data  (level_rsp_data[2]),
    .sp_corrected (level_corrected[2])
  );

  acl_part u_level3 (
    .clk          (clk),
    .rst_n        (rst_n_pair_3_4),
    .level_id     (3'd3),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (level_scan[3]),
    .in_valid     (west_valid[3]),
    .in_key       (west_key[3]),
    .in_tag       (west_tag[3]),
    .in_epoch     (west_epoch[3]),
    .in_node      (west_node[3]),
    .in_done      (west_done[3]),
    .in_rule      (west_rule[3]),
    .in_error     (west_error[3]),
    .in_wake      (west_wake[3]),
    .out_valid    (east_valid[3]),
    .out_key      (east_key[3]),
    .out_tag      (east_tag[3]),
    .out_epoch    (east_epoch[3]),
    .out_node     (east_node[3]),
    .out_done     (east_done[3]),
    .out_rule     (east_rule[3]),
    .out_error    (east_error[3]),
    .out_wake     (east_wake[3]),
    .sp_wake      (pair_3_4_wake),
    .sp_cmd_valid (pair_3_4_cmd_valid),
    .sp_cmd_op    (pair_3_4_cmd_op),
    .sp_cmd_level (pair_3_4_cmd_level),
    .sp_cmd_addr  (pair_3_4_cmd_addr),
    .sp_cmd_size  (pair_3_4_cmd_size),
    .sp_cmd_data  (pair_3_4_cmd_data),
    .sp_rsp_valid (level_rsp_valid[3]),
    .sp_rsp_data  (level_rsp_data[3]),
    .sp_corrected (level_corrected[3])
  );

  acl_part u_level4 (
    .clk          (clk),
    .rst_n        (rst_n_pair_3_4),
    .level_id     (3'd4),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (level_scan[3]),
    .scan_out     (scan_out[15:12]),
    .in_valid     (west_valid[4]),
    .in_key       (west_key[4]),
    .in_tag       (west_tag[4]),
    .in_epoch     (west_epoch[4]),
    .in_node      (west_node[4]),
    .in_done      (west_done[4]),
    .in_rule      (west_rule[4]),
    .in_error     (west_error[4]),
    .in_wake      (west_wake[4]),
    .out_valid    (east_valid[4]),
    .out_key      (east_key[4]),
    .out_tag      (east_tag[4]),
    .out_epoch    (east_epoch[4]),
    .out_node     (east_node[4]),
    .out_done     (east_done[4]),
    .out_rule     (east_rule[4]),
    .out_error    (east_error[4]),
    .out_wake     (east_wake[4]),
    .sp_wake      (pair_3_4_wake),
    .sp_cmd_valid (pair_3_4_cmd_valid),
    .sp_cmd_op    (pair_3_4_cmd_op),
    .sp_cmd_level (pair_3_4_cmd_level),
    .sp_cmd_addr  (pair_3_4_cmd_addr),
    .sp_cmd_size  (pair_3_4_cmd_size),
    .sp_cmd_data  (pair_3_4_cmd_data),
    .sp_rsp_valid (level_rsp_valid[4]),
    .sp_rsp_data  (level_rsp_data[4]),
    .sp_corrected (level_corrected[4])
  );

  acl_part u_level5 (
    .clk          (clk),
    .rst_n        (rst_n_pair_2_5),
    .level_id     (3'd5),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (level_scan[2]),
    .scan_out     (scan_out[11:8]),
    .in_valid     (west_valid[5]),
    .in_key       (west_key[5]),
    .in_tag       (west_tag[5]),
    .in_epoch     (west_epoch[5]),
    .in_node      (west_node[5]),
    .in_done      (west_done[5]),
    .in_rule      (west_rule[5]),
    .in_error     (west_error[5]),
    .in_wake      (west_wake[5]),
    .out_valid    (east_valid[5]),
    .out_key      (east_key[5]),
    .out_tag      (east_tag[5]),
    .out_epoch    (east_epoch[5]),
    .out_node     (east_node[5]),
    .out_done     (east_done[5]),
    .out_rule     (east_rule[5]),
    .out_error    (east_error[5]),
    .out_wake     (east_wake[5]),
    .sp_wake      (pair_2_5_wake),
    .sp_cmd_valid (pair_2_5_cmd_valid),
    .sp_cmd_op    (pair_2_5_cmd_op),
    .sp_cmd_level (pair_2_5_cmd_level),
    .sp_cmd_addr  (pair_2_5_cmd_addr),
    .sp_cmd_size  (pair_2_5_cmd_size),
    .sp_cmd_data  (pair_2_5_cmd_data),
    .sp_rsp_valid (level_rsp_valid[5]),
    .sp_rsp_data  (level_rsp_data[5]),
    .sp_corrected (level_corrected[5])
  );

  acl_part u_level6 (
    .clk          (clk),
    .rst_n        (rst_n_pair_1_6),
    .level_id     (3'd6),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (level_scan[1]),
    .scan_out     (scan_out[7:4]),
    .in_valid     (west_valid[6]),
    .in_key       (west_key[6]),
    .in_tag       (west_tag[6]),
    .in_epoch     (west_epoch[6]),
    .in_node      (west_node[6]),
    .in_done      (west_done[6]),
    .in_rule      (west_rule[6]),
    .in_error     (west_error[6]),
    .in_wake      (west_wake[6]),
    .out_valid    (east_valid[6]),
    .out_key      (east_key[6]),
    .out_tag      (east_tag[6]),
    .out_epoch    (east_epoch[6]),
    .out_node     (east_node[6]),
    .out_done     (east_done[6]),
    .out_rule     (east_rule[6]),
    .out_error    (east_error[6]),
    .out_wake     (east_wake[6]),
    .sp_wake      (pair_1_6_wake),
    .sp_cmd_valid (pair_1_6_cmd_valid),
    .sp_cmd_op    (pair_1_6_cmd_op),
    .sp_cmd_level (pair_1_6_cmd_level),
    .sp_cmd_addr  (pair_1_6_cmd_addr),
    .sp_cmd_size  (pair_1_6_cmd_size),
    .sp_cmd_data  (pair_1_6_cmd_data),
    .sp_rsp_valid (level_rsp_valid[6]),
    .sp_rsp_data  (level_rsp_data[6]),
    .sp_corrected (level_corrected[6])
  );

  acl_part u_level7 (
    .clk          (clk),
    .rst_n        (rst_n_pair_0_7),
    .level_id     (3'd7),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (level_scan[0]),
    .scan_out     (scan_out[3:0]),
    .in_valid     (west_valid[7]),
    .in_key       (west_key[7]),
    .in_tag       (west_tag[7]),
    .in_epoch     (west_epoch[7]),
    .in_node      (west_node[7]),
    .in_done      (west_done[7]),
    .in_rule      (west_rule[7]),
    .in_error     (west_error[7]),
    .in_wake      (west_wake[7]),
    .out_valid    (east_valid[7]),
    .out_key      (east_key[7]),
    .out_tag      (east_tag[7]),
    .out_epoch    (east_epoch[7]),
    .out_node     (east_node[7]),
    .out_done     (east_done[7]),
    .out_rule     (east_rule[7]),
    .out_error    (east_error[7]),
    .out_wake     (east_wake[7]),
    .sp_wake      (pair_0_7_wake),
    .sp_cmd_valid (pair_0_7_cmd_valid),
    .sp_cmd_op    (pair_0_7_cmd_op),
    .sp_cmd_level (pair_0_7_cmd_level),
    .sp_cmd_addr  (pair_0_7_cmd_addr),
    .sp_cmd_size  (pair_0_7_cmd_size),
    .sp_cmd_data  (pair_0_7_cmd_data),
    .sp_rsp_valid (level_rsp_valid[7]),
    .sp_rsp_data  (level_rsp_data[7]),
    .sp_corrected (level_corrected[7])
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  acl_result u_result (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (east_valid[7]),
    .in_tag    (east_tag[7]),
    .in_epoch  (east_epoch[7]),
    .in_done   (east_done[7]),
    .in_rule   (east_rule[7]),
    .in_error  (east_error[7]),
    .res_valid (res_valid),
    .res_rule  (res_rule),
    .res_tag   (res_tag),
    .res_error (res_error),
    .res_epoch (res_epoch)
  );

  assign unused_last_key  = east_key[7];
  assign unused_last_node = east_node[7];
  assign unused_last_wake = east_wake[7];

  // ==========================================================================
  // Epoch unit
  // ==========================================================================

  acl_epoch u_epoch (
    .clk            (clk),
    .rst_n          (rst_n_west),
    .accept         (accept),
    .res_valid      (res_valid),
    .res_epoch      (res_epoch),
    .commit_request (commit_request),
    .commit_root    (commit_root),
    .fold_taken     (fold_taken),
    .fold_applied   (fold_applied),
    .swap           (swap),
    .fold_pending   (fold_pending),
    .live_epoch     (live_epoch),
    .live_root      (live_root),
    .root_valid     (root_valid),
    .draining       (draining),
    .commit_busy    (commit_busy)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  acl_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (rst_n_reg),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata)
  );

  // ==========================================================================
  // Hub
  // ==========================================================================

  acl_hub u_hub (
    .clk            (clk),
    .rst_n          (rst_n_hub),
    .scan_en        (scan_en),
    .req_level      (req_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .ack_rdata      (ack_rdata),
    .live_epoch     (live_epoch),
    .live_root      (live_root),
    .root_valid     (root_valid),
    .draining       (draining),
    .commit_busy    (commit_busy),
    .fold_pending   (fold_pending),
    .swap           (swap),
    .commit_request (commit_request),
    .commit_root    (commit_root),
    .fold_taken     (fold_taken),
    .fold_applied   (fold_applied),
    .node_slot      (node_slot),
    .gated_clk      (hub_clk),
    .spine_busy     (spine_busy),
    .sp_wake        (sp_wake),
    .sp_cmd_valid   (sp_cmd_valid),
    .sp_cmd_op      (sp_cmd_op),
    .sp_cmd_level   (sp_cmd_level),
    .sp_cmd_addr    (sp_cmd_addr),
    .sp_cmd_size    (sp_cmd_size),
    .sp_cmd_data    (sp_cmd_data),
    .west_rsp_valid (pair_1_6_rsp_valid),
    .west_rsp_data  (pair_1_6_rsp_data),
    .west_corrected (pair_1_6_corrected),
    .east_rsp_valid (pair_2_5_rsp_valid),
    .east_rsp_data  (pair_2_5_rsp_data),
    .east_corrected (pair_2_5_corrected)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  // Near pairs (1,6) and (2,5) sit next to the hub, far pairs behind them
  acl_spine_stage u_pair_1_6 (
    .clk              (clk),
    .gated_clk        (hub_clk),
    .rst_n            (rst_n_pair_1_6),
    .in_wake          (sp_wake),
    .in_cmd_valid     (sp_cmd_valid),
    .in_cmd_op        (sp_cmd_op),
    .in_cmd_level     (sp_cmd_level),
    .in_cmd_addr      (sp_cmd_addr),
    .in_cmd_size      (sp_cmd_size),
    .in_cmd_data      (sp_cmd_data),
    .out_wake         (pair_1_6_wake),
    .out_cmd_valid    (pair_1_6_cmd_valid),
    .out_cmd_op       (pair_1_6_cmd_op),
    .out_cmd_level    (pair_1_6_cmd_level),
    .out_cmd_addr     (pair_1_6_cmd_addr),
    .out_cmd_size     (pair_1_6_cmd_size),
    .out_cmd_data     (pair_1_6_cmd_data),
    .first_rsp_valid  (level_rsp_valid[1]),
    .first_rsp_data   (level_rsp_data[1]),
    .first_corrected  (level_corrected[1]),
    .second_rsp_valid (level_rsp_valid[6]),
    .second_rsp_data  (level_rsp_data[6]),
    .second_corrected (level_corrected[6]),
    .outer_rsp_valid  (pair_0_7_rsp_valid),
    .outer_rsp_data   (pair_0_7_rsp_data),
    .outer_corrected  (pair_0_7_corrected),
    .rsp_valid        (pair_1_6_rsp_valid),
    .rsp_data         (pair_1_6_rsp_data),
    .corrected        (pair_1_6_corrected),
    .busy             (pair_1_6_busy)
  );

  acl_spine_stage u_pair_0_7 (
    .clk              (clk),
    .gated_clk        (hub_clk),
    .rst_n            (rst_n_pair_0_7),
    .in_wake          (pair_1_6_wake),
    .in_cmd_valid     (pair_1_6_cmd_valid),
    .in_cmd_op        (pair_1_6_cmd_op),
    .in_cmd_level     (pair_1_6_cmd_level),
    .in_cmd_addr      (pair_1_6_cmd_addr),
    .in_cmd_size      (pair_1_6_cmd_size),
    .in_cmd_data      (pair_1_6_cmd_data),
    .out_wake         (pair_0_7_wake),
    .out_cmd_valid    (pair_0_7_cmd_valid),
    .out_cmd_op       (pair_0_7_cmd_op),
    .out_cmd_level    (pair_0_7_cmd_level),
    .out_cmd_addr     (pair_0_7_cmd_addr),
    .out_cmd_size     (pair_0_7_cmd_size),
    .out_cmd_data     (pair_0_7_cmd_data),
    .first_rsp_valid  (level_rsp_valid[0]),
    .first_rsp_data   (level_rsp_data[0]),
    .first_corrected  (level_corrected[0]),
    .second_rsp_valid (level_rsp_valid[7]),
    .second_rsp_data  (level_rsp_data[7]),
    .second_corrected (level_corrected[7]),
    .outer_rsp_valid  (1'b0),
    .outer_rsp_data   (256'd0),
    .outer_corrected  (3'd0),
    .rsp_valid        (pair_0_7_rsp_valid),
    .rsp_data         (pair_0_7_rsp_data),
    .corrected        (pair_0_7_corrected),
    .busy             (pair_0_7_busy)
  );

  acl_spine_stage u_pair_2_5 (
    .clk              (clk),
    .gated_clk        (hub_clk),
    .rst_n            (rst_n_pair_2_5),
    .in_wake          (sp_wake),
    .in_cmd_valid     (sp_cmd_valid),
    .in_cmd_op        (sp_cmd_op),
    .in_cmd_level     (sp_cmd_level),
    .in_cmd_addr      (sp_cmd_addr),
    .in_cmd_size      (sp_cmd_size),
    .in_cmd_data      (sp_cmd_data),
    .out_wake         (pair_2_5_wake),
    .out_cmd_valid    (pair_2_5_cmd_valid),
    .out_cmd_op       (pair_2_5_cmd_op),
    .out_cmd_level    (pair_2_5_cmd_level),
    .out_cmd_addr     (pair_2_5_cmd_addr),
    .out_cmd_size     (pair_2_5_cmd_size),
    .out_cmd_data     (pair_2_5_cmd_data),
    .first_rsp_valid  (level_rsp_valid[2]),
    .first_rsp_data   (level_rsp_data[2]),
    .first_corrected  (level_corrected[2]),
    .second_rsp_valid (level_rsp_valid[5]),
    .second_rsp_data  (level_rsp_data[5]),
    .second_corrected (level_corrected[5]),
    .outer_rsp_valid  (pair_3_4_rsp_valid),
    .outer_rsp_data   (pair_3_4_rsp_data),
    .outer_corrected  (pair_3_4_corrected),
    .rsp_valid        (pair_2_5_rsp_valid),
    .rsp_data         (pair_2_5_rsp_data),
    .corrected        (pair_2_5_corrected),
    .busy             (pair_2_5_busy)
  );

  acl_spine_stage u_pair_3_4 (
    .clk              (clk),
    .gated_clk        (hub_clk),
    .rst_n            (rst_n_pair_3_4),
    .in_wake          (pair_2_5_wake),
    .in_cmd_valid     (pair_2_5_cmd_valid),
    .in_cmd_op        (pair_2_5_cmd_op),
    .in_cmd_level     (pair_2_5_cmd_level),
    .in_cmd_addr      (pair_2_5_cmd_addr),
    .in_cmd_size      (pair_2_5_cmd_size),
    .in_cmd_data      (pair_2_5_cmd_data),
    .out_wake         (pair_3_4_wake),
    .out_cmd_valid    (pair_3_4_cmd_valid),
    .out_cmd_op       (pair_3_4_cmd_op),
    .out_cmd_level    (pair_3_4_cmd_level),
    .out_cmd_addr     (pair_3_4_cmd_addr),
    .out_cmd_size     (pair_3_4_cmd_size),
    .out_cmd_data     (pair_3_4_cmd_data),
    .first_rsp_valid  (level_rsp_valid[3]),
    .first_rsp_data   (level_rsp_data[3]),
    .first_corrected  (level_corrected[3]),
    .second_rsp_valid (level_rsp_valid[4]),
    .second_rsp_data  (level_rsp_data[4]),
    .second_corrected (level_corrected[4]),
    .outer_rsp_valid  (1'b0),
    .outer_rsp_data   (256'd0),
    .outer_corrected  (3'd0),
    .rsp_valid        (pair_3_4_rsp_valid),
    .rsp_data         (pair_3_4_rsp_data),
    .corrected        (pair_3_4_corrected),
    .busy             (pair_3_4_busy)
  );

  assign spine_busy = pair_1_6_busy || pair_2_5_busy || pair_0_7_busy || pair_3_4_busy;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched in layout
  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in  = scan_in[19:16];

endmodule
