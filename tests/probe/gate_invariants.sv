// ============================================================================
// gate_invariants.sv : hub and root-gate invariants behind three survivors
// ============================================================================
// Bound into acl_top by tests/probe/gate_invariants.sh, outside the bench,
// which may not reach inside the design.
module gate_invariants;

  longint near_busy       = 0;
  longint near_alone      = 0;
  longint node_commands   = 0;
  longint level_mismatch  = 0;
  longint closed_cycles   = 0;
  longint closed_reset    = 0;
  longint closed_load     = 0;

  // Near pair busy with every other hub enable term low
  always @(negedge u_hub.clk) begin
    if (u_hub.rst_n) begin
      if (u_pair_1_6.busy || u_pair_2_5.busy) begin
        near_busy++;
        if (!(u_hub.req_sync || u_hub.fold_pending || u_hub.reg_state != 0 || !u_hub.spine_idle ||
              u_pair_0_7.busy || u_pair_3_4.busy))
          near_alone++;
      end

      // Level of each node command against the held write data
      if (u_hub.sp_cmd_valid && u_hub.sp_cmd_op >= 1 && u_hub.sp_cmd_op <= 4) begin
        node_commands++;
        if (u_hub.sp_cmd_level != u_hub.op_wdata[5:3])
          level_mismatch++;
      end
    end
  end

  // A load enable below a closed root gate
`define PROBE_GATE(LEVEL) \
  always @(negedge u_hub.clk) begin \
    if (LEVEL.u_root_gate.enable_q === 1'b0) begin \
      closed_cycles++; \
      if (LEVEL.in_valid || LEVEL.sp_cmd_valid || LEVEL.a_valid || LEVEL.a_read_command || \
          LEVEL.a_write_command || LEVEL.rd_valid || LEVEL.rd_read_command || LEVEL.ec_valid || \
          LEVEL.out_valid || LEVEL.out_wake || LEVEL.spine_busy || LEVEL.alloc_busy) begin \
        closed_load++; \
        $display("PROBE load below a closed gate in %m at %0t", $time); \
      end else if (LEVEL.reset) \
        closed_reset++; \
    end \
  end

  `PROBE_GATE(u_level0)
  `PROBE_GATE(u_level1)
  `PROBE_GATE(u_level2)
  `PROBE_GATE(u_level3)
  `PROBE_GATE(u_level4)
  `PROBE_GATE(u_level5)
  `PROBE_GATE(u_level6)
  `PROBE_GATE(u_level7)

  final
    $display("PROBE near busy %0d alone %0d, node commands %0d level mismatch %0d, closed-gate cycles %0d with a load %0d, with the reset alone %0d",
             near_busy, near_alone, node_commands, level_mismatch, closed_cycles, closed_load, closed_reset);

endmodule

bind acl_top gate_invariants u_gate_invariants ();
