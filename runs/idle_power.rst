============================
Idle power against full load
============================

The specification limits idle standard-cell power, with no keys or updates
and the clocks running, to 15% of full load. Sign-off measures full-load
power only, so ``make idle-power`` (``scripts/idle_power.sh``) measures both
on the gate-level netlists and judges the ratio. Macro power (the
``fakeram_256x128`` memories, and the partitions as macros of the top) is
left out of both figures.

Method
======

OpenROAD writes the netlist of the newest database of each level (final,
routed, clock tree or placed, in that order). The cells are modelled from the
kit's TT Liberty (``scripts/idle_power_cells.py``: one assignment a cell, a
flop or latch from the ``ff`` or ``latch`` group, the clock gates as a
latch open while the clock is low, taps and fillers empty). Yosys flattens
the cells into two modules, the top and level 0 of the partition, and the
top's ``u_level0`` takes the gate-level partition while levels 1 to 7 stay
RTL. The project's bench (``tb/acl_tb.sv``) then runs unchanged in Verilator
5.046 around this top, with the bench's memory and clock-gate models, and a
bound module dumps the nets of the top and of ``u_level0``. Net names that
begin with an underscore get a prefix in simulation, because Verilator
traces them only together with all the cells' internal nodes, which would
make the build much larger.

Two runs give the activity, each required to end in ``BENCH PASS``:

=============  ======================================================  ==========
Run            Window                                                  Length
=============  ======================================================  ==========
``workload``   the whole run, as sign-off's power check takes it       17,410 ns
``idle``       ``idle_start_ns`` to ``idle_end_ns`` of the run         2,727 ns
=============  ======================================================  ==========

The idle window opens after reset, after the tree has been written and after
the 64 keys of the first batch have left, and holds 3,000 ``clk`` cycles with
no key and no register access. ``scripts/idle_power_vcd.py`` counts the
transitions and the time high of every net bit in the window, and
``scripts/idle_power_report.tcl`` sets them on every pin of each net in a
fresh OpenROAD session at TT, with the loads and drivers of the level's SDC
and placement parasitics (extracted ones for a routed database). OpenSTA's
own ``read_vcd`` was tried first and left out, since it matches instance pins
and the flattened netlist has only nets. In copies of the Liberty of the memory and of
the partition's view, the clocked output arcs become combinational arcs from
a data input (``ce_in``, ``rst_n``). The timer takes no activity behind a
clocked output, and from ``clk`` the arcs would carry the clock onto every
output net. Pins on the clock ports keep the clock of the
SDC, which the bench runs at exactly that period.

The databases are copied at the start, since the flows may rewrite them
during a run. The check fails on a missing database, tool or Liberty cell
(taps and fillers aside), a bench run that does not pass, an idle window
that the dump does not cover, a tool error, or more than 2% of the
standard-cell pins of any report without simulated activity. It passes when the partition and the whole block are each at or
below 15%, and no clock gate of either level passes a clock edge in the
idle window. The block is the top plus eight times level 0.

The second rule follows the specification's reason for the limit: the
limit needs clock gates near the root of each partition and the spine, and
with no keys or updates every gate of the design has nothing to clock. The
export script lists every ``ICG*`` instance of each database with the net
on its ``GCLK`` pin, and the verdict requires a transition density of zero
on each of those nets over the idle window. A gate missing from the
activity, an unparsed activity line or a database with no clock gate fails
the check. The rule was added after the root gate held open had been
missed on the placed partition (planted faults, below).

Results
=======

The check was run twice, first on the placed databases and then on both
levels after the clock tree, each time with the partition's typical view for
the top's loads. The placed databases have ideal clocks, so their figures
leave out the clock trees. The run on the routed partition below supersedes both.

==================================  =======================  =======================
Run                                 placed                   after the clock tree
==================================  =======================  =======================
partition database                  ``3_place`` (00:46 UTC,  ``4_cts``, sha1
                                    since replaced)          4be4fd1dbb6e
top database                        ``3_place``, sha1        ``4_cts``, sha1
                                    c2e9a5a1b4ac             5d9904b8c4cd
scripts                             commit 566bb75           commit 6a483ee
partition, full load / idle         3.075 / 0.031 mW         5.166 / 0.158 mW
partition ratio                     1.00%                    3.07%
top own cells, full load / idle     2.231 / 0.183 mW         6.018 / 0.779 mW
top ratio                           8.20%                    12.94%
block, top + 8 levels               26.834 / 0.429 mW        47.346 / 2.046 mW
block ratio                         1.60%                    4.32%
time on 2 threads                   6 min 8 s (built)        10 min 44 s
==================================  =======================  =======================

