==============================================================
Run top_27: spine command drivers sized at placement
==============================================================

Run top_slew_2 traced the top's slew and repair buffers to the spine's
command drivers: each command bit leaves its pair register (SDFHx1) by QN
and an inverter (INVx1 or INVx2), and the inverter drives the ``sp_*``
pins of two partitions 68 to 158 um apart. These nets took 945 of the
1,313 buffers of the repair after placement and 1,628 of the 2,062 of the
repair before the detailed route on run top_24. Sizing the drivers before
the pre-route repair cut that stage's buffers to 283, but a second global
route that the sizing needed there laid 59 um of the clock trunk
``clock_tree_37_net`` on M2, and its far pin reached 333.3 ps against the
320 ps limit after the detailed route.

Run top_27 sizes the same drivers where their nets are first repaired,
in the repair after placement (``flow/top/repair.tcl``): every inverter
whose net reaches an ``sp_*`` pin goes to INVx6 and the SDFH register
ahead of it to SDFHx3, and a larger cell keeps its size. The pre-route
stage is as on main, with one global route. The top was built from run
top_26's ``3_2_scan_stitch.odb`` to GDS at eight threads in a private
build folder, with main's flow otherwise.

1. Repair buffers by stage
==========================

The buffers of slew repair (RSZ-0038) of each stage are given below.

==================================  =============  =============
Stage                               Run top_24     Run top_27
==================================  =============  =============
repair after placement              1,313 in 873   852 in 371
repair after the tree               30             15
global route                        67             9
before the detailed route           2,062          270
==================================  =============  =============

2. Routed stages and sign-off
=============================

The detailed route took 22 passes to 0 markers (33 on run top_24), and the
ECO route, which lays every net again, 17. The extraction of the first route had no pin
over the slew limit. ``make sizes`` on the final database counts 1,166
slew and repair buffers at the top, against 3,487 on run top_26 and the
goal of 2,650, and 5,266 hold cells (5,086), 14,754 in the block. The
top's standard cells fell from 21,997 to 19,841.

Sign-off, run without ``--record`` and stopped after its timing checks,
failed on two items::

   fail slew/func/SS: 1 pins over; worst clock_tree_36/A 0.3215 ns (at most 0.32)
   fail setup/func/SS: -0.011029 ns (at least 0), live_epoch[2]$_SDFFE_PN0P_/QN to sp_cmd_data[127]$_DFFE_PP_/D; 1 of 13868 endpoints miss

The pin over the limit is the far end of the 416 um clock trunk
``clock_tree_37_net`` again, as in run top_slew_2, now without any extra
global route. That net is marginal in every build (216.9 to 333.3 ps over
the routes measured) and is the tree's, not the sizing's.

The clock tree check across the hierarchy failed on several items. The
partition feed, balanced on the estimate at the tree stage, put the
partitions' registers 11 to 35 ps after the top's register mean at SS
(0 to 9 ps on run top_26), with levels 0 and 7 some 23 ps before levels 2
and 5. The slew stage's flavor step took the feed's east-west term from
27.3 to 16.8 ps at FF on its own measure, which is still over 15 ps::

   east_west      32.3    30.0      16.8    15.0  u_level5 -> u_level6 at u_level6/in_done
   turn           78.1    57.0      45.0    34.0  u_turn.out_key[162]$_DFF_P_ -> u_level4 at u_level4/in_key[162]
   spine          82.4    67.0      50.2    42.0  pair_2_5_cmd_data[234]$_DFF_P_ -> u_level2 at u_level2/sp_cmd_data[234]
   reset          73.2    63.0      63.4    39.0  g_core_reset[4].u_stage.rst_n_q$_DFF_P_ -> u_level6 at u_level6/rst_n

3. Result
=========

Sizing the spine command drivers at placement meets the buffer goal with
room (1,166 against 2,650), and it is the cause that run top_slew_2
found. It is not kept yet: the build it gave fails sign-off on the clock
trunk's slew and on one setup path, and its partition feed lands far
from the top's registers after the route. Both come from the clock tree's
construction, whose trunk and feed are balanced on the placement estimate
and depend on the route, and they have to be made robust first. The
change is therefore not in the flow. It is the loop of run top_slew_2's
pre-route sizing, moved ahead of ``repair_design`` in
``flow/top/repair.tcl``, with no second global route.

4. Not run
==========

The rest of sign-off (``drc`` and later), the top's kit-update ECO and the
other own checks did not run on this build. The partition was run
part_18's, unchanged.
