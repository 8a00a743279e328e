// ============================================================================
// acl_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module acl_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_n_sync;

  acl_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // Test mode drives the reset from the pin
  assign rst_n = scan_mode ? rst_n_pin : rst_n_sync;

endmodule
