=====================================================
Run top_16: the top's clock trees built by geometry
=====================================================

Run top_15 met flat timing but missed the clock tree check across the
hierarchy at SS: 12 boundary pins had more than the 158 ps that the
partition's port budgets leave for clock arrival between levels (worst
189.5 ps). The top's registers were clocked from 708.1 to 841.0 ps at SS
while each partition's registers lay within 50.9 ps. Run top_16 rebuilt the
top from run top_15's placed database (``3_place.odb``) with new clock
trees, at eight threads, and ran its sign-off and the own checks. The
partition is unchanged (``6_final.odb`` sha1 1fd12bf7be39).

1. Cause
========

The late tail of the top came from two places.

* The tree builder's sink clustering left the far sinks of each net in its
  last cluster. At ``4_1_cts`` leaves of 12 to 21 flops spanned 118 to
  142 um of the spine (``clknet_leaf_95_hub_clk`` from x = 145 to 264 um),
  and the root net of ``clk`` one of 282 um. In a trial with a cluster
  diameter of 15 um, placement parasitics gave such leaves up to 238 ps of
  slew.
* The repair before the route and the ECO route then split those nets
  with buffers in series. ``pair_1_6_cmd_op[2]``, the worst launch, sat
  behind ``eco_clkbuf8944`` and ``eco_clkbuf5994``, 78.8 ps after its
  leaf. The gates behind the hub gate also came late, after a delay
  buffer of the group balance (``sp_cmd_data[173]`` at 833 ps, behind gate
  ``_17209_``).

The tree builder's automatic clustering left leaves of the same spans.

2. Fix
======

``flow/top/clock_tree.tcl`` builds the register trees (specification
section 11.1). Each clock net is cut across the longer side of its sinks'
box until a leaf holds at most 16 sinks within 30 um. BUFx12 branch points
of fan-out four are cut by count, so that every leaf lies at the same
depth, and early subtrees get BUFx4 delay buffers from the lowest branch
points up. Each clock gate drives one buffer beside it. A first version
let an ``ICGx1`` drive its tree and three gates over the spine, with a
732 ps edge. The gates and the ungated tree hang on the nearest trunk
repeater, and the east repeaters past the last load are removed, which
removes ``part_clock_east_3``. The group balance and the partition feed
adjustment of ``cts.tcl`` are kept.

The figures at each stage are given below, SS with the partitions' views.

=====================  ==================  ==================  ==================
Stage, parasitics      Top registers, ps   Spread, ps          Clock-pin slew
=====================  ==================  ==================  ==================
run top_15, routed     708.1 to 841.0      132.9               57.9 ps at TT
top_16 ``4_1_cts``     655.6 to 689.5      33.9                27.9 ps at SS
top_16 global route    669.6 to 712.4      42.8                28.8 ps at SS
top_16a, routed        680.9 to 781.8      100.9               32.2 ps at TT
=====================  ==================  ==================  ==================

The routed rows are the clock tree check's latest arrivals, with the 5%
derate. The placed and global-route rows are the arrivals of a scratch
script (not kept) without the derate. The repair before the route split
no clock net. The ECO route split one, a delay chain of the ungated group
(``clock_delay_3_1_net``), and its register is the top's 781.8 ps outlier.
Without it the top spans 680.9 to 745.3 ps. The tree added 30 delay
buffers inside the trees and 136 in the group balance, and the top's clock
power rose from 2.53 to 3.20 mW.

