===========================
Checks across the hierarchy
===========================

Sign-off times each level alone, the top by the partition's Liberty views,
and judges neither flat timing, the clock tree across both levels, nor the
two levels' IR drops added together. Four scripts of the project's own cover
that. Each prints its figures and ends on a line ``NAME PASS`` or
``NAME FAIL``, with exit status 0 only on a pass. A missing file, an unread
report section, a line that does not parse or a tool error ends in a fail.

1. Checks
=========

The checks, their make targets and what each judges are listed below.

=====================  ==============  ==========================================================
Script                 Target          Judged
=====================  ==============  ==========================================================
flat_timing.sh         flat-timing     setup at SS and hold at FF not negative, over all 8 copies
clock_tree.sh          clock-tree      launch against capture clock on boundary paths, 158 ps
ir_total.py            ir-total        top drop at the partition pins plus partition drop, 2.5%
level_targets.sh       level-targets   SLVT share at most 25%, no SLVT flop or latch, signal
                                       layers, M8 and M9 supply
=====================  ==============  ==========================================================

The first two share one OpenSTA session a corner (scripts/hier_sta.tcl),
two sessions at a time. Each reads the kit's Liberty of its corner, both
final netlists, links ``acl_top`` with ``acl_part`` as a netlist, reads the
top's SPEF and the partition's SPEF once for each copy (``read_spef -path
u_levelN``), sources the top SDC in func mode and propagates the clocks. The
SPEF is read again after the SDC, so that the SDC's port loads reach the
nets. The kit's SEQ Liberty is copied with the clock gates' falling-only
arcs made unconditional, exactly as sign-off copies it, because OpenSTA
passes no rising edge through an ICG whose enable is held.

The top SDC sets its port budgets with ``at_mean_arrival``, which averages
over every register that the timer reports. Flat, that would take in the
partitions' registers and memories and move the reference. While the SDC
is read, the partitions' clock pins are therefore hidden from that average,
so the budgets count from the top's own registers, as in the top's sign-off.

Boundary paths are those through a pin of ``u_level0`` to ``u_level7``.
For the clock tree, every boundary pin is traced to the registers that
launch into it and capture from it, and the latest launch is set against
the earliest capture (setup side) and the latest capture against the
earliest launch (hold side). The partition SDC leaves 158 ps for clock
arrival between levels, so either difference over 158 ps fails. Arrivals at
every register and memory clock pin are given per level, with the spread and
the distance to the top's registers, but they are not judged.

The SLVT share counts instances. Taps, fill and decap are left out, and the
memories and partitions are not counted. The whole block is the top plus
eight times the partition. Layers are read from the signal nets' routed
wires and vias and from the port pins. A database without routed signal
nets fails, because its layers cannot be judged.

2. Inputs of this run
=====================

No routed database and no sign-off output of either level existed during
this run. The checks were run on what existed, which is listed below.

=====================  ================================================================
Check                  Input
=====================  ================================================================
flat timing, clocks    netlists written from both levels' 4_cts databases (partition
                       flow at 7f6ecc5, top flow at 31a26af), no parasitics
IR drop                voltage files from an own ``analyze_power_grid`` run on both
                       placed databases, 20 mW given to each partition at the top
SLVT and layers        build/part/4_cts.odb and build/top/4_cts.odb
=====================  ================================================================

The scripts were at commit 405ddce. The netlists without SPEF time every
wire as zero, so the timing and clock figures below count cell delays only
and each run fails on the missing parasitics. The IR inputs only show that
the script reads and adds the files. Its figures are not the design's.

3. Results
==========

Flat timing and the clock tree on the netlists after the clock tree give
the figures below.

===========================================  ==========  ==========
Figure                                       SS          FF
===========================================  ==========  ==========
setup WNS, whole hierarchy                   +85.5 ps    -
hold WNS, whole hierarchy                    -           -77.2 ps
hold TNS, failing endpoints                  -           -29.6 ns, 2,120
worst boundary path                          +360.2 ps   -60.6 ps
worst register path inside a partition       +99.0 ps    -38.2 ps
clk arrival, top registers                   402 to 532  235 to 315
clk arrival, partition registers             377 to 475  222 to 284
clk arrival, memories                        396 to 397  233
mean partition minus mean top                -59.4 ps    -34.2 ps
spread over all 32,811 sinks                 154.9 ps    93.4 ps
boundary skew, launch later                  180.8 ps    105.3 ps
boundary skew, capture later                 197.9 ps    115.5 ps
boundary pins over 158 ps                    399         0
===========================================  ==========  ==========

The worst hold paths are the top's own, into scan inputs of the hub, and
the worst boundary hold path runs from ``u_level4/sp_corrected_reg`` to the
top's ``pair_3_4_corrected[0]``. On both, the capturing register is clocked
107 to 116 ps after the launching one at FF. At SS the skew from the top's
registers into levels 0 and 4 and from the levels' answer registers back to
the top passes 158 ps. Without wires these are indications only.

Later clock trees of both levels, rebuilt by their flows during this run,
were timed flat in the same way. The later top tree alone (netlist checksum
48b34b13, with the first partition) and both newest trees (partition
100ac727, top a84f5af5) are compared with the first run below.

===================================  ==============  ==============  ==============
Figure, SS / FF                      first trees     later top       newest both
===================================  ==============  ==============  ==============
setup WNS                            +85.5 ps        +99.0 ps        +107.1 ps
hold WNS                             -77.2 ps        -144.2 ps       -161.2 ps
hold failing endpoints               2,120           3,119           2,937
mean partition minus mean top        -59.4 / -34.2   -156.2 / -90.1  -166.3 / -95.9
boundary skew, launch later          180.8 / 105.3   237.5 / 134.5   312.1 / 177.0
boundary skew, capture later         197.9 / 115.5   331.9 / 187.9   362.0 / 205.0
boundary pins over 158 ps            399 / 0         5,392 / 38      5,344 / 389
===================================  ==============  ==============  ==============

