=================================================================
Runs top_25 and top_26: clock terms between levels on extraction
=================================================================

Run top_24 signed off, but the clock tree check across the hierarchy
(``make clock-tree``) failed on four items. Runs top_25 and top_26 trim
the clock on the extracted routed top, in the last slew stage
(``flow/top/eco_slew.tcl`` with ``flow/top/port_skew.tcl``), and run the
stages after it again on run top_24's databases. Every stage ran at eight
threads (six for top_26's route) in main's build folder.

1. Cause
========

The check on run top_24 read these terms (ps)::

   type             SS   limit       FF   limit  worst pair at FF
   east_west      23.3    30.0      17.1    15.0  u_level1 -> u_level2 at u_level2/in_done
   turn           77.6    57.0      45.0    34.0  u_turn.out_wake$_SDFF_PN0_ -> u_level4 at u_level4/in_wake
   reset          79.9    63.0      51.4    39.0  g_core_reset[3].u_stage.rst_n_q$_DFF_P_ -> u_level7 at u_level7/rst_n
   fail: SS: 1 boundary pins have launch-capture skew over 158 ps, worst 158.7 ps

The turn, reset and launch-capture items share one cause. The tree
balances each net of ungated registers with a chain of delay buffers
(``clock_delay_*``) on the placement estimate, where the ungated group
stood 2.7 ps before the hub group at SS. These chains drive registers
scattered over the die (reset stages, the turn register's valid and wake
flags, key input and pair flags), and on the extraction of the routed top
the registers of eight such nets stood 36 to 64 ps before the register
mean at SS and 12 to 28 ps at FF. The port step of run top_24 had
already moved the three chain nets that hold port registers.

The east-west item has another cause. The feed reached the eight
partition clock pins within 0.4 ps on the estimate, but on extraction
levels 2 and 5, behind ``part_clock_leaf_2``, came 4.6 ps after level 1
at FF. Levels 1 and 2 meet only at the feed's root, so their term carries
the most uncommon clock path and binds first.

2. Changes
==========

Three steps were added ahead of the slew stage's route, all on that
stage's extraction, which reads the register mean within 0.1 ps of
sign-off's.

- The feed's leaves and branches take, one swap at a time, the flavor
  (L, SL or R) that makes the worst east-west term least at FF, measured
  as the receiving pin late less the sending pin early less the
  pessimism at their common feed cell. The step stops with FLW-0123 when
  two adjacent levels share no feed cell. That stop was seen once on a
  planted fault (the feed's root renamed in a scratch session).
- The ungated chain nets get BUFx8 stages ahead of their loads by the
  port step's rule, with a goal of 30 ps from the mean. A stage that would
  leave launch setup under the 5 ps margin is dropped. Capture hold is
  left to the delay cell step after it, which now repeats up to four
  rounds.
- The port step itself is unchanged and made the same choices as in run
  top_24.

Run top_25's step log::

   part_clock_leaf_2 to BUFx8_ASAP7_75t_SL: 12.6 ps at FF, 23.1 ps at SS
   chain registers on clock_delay_3_1_net   3: SS -57.4 -56.9, TT -32.3 -31.8, FF -17.7 -17.2: +2 stages, worst 11.4 ps after
   chain registers on clock_delay_5_0_net   1: SS -62.0 -62.0, TT -39.4 -39.4, FF -26.9 -26.9: +3 stages, worst 13.6 ps after
   chain registers on clock_delay_9_1_net   9: SS -64.0 -63.6, TT -41.3 -40.8, FF -28.2 -27.7: +3 stages, worst 12.8 ps after
   Ungated chain delay buffers added: 18, taken out: 0
   Delay cells for hold after the clock moves: 1

Run top_25 signed off (``SIGNOFF PASS acl_top``), and its clock tree
check passed every item but one, the east-west term at FF at 15.4 ps.
Level 2 had gained only 1.3 ps, and levels 3 and 4 had lost 1.4 ps. The
stage routes again every net whose pins changed cell, master or place,
so the swapped leaf's input net, which is the branch's output and also
feeds the other leaf, had been routed afresh. A flavor keeps the cell's
footprint and pins, so in run top_26 the feed swaps come before the
stage records the nets, and the feed keeps its wires. The incremental
route then touched 39 nets and left 0 markers.

3. Results of run top_26
========================

``make clock-tree`` on run top_26 passed. The terms and the launch-capture
skew against run top_24 are given below (ps, SS / FF).

====================================  ===============  ===============  ===========
Item                                  top_24           top_26           Limit
====================================  ===============  ===============  ===========
east_west                             23.3 / 17.1      24.6 / 13.4      30 / 15
turn                                  77.6 / 45.0      39.4 / 24.8      57 / 34
reset                                 79.9 / 51.4      29.9 / 33.6      63 / 39
key_input                             12.5 / 39.7      12.6 / 39.7      77 / 80
spine                                 54.2 / 39.4      53.7 / 39.4      67 / 42
to_top                                100.9 / 37.6     100.9 / 40.9     114 / 89
scan                                  2.8 / 2.6        2.8 / 2.6        7 / 6
worst launch-capture skew             158.7 / 99.2     129.9 / 89.4     158
====================================  ===============  ===============  ===========

Flat timing across both levels (``make flat-timing``) passed, with setup
+5.34 ps at SS, hold +0.25 ps at FF inside the partitions and +18.15 ps
at FF across a boundary (``pair_3_4_cmd_data[235]`` to level 4), against
+11.88 ps on run top_24.

The picture top_26_clock.png shows run top_26's clock cells, drawn by
``make top-clock-picture`` as top_24_clock.png is.

Sign-off of run top_26, with ``--record``, passed::

   PASS  slack        30 of 30 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  drc          3 of 3 items passed, 2316 s
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +5.34 ps at SS and hold +5.45 ps at FF, and power at TT is
189.46 mW, as on run top_24 within 0.01 ps. ``make sizes`` counts 862
clock buffers at the top, 18 more than run top_24, and the same 5,086
hold cells (14,574 in the block) and 3,487 slew and repair buffers.

4. Kit-update ECO of the top (run top_eco_4)
============================================

``make top-eco top-eco-timing`` on run top_25's database first stopped in
its repair with FLW-0203. The hold flavor swaps had put
``held_addr[3]$_DFFE_PP_`` into SDFHx2 in R, and its 110 um net reached
343 ps at ``_16816_/A``, which no size of that flavor mends. The swaps
guard setup but not slew, so a hold swap whose driver's net then breaks
the slew limit is now undone, and the delay cells after it take over its
hold (one swap undone, slew 0). The guard belongs in the shared flavor
swap procedure (``swap_flavors`` in ``flow/common/steps.tcl``), but every
stage of both levels sources that file, so it was put in the ECO's repair
alone and the procedure is left for a change that rebuilds both levels.
Run top_eco_4 then ran on run top_26's database.

The ECO changed 30 instances (0.136%, against under 6%) and left no
withdrawn cell (``ECO-CHECK PASS``). Its own timing on the raised
extraction was +13.61 ps setup at SS and +10.47 ps hold at FF
(``TIMING PASS``), and sign-off, with ``--record``, passed::

   PASS  frozen       8 of 8 items passed, 78 s
   PASS  slack        30 of 30 items passed, 123 s
   PASS  drc          3 of 3 items passed, 2662 s
   SIGNOFF PASS acl_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Power at TT is 190.09 mW. The seven own checks of the ECO build
(``make eco-checks``) passed: flat timing (setup +6.49 ps at SS, hold
+0.98 ps at FF, +11.61 ps across a boundary), the clock tree across the
hierarchy (east-west term 13.7 ps at FF, spine 41.1 ps against 42 ps),
IR drop per rail (1.360% VDD, 1.509% VSS), level targets, idle power
(3.10% partition, 5.43% block), scan shift and four-state. The hand-off
views of both builds were written and read back (``HANDOFF PASS``, 24
files each).

The own checks of the frozen build on run top_26 passed too: IR drop per
rail, level targets, epoch loop, port budgets, scan shift, idle power
(3.11% partition, 5.44% block), the partition floorplan targets, clock
groups, ``make sizes`` and the kit-update estimate.

After these runs the slack lookups at a net's registers were folded into
one procedure, and so were the ECO repair's lookups of a reported pin's
driver. The slew stage at six threads and the ECO repair at four then
wrote databases byte-equal to those of runs top_26 and top_eco_4
(``5_4_slew.odb`` 65a7b80a1077, ``2_repair.odb`` 5e9b3468c299).

5. Not run
==========

``make hold-classes`` ran on run top_26 and placed every hold cell in one
class (5,086 at the top in 2,342 chains). The feed's flavor step judges
FF only, and its SS term is read from the clock tree check. The spine
term on the ECO build (41.1 ps at FF) is within 1 ps of its limit.