Both runs passed. The run after the clock tree was repeated with the
database copies and the Liberty check added, and gave the same figures in
6 minutes 0 seconds with the simulator already built. Every standard-cell pin
was annotated in both (83,125 in
the partition and 56,666 in the top after the clock tree, of which 37 and
430 sit on the clock ports). Of the 10 minutes 44 seconds, the simulator
build took 6 minutes (Verilator 357 s, of which 197 s are the C++ compiler),
and a second run on unchanged netlists reuses it.

The routed partition (``build/part/6_final.odb``, sha1 9d7204b0790c,
written at 04:16 UTC) was then measured with extracted parasitics, against
the top after the clock tree, since the top has no final database yet. It
passed at 3.02% (5.478 mW full load, 0.166 mW idle), with the block at
4.20% (49.838 mW, 2.094 mW) and the top at 12.81%, in 12 minutes 53 seconds
with a new simulator build. The 17 buffers on the ungated clock take
131.5 uW of the partition's idle power. This is the figure that counts until
the top's final database is measured.

Only one level is simulated as gates in a run, and ``IDLE_POWER_LEVEL``
chooses it (default 0, the level that sign-off names). Level 7, the last
one, was measured once on the same databases after the clock tree, as the
table below shows. Its idle power is the same as level 0's, and its full
load is 6.4% higher, most of it in combinational cells (1.677 against
1.380 mW). Level 0 gives the higher ratio, so the block figure above,
which counts level 0 eight times, is the cautious one.

=============  ==========  ========  ======  ==================  ============
Level          Full load   Idle      Ratio   Block (8 copies)    Time
=============  ==========  ========  ======  ==================  ============
``u_level0``   5.166 mW    0.158 mW  3.07%   4.32%               6 min 0 s
``u_level7``   5.497 mW    0.158 mW  2.88%   4.09%               13 min 25 s
=============  ==========  ========  ======  ==================  ============

The level 7 run includes a new simulator build, which took 7 minutes 26
seconds while the flows of the other levels ran on the same machine.

Where the idle power goes
=========================

After the clock tree, most idle power of both levels is in clock buffers on
the ungated ``clk``, above the root gates. The tables below are from the run
after the clock tree.

In the partition the root gate closes in idle, and only its enable register
and the partition reset stage ``rst_q`` stay on the ungated clock (2.8 uW).
Seventeen buffers between the ``clk`` port and the root gate take 124.9 uW,
79% of the partition's idle power. Eleven of them are the delay buffers
``delaybuf_*_clk`` (7.3 uW each), which the clock tree adds to the ungated
clock.

===============  ========  =========  ==========
Group            Cells     Idle       Full load
===============  ========  =========  ==========
clock buffers    302       126.7 uW   1,056.9 uW
sequential       3,566     12.8 uW    2,722.5 uW
clock gates      8         0.4 uW     6.8 uW
combinational    21,074    18.5 uW    1,379.7 uW
===============  ========  =========  ==========

Leakage is 30.3 uW of the 158.4 uW. Without the buffers on the ungated clock
the partition would idle at about 0.7% of its full load.

In the top, 120 clock buffers carry the ungated ``clk`` in idle and take
588.8 uW of the top's 778.6 uW. The 75 ``clock_delay`` buffers take
230.2 uW, and the buffers that feed the eight partitions' clock pins
(``part_clock_*``) 139.8 uW, which the partitions need in idle too. Another
132.2 uW goes to 91 flops that are clocked on every idle edge although
nothing changes, listed below.

====================================================  =====  =========
Flops on the ungated ``clk``                          Count  Idle
====================================================  =====  =========
``u_hub.corrected_count`` (CORRECTED counter)         32     45.7 uW
``live_root``, ``live_epoch``, ``root_valid``         14     20.9 uW
``u_epoch.live_count``, ``u_epoch.drain_count``       14     19.7 uW
``pair_*_corrected`` (corrected pulses per pair)      10     14.7 uW
reset region copies and synchronizers                 11     16.0 uW
valids of key input, turn and result, epoch flags     10     14.1 uW
====================================================  =====  =========

