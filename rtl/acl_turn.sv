// ============================================================================
// acl_turn.sv : turn register between levels 3 and 4
// ============================================================================
module acl_turn (
  input  logic         clk,
  input  logic         rst_n,

  // From level 3
  input  logic         in_wake,
  input  logic         in_valid,
  input  logic [319:0] in_key,
  input  logic [15:0]  in_tag,
  input  logic [3:0]   in_epoch,
  input  logic [8:0]   in_node,
  input  logic         in_done,
  input  logic [15:0]  in_rule,
  input  logic         in_error,

  // To level 4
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

  // Valid and wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wake  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_wake  <= in_wake;
      out_valid <= in_valid;
    end
  end

  // Key bundle
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_key   <= in_key;
      out_tag   <= in_tag;
      out_epoch <= in_epoch;
      out_node  <= in_node;
      out_done  <= in_done;
      out_rule  <= in_rule;
      out_error <= in_error;
    end
  end

endmodule
