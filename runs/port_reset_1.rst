================================================================
Run port_reset_1: register-port reset across withheld requests
================================================================

A hub that stays in its RETIRE wait when the request falls
(``tests/faults/hub_hold_stuck.patch``, the return to REG_IDLE in REG_HOLD
removed) passed all twelve runs of the testbench. A command waits in
REG_HOLD only while FOLD is pending or running, or, for a RETIRE, while a
commit is busy. Its request falls there only through a register-port
reset, and no run abandons a withheld request. With the fault, the hub
keeps the RETIRE after the reset, starts it when the next request rises,
and acknowledges that request with the RETIRE's read data (zero) without
executing it.

The COMMIT wait next to it has the same two steps, the return to REG_IDLE
and the withdrawal of the commit request. A hub without either
(``hub_commit_stuck.patch``, ``hub_commit_request.patch``) also passed all
twelve runs. All three were run on commit 5492f09's bench with a scratch
build of each patched RTL.

1. Test
=======

A case in run ``reg_reset`` was tried first. It failed ``signoff lock``,
since the testbench and its case files are held equal to the sign-off lock
(``5 of 185 locked files are missing or changed``), so the test is a bench
of its own, ``tests/port_reset/acl_port_reset_tb.sv``, run by ``make
port-reset`` (``scripts/port_reset.sh``). Specification section 14 gives
what it checks.

Its first version ran ``clk`` at 909 ps with the reset one to four
``reg_clk`` cycles after the request, and failed its own check that each
run sees both outcomes::

    retire: FAIL (2 s) retire: trial -1: no trial dropped the withheld request, so the sweep never met one

A monitor bound into the hub of a scratch build (not committed, since the
bench sees only ports) showed why. The RETIRE waited 7 or 8 cycles in
REG_HOLD and left it with the synchronized request still high in every
trial, so the hub had released it before the reset reached the core.
Raising each request in the half cycle in which the last acknowledge is
seen low did not change that at 909 ps. The bench therefore runs ``clk`` at
1.2 and 1.5 ns, which the interface allows, and sweeps the reset over one
to eight cycles. At 1.2 ns the monitor saw the RETIRE wait 7 to 17 cycles, with the
request falling inside the wait in 8 of 16 trials, the number that the
bench counts as dropped.

2. Results
==========

The runs of the bench on the RTL of commit 5492f09 are listed below, each
over 16 trials. Seed 1 is the one that ``make port-reset`` runs.

==========  =========  =====  =======  ========  ==============
Test        clk (ns)   Seed   Dropped  Executed  Verdict
==========  =========  =====  =======  ========  ==============
retire      1.2        1      8        8         pass
commit      1.2        1      5        11        pass
retire      1.5        1      12       4         pass
commit      1.5        1      12       4         pass
retire      1.2 / 1.5  2, 3   8 / 12   8 / 4     pass
commit      1.2 / 1.5  2, 3   4 to 11  5 to 12   pass
retire      0.909      1      0        16        fails, no drop
commit      0.909      1      0        16        fails, no drop
==========  =========  =====  =======  ========  ==============

At 0.909 ns, 2 RETIREs and 6 COMMITs were acknowledged before the reset.

3. Faults
=========

``make port-reset-fault`` runs the bench on each faulty hub. Each fails the
test of its own wait at both clock periods, and passes the other::

    hub_hold_stuck retire_1.2: FAIL (0 s) retire: trial 0: first access after the reset: ID read gave 00000000, expected 0ac10c01 (570.188 ns)
    hub_commit_stuck commit_1.2: FAIL (0 s) commit: trial 0: reg_ack not 1 after 400 reg_clk cycles, for the access to 0000 (2046.188 ns)
    hub_commit_request commit_1.2: FAIL (1 s) commit: trial 0: commit never folded, STATUS 00000157 after 200 polls (7678.188 ns)
    hub_commit_request commit_1.5: FAIL (0 s) commit: trial 0: STATUS 000001f1 after commits of roots 0 and 1 from epoch 0 (2486.188 ns)

4. Not run
==========

The bench runs on the RTL only, not on the netlists. Sign-off and the
layout were not run again, since no RTL, constraint, limit, flow script or
file of the testbench changed.
