// ============================================================================
// acl_key_input.sv : key input and stamp registers, key_ready
// ============================================================================
module acl_key_input (
  input  logic         clk,
  input  logic         rst_n,

  // Key port
  input  logic         key_valid,
  input  logic [319:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         key_ready,

  // Node slot request and live tree
  input  logic         node_slot,
  input  logic [3:0]   live_epoch,
  input  logic [8:0]   live_root,
  input  logic         root_valid,
  output logic         accept,

  // To level 0
  output logic         out_wake,
  output logic         out_valid,
  output logic [319:0] out_key,
  output logic [15:0]  out_tag,
  output logic [3:0]   out_epoch,
  output logic [8:0]   out_node,
  output logic         out_done,
  output logic [15:0]  out_rule,
  output logic         out_error
);

  logic         ready_q;
  logic         input_valid;
  logic [319:0] input_key;
  logic [15:0]  input_tag;
  logic [3:0]   input_epoch;
  logic [8:0]   input_root;
  logic         input_root_valid;

  // ==========================================================================
  // Key slot
  // ==========================================================================

  // One free slot per node read or write, taken in the cycle after the command
  // leaves the hub, so the command is held in its level before the gap arrives
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b1;
    else
      ready_q <= !node_slot;
  end

  // No key is taken while the core is in reset
  assign key_ready = ready_q && rst_n;
  assign accept    = key_valid && key_ready;

  // ==========================================================================
  // Key input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  // Live epoch and root as they stand before a swap at the same edge
  always_ff @(posedge clk) begin
    if (key_valid) begin
      input_key        <= key_data;
      input_tag        <= key_tag;
      input_epoch      <= live_epoch;
      input_root       <= live_root;
      input_root_valid <= root_valid;
    end
  end

  assign out_wake = input_valid;

  // ==========================================================================
  // Stamp register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= input_valid;
  end

  // Without a live root the key leaves finished and failed
  always_ff @(posedge clk) begin
    if (input_valid) begin
      out_key   <= input_key;
      out_tag   <= input_tag;
      out_epoch <= input_epoch;
      out_node  <= input_root;
      out_done  <= !input_root_valid;
      out_error <= !input_root_valid;
    end
  end

  assign out_rule = 16'd0;

endmodule
