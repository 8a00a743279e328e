// ============================================================================
// acl_result.sv : result register after level 7
// ============================================================================
module acl_result (
  input  logic        clk,
  input  logic        rst_n,

  // From level 7
  input  logic        in_valid,
  input  logic [15:0] in_tag,
  input  logic [3:0]  in_epoch,
  input  logic        in_done,
  input  logic [15:0] in_rule,
  input  logic        in_error,

  // Result port
  output logic        res_valid,
  output logic [15:0] res_rule,
  output logic [15:0] res_tag,
  output logic        res_error,
  output logic [3:0]  res_epoch
);

  // A walk that left level 7 without a leaf is an error
  logic failed;

  assign failed = in_error || !in_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= in_valid;
  end

  // Level 7 leaves reset one cycle after the top, so a key still arriving
  // during reset must not load the held result fields
  always_ff @(posedge clk) begin
    if (in_valid && rst_n) begin
      res_tag   <= in_tag;
      res_epoch <= in_epoch;
      res_error <= failed;
      res_rule  <= failed ? 16'd0 : in_rule;
    end
  end

endmodule