The picture top_16_clock.png (``make top-clock-picture``, written by
flow/top/picture.py from run top_16's routed database) shows the clock
cells by their role: tree buffers red, delay buffers orange, the trunk
and partition feed blue, clock gates green, the one split buffer purple,
other cells grey.

3. Clock arrival per group
==========================

``scripts/clock_groups.py`` reads the clock tree check's output and gives
the latest arrival per group, with the top's registers grouped by the
floorplan's units. Run top_15 and run top_16a are compared below at SS.

==========  =====  ====================  ====================
Group       Sinks  top_15, ps (spread)   top_16a, ps (spread)
==========  =====  ====================  ====================
west        775    727.3 to 751.6 (24)   680.9 to 715.8 (35)
pair_0_7    536    708.1 to 839.4 (131)  694.9 to 738.5 (44)
pair_1_6    537    730.8 to 841.0 (110)  717.5 to 742.3 (25)
hub         960    716.5 to 833.3 (117)  712.2 to 735.3 (23)
pair_2_5    537    715.7 to 786.4 (71)   719.4 to 744.0 (25)
pair_3_4    536    726.8 to 807.8 (81)   699.3 to 745.3 (46)
east        370    750.4 to 803.9 (54)   706.1 to 781.8 (76)
u_level0    3570   726.9 to 777.8 (51)   713.5 to 764.3 (51)
u_level2    3570   743.3 to 794.2 (51)   721.0 to 771.9 (51)
u_level7    3570   726.0 to 776.9 (51)   712.4 to 763.2 (51)
==========  =====  ====================  ====================

At FF the top spans 398.2 to 510.4 ps (top_15: 423.7 to 520.1 ps) and
the partitions 439.4 to 487.8 ps. The other levels lie between the ones
listed. The partition pins are fed at 377 to 391 ps at SS.

4. Sign-off of run top_16a and the slew ECO
===========================================

The clock tree check passed on run top_16a: at SS the worst boundary pin
has 141.9 ps (``u_level3/out_wake``, capture later) and at FF 108.2 ps,
with no pin over 158 ps. Setup was +30.4 ps at SS and hold +10.1 ps at FF
before any flavor swap, so the ECO stage swapped nothing.

Sign-off of run top_16a (``-j 4``) failed two checks. ``electrical`` found
3 pins over the 320 ps slew limit at SS, the turn register's inputs
``u_turn.out_key[175]``, ``[318]`` and ``[30]``. Each is driven by a
``BUFx2`` hold buffer at level 3's far corner over 134 um. On the
parasitics before the ECO route the worst had 253 ps with 28.0 fF. The ECO
route lays every net again, and it came out at 366 ps with 28.5 fF, so
on lower layers. ``record`` found the wire length 3.2% below the recorded
figure, which the new trees and the new route move.

A wider margin in the ECO route's repair was tried first (run top_16b,
every pin within 35% of the limit). It added 326 buffers, and the new
route left 5 other turn-register inputs over the limit (worst 376.6 ps),
so it was not kept. The new stage ``flow/top/eco_slew.tcl`` repairs what
is left on the final extraction. It buffers the pins still over the limit
and routes only their nets again, incrementally. On run top_16a's
database it inserted 3 buffers, touched 6 nets and routed them to no
marker in 9.5 minutes. Run top_16 is run top_16a with that stage.

5. Checks of the new stages, and what was not run
=================================================

The two stops of the tree builder were seen to fail on planted faults in
a scratch copy, on run top_15's placed database: the last leaf cluster of
each net left out stops it with FLW-0085 (88 of 91 sinks of ``clk`` in
leaves), and one register's clock pin taken off after the trees with
FLW-0086. The slew stage's stop on router markers (FLW-0122) was not tried.


Run top_16 was not made from a clean checkout. Its stages were run
directly, with the commands of ``flow/top.mk``, from run top_15's placed
database, since the shared flow steps had changed the stamps of every
stage of both levels. The clean run clean_2 (section 6) repeated the
top's databases byte for byte up to the detailed route.

6. Clean run clean_2, stopped
=============================

Run clean_2 cloned commit e66ead9 (the new trees, before the slew stage)
into an empty folder with the locked limits beside it, and started ``env
-i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8
make signoff`` at 07:26 UTC, beside run top_16. Its steps are listed below.

================  ===========  ====================================================
Step              Time         Result
================  ===========  ====================================================
part_layout       48.5 min     every partition database and view byte-equal to run
                               top_15's (``6_final.odb`` 1fd12bf7be39,
                               ``acl_part_slow.lib`` 60f3d8cfc417)
part_signoff      15 min       ``SIGNOFF PASS acl_part``, 30 checks, the new die-area
                               goal among them
top_layout        stopped      ``5_1_grt``, ``5_1_pre`` and ``5_route`` byte-equal to
                               run top_16's (15dbb9ff9ac0, 3722cfdc4f8f,
                               f1424d5225b3)
================  ===========  ====================================================

The run was stopped at 09:35, in the ECO route, when run top_16a's
sign-off had shown the slew miss of section 4: its top would have repeated
run top_16a's database and failed the same check. No own check ran in it.
A clean run of the commit with the slew stage is still to be made.