The CORRECTED counter and the pair stages' corrected pulses change only on a
corrected error but are clocked in every cycle. Below the hub gate, or with
a load enable, they would save about 60 uW. The buffers on the ungated clock
are the larger item: of the block's 2,046 uW in idle, 999 uW are the eight
copies of the partition's 124.9 uW and 230 uW the top's ``clock_delay``
buffers. They follow from the clock trees' latency targets rather than from
the RTL. The block meets the limit with all of them.

Planted faults
==============

Each fault is applied by ``scripts/idle_power_export.tcl`` to its own copy of
the partition database before the netlist is written, and
``tests/faults/idle_power_fault.sh NAME`` passes only when the check fails on
its verdict, with the partition above 15% or a clock gate of the partition
open in the idle window (before the second rule, only the first counted).
``make idle-power-fault`` runs ``idle_gates_on``.

=====================  ==============================  ========  =========  ======  ======
Fault                  Change                          Database  Partition  Block   Result
=====================  ==============================  ========  =========  ======  ======
``idle_root_gate_on``  root gate enable tied high      placed    9.67%      9.56%   missed
``idle_gates_on``      all eight gate enables tied     placed    54.57%     51.27%  caught
                       high
``idle_gates_on``      all eight gate enables tied     clock     80.01%     75.12%  caught
                       high                            tree
``idle_root_gate_on``  root gate enable tied high      routed    53.53%     49.81%  caught
``idle_gates_on``      all eight gate enables tied     routed    79.24%     74.24%  caught
                       high
=====================  ==============================  ========  =========  ======  ======

On the routed databases both rules fail: the share over the limit and the
gates open in the idle window.

With the root gate forced open, the partition's idle power rose from
0.031 mW to 0.297 mW (the root gate itself 47.4 uW, and the flops and gates
on the gated clock), but the seven stage gates below it stay closed in idle,
so the data flops see no edge and the check passed. On a placed database
the limit alone does not show a root gate stuck open while the stage gates
work, so the second rule was added. With every gate forced open after the clock tree, all 3,566
flops are clocked on every idle edge (5.02 mW) and the check fails with::

  IDLE POWER FAIL: partition 80.01%, block 75.12% (top alone 12.94%)

The last run read the same databases as the clean run after the clock tree,
with the scripts of commit 6a483ee, and took 9 minutes 4 seconds. The two
runs on placed databases read the placed top. The ``idle_root_gate_on`` run
read the same placed partition as the first clean run, and the first
``idle_gates_on`` run the placed partition of a later flow run (sha1
abbee5e9f5fd). Both used the report script of commit 566bb75, which differs
from the current one only in how the memory's output arcs are copied.

Clock gates closed in idle
--------------------------

The two routed rows were run after run top_15, with the scripts of this
record's last change, on the signed-off databases of run top_15 (partition
``6_final.odb`` sha1 1fd12bf7be39, top ``6_final.odb`` sha1 5107f1dc3298).
On the clean databases ``make idle-power`` passes with the same figures as
before and every gate closed::

  Clock gates passing edges in the idle window (each must pass none):
    partition 0 of 8
    top       0 of 10
  IDLE POWER PASS: partition 2.86%, block 4.85% (top alone 17.20%), gates open in idle 0 partition, 0 top

With the root gate's enable tied high in the routed partition, the gate
passes 2,200 edges per microsecond (every edge of the 1.1 GHz clock), and
1,835 of the 3,566 flops, those on the gated clock with no load-enable gate
of their own, are clocked on every idle edge. The partition's idle power
rises to 53.53% of full load, so on the routed database the first rule also
catches the fault that it missed on the placed one, where the clocks were
ideal and the tree below the root gate had no buffers to count::

  partition 1 of 8
    u_root_gate.u_clock_gate.u_icg               gated_clk                   2200.2 edges/us
  IDLE POWER FAIL: partition 53.53%, block 49.81% (top alone 17.20%), gates open in idle 1 partition, 0 top

With all eight enables tied high, all eight gates of the partition pass
every edge and the partition idles at 79.24% of full load (80.01% after
the clock tree). The clean run took 303 seconds with the simulator already
built, and each fault run 8 to 11 minutes with a new simulator build, with
the other work of the machine beside it.

Not checked
===========

Levels 1 to 6 were not measured as gates, and the top was measured with the
other levels as RTL. Glitches are not counted, since the simulation has
no cell delays. The partition's power as a macro of the top, and the memory
power, are left out, as the limit concerns standard cells. The placed
clock trees of the run after the clock tree are not routed, and their wires
carry placement parasitics.
