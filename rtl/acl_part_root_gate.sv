// ============================================================================
// acl_part_root_gate.sv : partition root clock gate and its enable
// ============================================================================
module acl_part_root_gate (
  input  logic clk,
  input  logic reset,
  input  logic activity,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_q;

  // Enable register on the ungated clock
  always_ff @(posedge clk) begin
    if (reset)
      enable_q <= 1'b1;
    else
      enable_q <= activity;
  end

  acl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
