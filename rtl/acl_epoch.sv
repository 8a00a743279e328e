// ============================================================================
// acl_epoch.sv : live epoch, in-flight counts and swap
// ============================================================================
module acl_epoch (
  input  logic       clk,
  input  logic       rst_n,

  // Key stream
  input  logic       accept,
  input  logic       res_valid,
  input  logic [3:0] res_epoch,

  // Hub
  input  logic       commit_request,
  input  logic [8:0] commit_root,
  input  logic       fold_taken,
  input  logic       fold_applied,
  output logic       swap,
  output logic       fold_pending,

  // Live tree and status
  output logic [3:0] live_epoch,
  output logic [8:0] live_root,
  output logic       root_valid,
  output logic       draining,
  output logic       commit_busy
);

  logic [6:0] live_count;
  logic [6:0] drain_count;
  logic       retire_live;
  logic       retire_drain;
  logic [6:0] live_kept;
  logic [6:0] live_raised;
  logic [6:0] live_value;
  logic       live_zero;
  logic       drained;

  // ==========================================================================
  // Next counts
  // ==========================================================================

  // Two epochs at most are in flight, so an epoch mismatch means draining
  assign retire_live  = res_valid && (res_epoch == live_epoch);
  assign retire_drain = res_valid && (res_epoch != live_epoch);
  assign swap         = commit_request && !commit_busy;

  // The accept input arrives late, so it selects last
  assign live_kept   = retire_live ? live_count - 7'd1 : live_count;
  assign live_raised = retire_live ? live_count : live_count + 7'd1;
  assign live_value  = accept ? live_raised : live_kept;
  assign live_zero   = !accept && ((live_count == 7'd0) || ((live_count == 7'd1) && retire_live));

  // Old epoch empty, either at the swap or by its last result
  assign drained = swap ? live_zero : (draining && retire_drain && (drain_count == 7'd1));

  // ==========================================================================
  // Counters, swap and drain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count   <= 7'd0;
      drain_count  <= 7'd0;
      live_epoch   <= 4'd0;
      live_root    <= 9'd0;
      root_valid   <= 1'b0;
      draining     <= 1'b0;
      commit_busy  <= 1'b0;
      fold_pending <= 1'b0;
    end else begin
      if (swap) begin
        live_count  <= 7'd0;
        drain_count <= live_value;
        live_epoch  <= live_epoch + 4'd1;
        live_root   <= commit_root;
        root_valid  <= 1'b1;
      end else begin
        live_count <= live_value;
        if (retire_drain)
          drain_count <= drain_count - 7'd1;
      end
      draining     <= drained ? 1'b0 : (swap || draining);
      commit_busy  <= swap || (commit_busy && !fold_applied);
      fold_pending <= drained || (fold_pending && !fold_taken);
    end
  end

endmodule
