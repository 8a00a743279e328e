==========================================
Bench runs: mutants of both configurations
==========================================

The first sign-off mutant draw on the top (bench of commit 97c4de4 and the
RTL of that time, ``NUM_BOUNDS`` = 10) caught 17 of 30 mutants over all
modules, against a bar of 26. Coverage passed at the same time. The tool's
own lines were::

    FAIL  mutants      1 of 2 items passed, 748 s
            fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 64 s

Three groups of survivors stood out. Several sat in boundary slots 10 and
11, which a build of ``NUM_BOUNDS`` = 10 stores but never compares. The
result fields changed while ``res_valid`` was low and no check read them.
The allocator, the root register of the commit and the scan-mode reset
bypass were exercised only at small addresses or not at all.

The fixes were these. ``NUM_BOUNDS`` went to 12 for the size target, which
also puts every boundary slot to use. The interface document now states
that the result fields hold between results, and the bench checks them in
every cycle. New cases allocate whole levels at mixed sizes, commit roots
with every address bit set, reset the engine with a command held in a
level, and apply both resets with ``scan_mode`` high. The new hold check
found a fault in the RTL: level 7 leaves reset one cycle after the result
register, so a key arriving then overwrote the held fields. The result
register now loads only out of reset (commit 3a366cc onwards).

The draws after the fixes are listed below.

=============  ===========================  ==============  ==============
Configuration  Bench and RTL                All (bar 26)    Control (bar 14)
=============  ===========================  ==============  ==============
acl_top        97c4de4, NUM_BOUNDS 10       17 of 30        passed
acl_top        working tree of 20:35        18 of 30        passed
acl_part       working tree of 20:35        20 of 30        passed
acl_part       clean clone of 3a366cc       passed          passed
acl_top        clean clone of 3a366cc       passed          passed
=============  ===========================  ==============  ==============

The survivors left on the top are a root-gate enable register stuck at its
own reset value, a clock-gate test pin inverted, the spine-busy term of the
hub gate, a high bit of the saturating CORRECTED counter, and two terms of
the allocator's free check that the hub never exercises because only one
node operation is outstanding. The first four change only power or need
more than 2^32 corrected lookups, so no short run reaches them.

Survivors of the last draw
==========================

The last draw left six survivors on the top (17, 21, 23, 103, 109 and 111)
and one on the partition (10). Each was followed through the RTL to a
sequence at the ports that shows it, or to the reason why no such sequence
exists. One of them, 111, is now caught. The others change no port in any
run that the bench's rules allow, for the reasons below.

ALLOC clear against the free check (111)
----------------------------------------

The free check of a level registers the node's bit of ``free_next``, so a
key whose stage A falls in the cycle of an ALLOC clear already sees its node
as taken. Mutant 111 drops the clear from the check in level 2. That key
then reads the node as free and fails, one key later than it should. Only
one node operation is outstanding, but a key lookup is not a node operation
and nothing in the rules stops a key from reading a free node. The result is
an error case of section 4 of the interface document, so the difference
reaches ``res_error`` of exactly one key.

The case needs the cycle of the clear, which no port gives directly. The
``fields`` case now writes a leaf into the node that the next ALLOC of
level 2 will return, points the slot 2 keys at it through level 1, and
streams those keys while a timed READ and then a timed ALLOC run. The
READ's ``key_ready`` drop gives the number of ``clk`` cycles from the first
``clk`` edge after the ``reg_clk`` edge that captures a request to the hub
command register. The bench raises both requests only where that capture
edge is clear of every ``clk`` edge by 5% of a period, takes the same
number of cycles for the ALLOC, and adds the spine command timing of
section 5.2 of the specification and the two-cycle search. That gives the
first key whose stage A meets the clear. Every key before it must fail on
the free bit, and it and every later key must give the leaf's rule. The
bench also fails if no key was accepted in that cycle, so the check cannot
pass on an empty stream.

On the real RTL the run passes, and with the mutant it fails at that key::

    mutant 111, test=fields: BENCH FAIL key 15 tag ff11 result error 1 rule 0000,
        not expected in phases 212..212 (lowest allowed 211) (test fields, 25081.128 ns)

Spine busy term of the hub gate (23)
------------------------------------

The hub's gate enable is the registered OR of the synchronized request, the
FOLD request, a register state other than idle, a spine sequencer that is
not idle, and the busy flags of the four pair stages. A near pair stage is
busy while its wake, command valid or answer valid is set. The wake and
command valid are copies of the hub's ``sp_wake`` and ``sp_cmd_valid`` one
edge later on the same gated clock, so whenever one of them is set, the
hub's ``sp_cmd_valid`` or ``spine_wait`` is set as well and the sequencer
is not idle. ``spine_wait`` falls only with an answer or the FOLD count, and
neither can come within a cycle of the command. The answer valid follows a
level's answer, which comes only for a command that the hub waits for in
its spine state, so the register state is not idle in that cycle either.

