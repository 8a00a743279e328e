======================================
ACL Tree-Walk Engine: Design Review
======================================

1. Result
=========

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Cases A and B were found by a later review of the same architecture. Every
fault is fixed in the specification or in *ACL Tree-Walk Engine: Ports,
Registers and Behaviour*, and no target was relaxed.

The faults are listed below with the test or run that covers each. Bench
runs carry the testbench's run names, and their results stand in the run
records. The two protocol models
are run by ``make model`` and pass.

.. table:: Review faults

   ===  ===============================================  ========  ===============================================  ==========================================
   No.  Failing case                                     Severity  Fix                                              Covered by
   ===  ===============================================  ========  ===============================================  ==========================================
   R1   On an idle engine a spine command reaches a      serious   ``sp_wake`` runs one cycle ahead of every        ``review``, ``epoch_pipeline`` model
        level whose root gate is closed and is lost, so            command on the same path, spine stage valids
        a lost FOLD leaks nodes and a lost ALLOC hangs             clear after use, and the hub gate stays open
        the port. A held spine stage can replay.                   while a stage holds a command.
   R2   The root-gate enable had no reset term, so       serious   The reset is in every gate enable, the enable    four-state run, ``min_reset``, ``review``
        power-up values below a closed gate survive:               register resets to 1, and the minimum reset
        X on ``res_valid``, a phantom result, old                  length counts the gate.
        bitmaps after reset.
   R3   At ``NUM_BOUNDS`` = 12, split 4 or 8 gives a     serious   *wa* and *wb* by clog2, blocks of                ``splits``, block-size table of the
        child offset up to 72, outside a 64-node                   2^(wa+wb) nodes, ALLOC up to 128, and a split    specification
        block.                                                     above ``NUM_BOUNDS`` is a node error.
   R4   A 130 x 120 um partition at 54% holds 8,424      serious   Outline sized from the first synthesis, about    floorplan check: synthesized cells, taps and
        um², against 8,897 um² of content (57%).                   130 x 130 um, block about 585 x 295 um.          macros in the 52.15% to 54.00% band of the
                                                                                                                    locked outline (53.04%, run top_15); 57.49%
                                                                                                                    routed with every inserted cell, as a figure;
                                                                                                                    the whole sign-off run of partition run 16
                                                                                                                    passed
   R5   The root-gate enable register clocked near the   serious   Clock it at the mean arrival of the port         sign-off ``clocks`` check of the routed
        clock pin is 150 to 200 ps ahead of the port               registers, or list it as a timing offset with    partition passes (partition runs 14 and
        registers, beyond the 45 ps port-skew limit.               its reason.                                      16; port skew 20 ps in run 16); the
                                                                                                                    tree balances the register to the flops
   R6   Level 0 is driven from the key register, so no   minor     A stamp register follows the key input           ``idle``, ``review``
        registered wake can lead the first key after               register, whose valid is level 0's wake.
        idle.                                                      Latency becomes 36 cycles.
   R7   Keys are accepted during the two cycles in       minor     ``key_ready`` is forced low by the               ``core_reset``
        which the reset crosses its synchronizer.                  synchronized reset after its register, and keys
                                                                   in flight are discarded without a result.
   R8   An ALLOC clearing its block from a bitmap value  minor     One next-state expression on the current value   ``fold_alloc``, ``epoch_pipeline`` model
        read before a FOLD loses the freed nodes.                  for every free-bitmap update.
   R9   The read-path estimate used the macro's          minor     Budget 240 ps with the 10% derate.               sign-off timing of the routed partition
        typical 218 ps without its derate.                                                                          at SS: the read path missed by 7.4 ps
                                                                                                                    (run 14) and is met after the ECO's
                                                                                                                    flavor swaps (run 15); setup +5.0 ps at
                                                                                                                    SS in the whole sign-off run of run 16
   R10  The kit's macro model ORs write data into the    minor     A plain-write model for the project's own        ``review``
        word, so a rewritten node reads back with                  simulations, named as the macro's model in the
        multi-bit errors.                                          sign-off configuration.
   A    A RETIRE sent while the old epoch drains is      serious   RETIRE and a new COMMIT are withheld, neither    ``update``, ``epoch_messages`` and
        freed by that drain's FOLD although the live               executed nor acknowledged, from the swap until   ``epoch_pipeline`` models
        tree still uses the node.                                  FOLD has been applied in every level.
   B    After a register-port reset an old acknowledge   serious   ``reg_rst_n`` lasts at least 32 ``reg_clk``      ``reg_reset``, ``min_reset``;
        answers a new request, which never runs.                   cycles (longest core operation and both          ``epoch_messages`` model
                                                                   synchronizers), the held flops are not reset,
                                                                   and no new request is taken until the
                                                                   synchronized acknowledge is low.
   ===  ===============================================  ========  ===============================================  ==========================================

Note that a register master on this port cannot reach the drain window of
case A: the drain of at most 36 cycles ends before the next request crosses
the synchronizers. The ``update`` run therefore shows a RETIRE withheld
between the end of the drain and the FOLD, and the message model covers
the drain window itself.