In the newest run the worst hold path runs from ``u_level7/out_epoch[0]_reg``
to the top's ``res_epoch[0]``, clocked at 208 ps and 413 ps. The top's tree
appears balanced to a partition latency that is longer than the partition's
own registers see when timed flat. This has to be confirmed with wires.

SLVT share and layers on the databases after the clock tree are given below.

===========  ======  ======  =======  ======  ==========================
Level        SLVT    LVT     RVT      SLVT %  Layers
===========  ======  ======  =======  ======  ==========================
acl_part     747     7,213   16,460   3.06    not routed, cannot judge
acl_top      22      12,942  5,295    0.12    not routed, cannot judge
whole block  5,998   70,646  136,975  2.81    supply on M8 and M9: yes
===========  ======  ======  =======  ======  ==========================

Every check fails on these inputs, as it must without parasitics, sign-off
voltage files or routing. The SLVT share passes on its own.

4. Planted faults
=================

Each check was seen to fail once on a planted fault under tests/faults,
each with its own script that passes only when the check fails with the
expected message. The messages are listed below.

=========================  =============  ==========================================================
Fault                      Check          Message
=========================  =============  ==========================================================
hier_short_period.sh       flat timing    fail: setup at SS misses by 123.52 ps (TNS -46903.05 ps)
hier_late_partition.sdc    clock tree     fail: SS: 2417 boundary pins have launch-capture skew over
                                          158 ps, worst 1061.5 ps
hier_deep_drop.sh          IR drop        fail: VDD drops 27.022 mV in all, over 17.50 mV
hier_slvt_swap.tcl         level targets  fail: SLVT share of acl_part is 35.37%, over 25%
=========================  =============  ==========================================================

The short period copies the top SDC with clk at 700 ps. Without the fault
the same netlists gave +85.5 ps at SS, so the miss is exactly the 209 ps
taken away. The late partition derates every clock cell delay in
``u_level5`` by four, which lifts its registers to about 1,035 ps at SS. A
latency set on its clock pins was tried first and had no effect, since
OpenSTA ignores a pin latency on a propagated clock. The deep drop copies
the partition's VDD file with every node 20 mV lower. It passed at 7.02 mV
before. The SLVT swap turns every third logic cell of the partition into its
SLVT twin (7,891 instances).

5. Not run
==========

Flat timing, the clock tree and the IR sum have not been run on routed
layouts with sign-off's parasitics and voltage files, so no figure above is
a sign-off figure. The partition's routed database and the sign-off output
of both levels are needed: ``make flat-timing clock-tree ir-total
level-targets`` reads build/signoff/acl_part, build/signoff/acl_top and both
6_final databases. The top's voltage file gives one node a partition and
rail, chosen by the solver, and that node stands for the partition's supply
pins. The faults of the timing checks were planted on the netlists without
parasitics.

6. Run on the routed levels (run top_15)
========================================

The four checks, with idle power and scan shift, ran on run top_15: both
6_final databases and the output folders of both whole sign-off runs
(``SIGNOFF PASS`` on each), after the top's capture-clock swaps. Scripts
at commit 7a24de4, where the IR sum reads a check's figures as sign-off
1.6d writes them, as objects with a value: the earlier parser had stopped
on them with a Python error, which failed the check.

=============================  ==========================================================  ======
Check                          Figures                                                     Result
=============================  ==========================================================  ======
flat timing                    setup at SS +5.02 ps (inside the partitions; top +22.18,     pass
                               across boundaries +89.48); hold at FF +5.18 ps (top
                               key_valid to u_epoch; inside +10.08, across +14.33)
clock tree                     SS: 12 boundary pins over 158 ps, worst 189.5 ps (top to    fail
                               u_level6 and u_level1 sp_cmd_op[2], launch later); FF: 0
                               over, worst 115.2 ps
IR drop, top plus partition    VDD 7.44 + 2.19 = 9.62 mV, 1.375%; VSS 8.71 + 1.96 =         pass
                               10.67 mV, 1.524% (limit 2.5%, 17.50 mV at 0.700 V)
level targets                  SLVT 3.20% partition, 0.66% top, 2.96% whole; signal        pass
                               layers M2 to M6 (partition), M2 to M7 (top); supply M8, M9
idle power                     idle against full load 2.86% partition, 4.85% block         pass
scan shift                     4 partition chains (891 and 892 flops) and 20 top chains    pass
                               (85 to 1,784 flops) shift through
=============================  ==========================================================  ======

Flat timing agrees with both sign-off runs: the worst setup is the
partition's own (+5.02 ps, as timed alone) and the worst hold the top's own
(+5.18 ps at FF, sign-off +5.18 ps). Across the boundaries the margins are
wider than inside either level.

The clock tree across the hierarchy misses its budget at SS only. The
top's registers reach from 708.1 to 841.0 ps at SS (a spread of 132.9 ps),
while each partition's registers lie within 50.9 ps of one another; the
worst pins are the command ports of the pair stages into levels 1 and 6
(launch 188.8 and 189.5 ps after the capture) and the answer registers of
levels 0, 3, 4 and 7 into the top (capture later by up to 181.3 ps).
Flat timing of the same paths passes with +89.48 ps of setup and +14.33 ps
of hold, so the budget of 158 ps that the partition's SDC sets aside for
clock arrival between levels is spent by the top's own spread, not by a
path that fails. The miss stands in signoff/pending with its figure. The
IR sum, the level targets, idle power and scan shift pass.