Whenever a near pair is busy, another term of the enable is therefore high,
and the enable is the same with or without the near pairs. The hub and the
pair stages leave reset from region stages of equal depth, so this holds
from reset on, and no flop ever sees a different edge. No port can show
mutant 23.

Level field of the command register (109)
-----------------------------------------

Mutant 109 inverts the load condition of ``sp_cmd_level`` alone. The
register then loads ``op_wdata[5:3]`` at every hub edge except the edge
that ends REG_EXEC of a COMMAND write. ``op_wdata`` loads only in REG_IDLE,
and every command passes REG_DECODE, where the mutant register takes the
level of that same command. It keeps it through REG_EXEC and loads the same
value again in REG_HOLD and REG_SPINE, so every WRITE, READ, ALLOC and
RETIRE leaves the hub with the level that the real register holds.

The two registers differ only between commands, after a register access
that is not a COMMAND write. The only spine command sent then is FOLD, and
a level takes FOLD whatever the level field holds, since the level compare
qualifies only the four node operations. No port can show mutant 109.

Root gates held open (17, 21 and 10)
------------------------------------

All three leave one partition's root gate open in functional operation.
Mutant 17 holds the enable register of level 6 at 1. Mutant 21 inverts the
test enable of level 4's gate, which is high while ``scan_en`` is low, and
mutant 10 ties it high on the partition.

Every flop below a partition's gate is a stage valid, or a key, word,
bitmap or answer register whose load enable comes from those valids, the
spine command valid, the holding register, the FOLD register or the search
stages. The enable register is the registered OR of all of these, of
``in_wake`` and of ``sp_wake``. A wake leads its valid by one cycle, so in a cycle after which
the real gate closes, every valid is low and every load enable is low, and
the extra edge of the mutant loads nothing. The one exception is the first
cycle of a core reset, in which the real gate is still closed while the
reset is high. The mutant applies the reset one edge early to a partition
that is idle. Its valids are low already, its answer data is zero between
answers, and its bitmaps are reset again at the next edge, before any key
or command can reach them. The partition outputs are the same in every
cycle. With ``scan_en`` high the roles swap, and the same argument holds.
Scan shift itself is not in the RTL, because the chains are stitched in
layout.

These mutants change only the power, which the idle-power check of both
levels measures. No port can show them.

CORRECTED bit 28 (103)
----------------------

Mutant 103 clears bit 28 of CORRECTED at every update short of saturation.
The first port difference comes when the count reaches 2^28. A key adds at
most one correction per level, eight in all, so this needs at least 2^25
keys, 33.5 million cycles or 30.5 ms of simulated time. The twelve runs
together simulate 0.59 ms in about 8 s, so that one count would take some
minutes against the bench budget of 40 s. The earlier figure of 2^32 above
overstates the need, but the conclusion stands.

Probe simulation
----------------

``tests/probe/gate_invariants.sh`` (``make gate-probe``) runs the twelve
bench runs on the RTL with checks bound into the hub, the pair stages and
the eight root gates (``tests/probe/gate_invariants.sv``), outside the
bench because the bench may not reach inside the design. It counts cycles
in which a near pair is busy with every other enable term low (23), node
commands that leave the hub with a level other than ``op_wdata[5:3]``
(109), and cycles with a root-gate enable low and a load enable high (17,
21 and 10), and fails on any of them. On the bench of this change every run
passed with all three counts at zero, for example::

    fields: near busy 2159 alone 0, node commands 701 level mismatch 0,
        closed-gate cycles 663662 with a load 0, with the reset alone 8
    PROBE PASS: 12 runs

The cycles with the reset alone below a closed gate are the first cycle of
each core reset at each level, as argued above. With the near pair 2-5 held
busy (``tests/faults/probe_near_busy.sv``, ``make gate-probe-fault``) the
probe fails, for example with 39,651 cycles of a near pair busy alone in
``fields``. The probe supports the arguments above and does not replace
them, since it sees only the bench's sequences.

Results
-------

The sign-off check of bench, mutants and coverage on the working tree gave
these lines, the last two from the items of its report::

    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 962 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

The draw is the same as before, because the RTL has not changed. Mutant 111
is caught by ``fields`` and the five others survive as argued above.

=======================  ==================  ==================
Item                     Before              After
=======================  ==================  ==================
All mutants              27 of 30            27 of 30
Control mutants          17 of 20            18 of 20
``fields`` run           89,770 cycles,      90,224 cycles,
                         4,986 results       5,134 results
Twelve runs, wall        6.8 s               8.1 s
Twelve runs, simulated   590 us              590 us
=======================  ==================  ==================

The wall times are the sums of the twelve run logs of each sign-off bench
check. The machine was loaded differently in the two checks, and runs
without a change moved by as much as the total did (``fold_alloc`` went from
2.1 s to 2.6 s), so most of the rise is load. The new phase adds 454 cycles
to ``fields``.

The ``fields`` run also passes on the final gate netlist from two random
starts and from all ones. The third random start, the other gate-level runs
and the partition draw were not run again. The bench change touches only
timed accesses, which no other run uses, and the partition survivor 10 is
covered by the argument above.
