=====================================================================
Runs top_22 and top_23: port registers against the register mean
=====================================================================

Runs top_22 and top_23 rebuilt the top from synthesis on a rebuilt
partition, with the tree balanced on a fitted clock wire estimate at SS
and FF at once (top_22), and then with the port registers brought near
the register mean on the extracted routed top (top_23). Every stage ran
at eight threads in main's build folder.

1. Partition
============

``make part-final part-views`` rebuilt the partition from synthesis on a
new machine. Its ``4_cts.odb`` is byte-equal to run part_18's
(``206389d0e316``), and sign-off passed again::

   SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2. Clock wire estimate
======================

Run top_20's routed top showed its gate groups up to 50 ps from where the
tree had put them against the register mean. ``scripts/clock_wire_fit.tcl``
compared each group's mean arrival on sign-off's extraction with the
placement estimate at M5's resistance and M5's capacitance times a scale,
on run top_20's final database. The worst group difference was 49.8 ps at
a scale of 1.0, 26.0 ps at 1.2, 21.7 ps at 1.3 and 23.1 ps at 1.4. At 1.4
the two groups that hold port registers matched within 4 ps at SS and
FF, so the tree stage and the repair after it now use that estimate.

The group balance also chose its delay stages for SS alone, and the key
input group, behind a chain of BUFx4 that speeds up more at FF than the
hub's wire-heavy tree, came out about 25 ps early at FF. The stage count
of each group is now the one that brings it nearest the hub group at SS
and FF at once (26.0 and 14.5 ps a stage).

A first try (run top_22a, in a worktree, stopped at its global route)
left five groups 30 to 125 ps late. The balance measured each
group after several others had been changed with no new estimate, so a
group on a tree net whose loads had just moved read early. Each change is
now estimated before the next group is measured, and ungated registers on
the feed's register chain no longer take over that chain, which also
carries the hub gate. Run top_22's tree report at placement parasitics:

.. code-block:: text

   group                  flops       SS  offset       FF  offset
   u_hub.u_gate.u_icg      1919    705.5    +0.0    435.5    +0.0
   ungated                   91    702.8    -2.7    443.2    +7.7
   _17207_                  350    735.1   +29.5    425.9    -9.6
   _17211_                   37    747.5   +41.9    434.0    -1.5
   _17213_                  548    692.8   -12.7    436.0    +0.5

3. Sign-off of run top_22
=========================

Every check but one passed. The key input group now stands within
26 ps of the mean at every corner, and the port skew moved to two other
sets of port registers::

   OPEN  clocks       15 of 16 items passed, 370 s
           fail port_skew/func/SS/clk: 0.062315 ns (at most 0.04545), u_key_input.input_valid$_SDFF_PN0_/CLK at 0.6066, mean 0.669; 43 of 389 port registers over

The group means against the register mean on sign-off's extraction, and
on the estimate at 1.4, are given below (SS/FF, ps).

==================  =====  ===============  ===============
Group               Flops  Extraction       Estimate x 1.4
==================  =====  ===============  ===============
ungated             91     -32.9 / -13.2    -7.4 / +6.4
``_17207_`` (keys)  350    +25.5 / -5.5     +23.3 / -11.4
``_17211_``         37     +45.7 / +6.0     +36.2 / -2.9
hub gate            1,919  -3.1 / -1.2      -3.7 / -0.6
==================  =====  ===============  ===============

The ungated key input registers (``input_valid``, ``out_valid``,
``ready_q``) were 58 to 62 ps early at SS and 24 to 27 ps early at FF.
Their branch leaves the register tree's root near the hub and reaches the
key input block over one 200 um wire to a BUFx4. Extraction times that
wire at 105.6 ps at SS and the estimate at 145.2 ps, so the tree balanced
the branch 40 ps early. Such a wire is routed on the upper layers, which
one scale of M5 cannot describe, while the shorter wires of the hub tree
need the scale. The result registers behind ``_17211_`` were 46 ps late at
SS, 10 ps later than the estimate.

4. Port registers on the extraction (runs top_23 and top_24)
============================================================

