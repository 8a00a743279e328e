// ============================================================================
// acl_reset_stage.sv : registered copy of the core reset for one region
// ============================================================================
module acl_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

  // Test mode drives the reset from the pin
  assign rst_n = scan_mode ? rst_n_pin : rst_n_q;

endmodule
