// ============================================================================
// epoch_loop.sv : epoch loop closes at the edge of the last retire
// ============================================================================
// Bound into acl_top by tests/probe/gate_invariants.sh. It keeps its own
// count of keys in flight per epoch from the key and result registers, and
// checks the epoch unit's state after every edge against it.
module epoch_loop;

  longint drains        = 0;
  longint drains_accept = 0;
  longint swaps         = 0;
  longint swaps_empty   = 0;
  longint misses        = 0;

  int         in_flight [16];
  bit         primed = 0;
  logic       was_running;
  logic       was_accept;
  logic       was_retire;
  logic       was_draining;
  logic [3:0] was_epoch;
  logic [3:0] was_result_epoch;

  task automatic miss(string what);
    misses++;
    if (misses <= 10)
      $display("PROBE epoch loop: %s at %0t", what, $time);
  endtask

  // Sampled at the rising edge before the registers take their new values,
  // since the bench drives the key port at the falling edge
  always @(posedge u_epoch.clk) begin
    if (primed && was_running === 1'b1) begin
      automatic logic       swapped = u_epoch.live_epoch != was_epoch;
      automatic logic [3:0] old     = swapped ? was_epoch : was_epoch - 4'd1;

      if (was_accept)
        in_flight[was_epoch]++;
      if (was_retire)
        in_flight[was_result_epoch]--;
      if (was_retire && in_flight[was_result_epoch] < 0)
        miss($sformatf("result of epoch %0d with none in flight", was_result_epoch));

      if (u_epoch.live_count != in_flight[u_epoch.live_epoch])
        miss($sformatf("live count %0d for %0d in flight", u_epoch.live_count, in_flight[u_epoch.live_epoch]));

      if (swapped) begin
        swaps++;
        if (in_flight[old] == 0) begin
          swaps_empty++;
          if (u_epoch.draining || !u_epoch.fold_pending)
            miss("swap with none in flight without FOLD at once");
        end else if (!u_epoch.draining || u_epoch.drain_count != in_flight[old])
          miss($sformatf("swap drain count %0d for %0d in flight", u_epoch.drain_count, in_flight[old]));
      end else if (was_draining) begin
        if (was_retire && was_result_epoch == old && in_flight[old] == 0) begin
          drains++;
          if (was_accept)
            drains_accept++;
          if (u_epoch.draining || u_epoch.drain_count != 0 || !u_epoch.fold_pending)
            miss("last retire of the old epoch without drain and FOLD at that edge");
        end else if (!u_epoch.draining || u_epoch.drain_count != in_flight[old])
          miss($sformatf("drain count %0d for %0d in flight", u_epoch.drain_count, in_flight[old]));
      end else if (u_epoch.draining)
        miss("draining without a swap");

      for (int epoch = 0; epoch < 16; epoch++)
        if (epoch != u_epoch.live_epoch && !(u_epoch.draining && epoch == old) && in_flight[epoch] != 0)
          miss($sformatf("%0d keys of epoch %0d neither live nor draining", in_flight[epoch], epoch));
    end

    // Keys in flight are discarded by the core reset
    if (u_epoch.rst_n !== 1'b1) begin
      primed = 1;
      foreach (in_flight[epoch])
        in_flight[epoch] = 0;
    end

    was_running      = u_epoch.rst_n;
    was_accept       = u_key_input.key_valid && u_key_input.key_ready;
    was_retire       = u_result.res_valid;
    was_result_epoch = u_result.res_epoch;
    was_epoch        = u_epoch.live_epoch;
    was_draining     = u_epoch.draining;
  end

  final
    $display("PROBE epoch loop drains %0d with an accept %0d, swaps %0d with none in flight %0d, misses %0d",
             drains, drains_accept, swaps, swaps_empty, misses);

endmodule

bind acl_top epoch_loop u_epoch_loop ();