The top's last slew stage on the extracted route (``flow/top/eco_slew.tcl``)
now brings the port registers near the mean before its route
(``flow/top/port_skew.tcl``), from run top_22's databases on. That extraction read the register mean
within 0.1 ps of sign-off's (668.96 ps at SS and 412.15 ps at FF). A
clock net whose port registers stand more than 35 ps from the mean at a
corner gets BUFx8 stages ahead of its loads when early, if hold at its
registers allows, and loses the nearest delay buffer that feeds its
branch alone when late, if setup allows. The stage counts are chosen for
SS, TT and FF at once::

   port registers on clock_delay_2_1_net   11: SS -58.6 -57.7, TT -37.2 -36.3, FF -24.9 -24.0: +2 stages, worst 12.6 ps after
   port registers on clock_delay_1_1_net    8: SS -60.3 -59.8, TT -38.5 -37.9, FF -25.9 -25.3: +2 stages, worst 14.3 ps after
   port registers on clock_delay_10_1_net   1: SS -62.3 -62.3, TT -39.8 -39.8, FF -26.9 -26.9: +3 stages, worst 13.6 ps after
   port registers on clock_tree_274_net    14: SS +45.5 +46.9, TT +22.7 +24.2, FF  +5.6  +7.2: clock_delay_18_22 to come out, worst 23.9 ps after
   Port register delay buffers added: 7, taken out: 1

The 35 ps goal leaves 10 ps of the limit for the route of the touched
clock nets. The step first ran in the stage before the flavor swaps. There
it stopped once at the clock slew step's placement check (DPL-0033, seven
new cells off the site grid), and then, with the cells legalized first, that stage's
route, which lays every net again, stalled in its 18th pass with 1,096
markers (run top_23), so it was stopped. The step now runs in the last
slew stage, which legalizes all new cells at once and routes only the
touched nets. There, sign-off passed the
clocks check, but the branch that lost its delay buffer also launched
earlier, and one scan step missed hold::

   fail hold/func/FF: -0.006892 ns (at least 0), res_epoch[1]$_DFF_P_/QN to u_key_input.input_key[314]$_DFF_P_/SI; 1 of 13842 endpoints miss

The stage saw the same path at -6.9 ps, so after the clock changes it now
puts one HB4 delay cell ahead of each end under 5 ps of hold (run
top_24). The incremental route left 0 markers, and sign-off of run
top_24, with ``--record``, passed::

   PASS  slack        30 of 30 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 348 s
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Run top_24's figures against run top_20 and release 1.0 are given below.

===============================  ==============  ==============  ==============
Figure                           clean_6         top_20          top_24
===============================  ==============  ==============  ==============
sign-off setup at SS / hold      +29.5 / +10.5   +17.0 / +5.9    +5.35 / +5.74
port skew check                  pass            fail (53.6)     pass
flat setup at SS / hold at FF    +5.02 / +9.23   +5.56 / -1.31   +5.35 / +0.25
flat hold across a boundary      +9.23           -1.31           +11.88
top hold cells                   3,949           4,060           5,086
block hold cells                 42,925          13,548          14,574
top slew and repair buffers      3,998           3,460           3,487
top power at TT (mW)             193.4           not recorded    189.4
===============================  ==============  ==============  ==============

Hold cells, buffers and block figures are ``make sizes`` on each run's
databases (run top_24: 1,186 in each partition and 5,086 at the top). The
top carries about 1,000 hold cells more than run top_20, since its groups
now stand later at SS and nearer one another at FF.

The clock tree check across the hierarchy fails on run top_24, and stands
in ``signoff/pending``::

   east_west      23.3    30.0      17.1    15.0  u_level1 -> u_level2 at u_level2/in_done
   turn           77.6    57.0      45.0    34.0  u_turn.out_wake$_SDFF_PN0_ -> u_level4 at u_level4/in_wake
   reset          79.9    63.0      51.4    39.0  g_core_reset[3].u_stage.rst_n_q$_DFF_P_ -> u_level7 at u_level7/rst_n
   fail: SS: 1 boundary pins have launch-capture skew over 158 ps, worst 158.7 ps

The turn and reset stage registers are ungated and on the same long
branches as the early key input registers, but no port path reaches
them, so the port step left them 40 to 60 ps early. The feed puts the
partitions' registers 16 to 24 ps after the top's mean. Flat timing
passes (``FLAT-TIMING PASS``).

The picture top_24_clock.png shows run top_24's clock cells, drawn by
``make top-clock-picture`` as top_16_clock.png is.

5. Not run
==========

The top's kit-update ECO, ``make hold-classes``, the IR drop, idle power,
scan shift and port budget checks and ``make release`` were not run on
these databases. ``make clock-tree`` and ``make flat-timing`` share a
folder of derived Liberty and cannot run side by side: run at once, flat
timing stopped on a missing file, and it passed when run again alone.
