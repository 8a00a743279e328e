// ============================================================================
// probe_near_busy.sv : pair stage 2-5 held busy, for the gate probe
// ============================================================================
// Holds the near pair's busy flag high, so the hub gate stays open and the
// probe must count a near pair busy with every other enable term low.
module probe_near_busy;

  initial
    force u_pair_2_5.busy = 1'b1;

endmodule

bind acl_top probe_near_busy u_probe_near_busy ();
