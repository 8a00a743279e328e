=====================================================
Run top_eco_3: the top ECO on a rebuilt frozen top
=====================================================

``make signoff`` rebuilds the frozen top from a clean checkout, and the top
does not repeat run top_16 exactly: in run clean_3 the mirroring step after
the tree's repair mirrored one cell more, and the two tops differ from
there on (``runs/clean_3_make_signoff.rst``). Runs top_eco_1 and top_eco_2
were made on run top_16's top, and their [frozen] table named the two
buffers that the repair had sized and legalization had moved. Run
top_eco_3 ran the top ECO on run clean_3's top instead, to find what a
rebuilt top needs from the scripts.

Each attempt read a copy of run clean_3's ``build/top`` (``6_final.odb``
from commit 305a116), the partition of run clean_3 (byte-equal to run
top_15's), and the kit derived by run clean_3's ``make kit-update``. The
stages ran by ``make top-eco top-eco-timing`` at five threads (four in the
second attempt), and sign-off by ``signoff run signoff/acl_top_eco.toml -j
6``, in a worktree of its own.

1. The partition ECO again
==========================

``make`` first rebuilt the partition ECO, since the shared stage scripts
had changed (``eco/session.tcl``, ``eco/route.tcl``). The database came out
equal by SHA-1 to run part_eco_1's (``4_final.odb`` ``83f31003b87f``): the
partition's repair only swaps flavors, so the new placement code has no
cell to place there. Its sign-off on the new GDS passed
(``SIGNOFF PASS acl_part_eco: 30 passed``), and a second sign-off with
``--release`` passed the same 30 checks. That worktree had no lock folder
beside it, so the lock check was not applicable in either run.

2. The first attempt, on the scripts of commit b4ec687
======================================================

The repair found the same clock subtree root as on run top_16's top, and
three slew drivers instead of six, two of them under other names::

   Key input clock: eco_key_clock_delay8450 ahead of clock_tree_158, below _17207_
   slew sizing hold7974: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst load 263.1 ps
   slew sizing wire7742: BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst load 298.5 ps
   slew sizing wire7738: BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst load 297.4 ps

The [frozen] table excepted ``wire7728`` and ``wire7738`` by name, so a
moved ``wire7742`` would have failed sign-off's placement check. The
attempt was stopped during its route. On the same question, the planted
fault below shows that the legalizer of commit b4ec687 moved both widened
buffers of run top_eco_2 along their rows.

3. Changes to the scripts
=========================

Commits c937948, 0f98a64, c517887 and 183c8b3 change the top ECO so that no
signed-off cell moves on any rebuild, and so that the [frozen] table needs
no name of one build:

* Slew repair sizes a driver only where the larger cell fits where it
  stands (its row has room to the right once fill and decap give way).
  Where it does not, the driver keeps its master, and a new buffer of the
  drive just judged, placed beside it, takes over the net's loads.
* The route stage locks a resized cell that fits where it stands, and
  stops (FLW-214) if a signed-off cell has moved.
* Hold is repaired to the frozen top flow's own margin of 15 ps. With
  the views, run top_eco_2's thinnest flat hold path (a key input block
  output into level 0, 0.55 ps flat at FF) had 12.95 ps.
* New cells join the region they stand in, or the nearest within 20 um,
  as in the top flow's repair stages.
* The route stage places the new cells itself, on the nearest free
  stretch of row inside the cell's region, instead of the detailed
  placer.
* A touched net that the incremental global route leaves without guides
  gets one box over its pins on the lowest three routing layers, and the
  stage stops (FLW-217) on a touched net left without a wire.
* The [frozen] table excepts only the added clock buffer
  (``eco_key_clock_delay*``) and the subtree root ``clock_tree_158``,
  whose driver it changes. Clock tree synthesis names that root, and runs
  top_16 and clean_3 are byte-equal up to ``4_1_cts.odb``.

4. Attempts on the new scripts
==============================

The first attempt on commit c937948 repaired hold with 49 flavor swaps
and one hold buffer, which the resizer put inside the west column's
region. The route's detailed placer, with every signed-off cell locked,
kept the buffer out of the region, since it joined no group, and found no
room within reach::

   [INFO DPL-0035]  hold8453
   [ERROR DPL-0036] Detailed placement failed.

On commit 0f98a64 the buffer joined the west group, and the placer then
tried to move a locked signed-off cell of that group::

   New cells joined to their regions: 1
   [ERROR DPL-0017] cannot place instance hold4501.

On commit c517887 the route stage places the four new cells itself, and
the stages ran through::

   Slew sizing: 1 drivers sized in place, 2 drive buffers added, 0 pins left
   Flavor swaps on min paths: 49 kept, 32 undone
   placed eco_key_clock_delay8450 at (10.746, 179.550) MX, 0.758 um from the repair's place
   placed eco_slew_drive8451 at (567.540, 285.930) MX, 3.024 um from the repair's place
   placed eco_slew_drive8452 at (561.114, 285.660) R0, 1.998 um from the repair's place
   placed hold8453 at (13.770, 202.770) MX, 0.054 um from the repair's place
   Cells placed: 4; fill and decap taken out in all: 189

``check_placement`` passed, and the ECO check counted the changes against
run clean_3's top::

   logic instances: 21336 in the start, 21340 after the ECO
     added                         4
     removed                       0
     resized                       1
     flavor swaps                 49, 49 L to R
     changed                      54  0.253% (limit under 6%, at most 1280)
     moved, not counted            0
   withdrawn instances after the ECO: 0
   ECO-CHECK PASS

Timed on the updated kit with the ECO partition's views
(``make top-eco-timing``)::

     corner mode     setup      TNS     hold fail S fail H  slew   cap clk slew
     SS     func     17.20     0.00    27.85      0      0     0     0    41.70
     SS     shift   420.37     0.00    27.85      0      0     0     0    41.70
     TT     func    194.32     0.00    23.03      0      0     0     0    33.13
     TT     shift   559.18     0.00    23.03      0      0     0     0    33.13
     FF     func    274.13     0.00    14.76      0      0     0     0    30.62
     FF     shift   632.44     0.00    14.76      0      0     0     0    30.62
   TIMING PASS

5. Sign-off
===========

The first sign-off of that database failed on one open net, in the
routing and LVS checks, and on its parasitics::

   fail opens: 1 of 26801 signal nets open: net8449 (u_key_input.input_key[21]$_DFF_P_/SI on V1 at 13.635 205.317 um does not reach hold8453/Y)

The net from the new hold buffer to a scan input had no wire at all. The
incremental global route had left it without guides, with its two pins
2.5 um apart, and the detailed router routes only guided nets, so it
reported no marker. The check added to the route stage reports that net
on that route database (``unrouted: net8449``). On commit 183c8b3 the
stage gave the net a guide over its pins, and the router routed it::

   guide added for net8449 over (13.558 202.797) (14.022 205.407)
   ECO detailed route: 0 markers

The second sign-off, on that database, failed only the levels check and,
through it, the record: the partition's ECO had been rebuilt after its
sign-off, since the shared stage script had changed, so no run had judged
its new GDS, and the top's power then left the partitions out.

For the last attempt the ECO was rebuilt from its start in the
environment that ``make signoff`` gives (``env -i`` with an empty home,
``NUM_THREADS=4`` as ``scripts/signoff_all.sh`` runs it), after a new
sign-off of the partition's ECO (``SIGNOFF PASS acl_part_eco: 30
passed``). The ECO came out with the same changes and timing as in the
earlier attempts, and sign-off passed with ``--record``::

   SIGNOFF PASS acl_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, record

.. table:: Sign-off of run top_eco_3

   ==============================  =====================================
   Figure                          Value
   ==============================  =====================================
   setup slack at SS               +17.20 ps
   hold slack at FF                +14.76 ps (a key input block output
                                   into a scan input of the key input
                                   registers)
   port skew at FF, ``clk``        37.4 ps (limit 45.45 ps)
   power                           194.18 mW
   IR drop of the top              1.066% VDD, 1.248% VSS
   changed instances               0.253% (54 of 21,336)
   wire length                     671,921 um
   ==============================  =====================================

``runs/signoff.csv`` now holds these figures for ``acl_top_eco``. They
replace run top_eco_2's, which were of run top_16's top and the scripts of
commit 984c6c1. The record check was not applicable in that run, since it
wrote the record.

``make eco-checks`` then ran the seven own checks on this ECO build and
its sign-off outputs, in the same environment (run eco_checks_3)::

   four-state      FOUR-STATE PASS: 402 samples, no unknown control output (12 s)
   flat-timing     FLAT-TIMING PASS (268 s)
   clock-tree      CLOCK-TREE PASS (206 s)
   ir-total        IR-TOTAL PASS (2 s)
   level-targets   LEVEL-TARGETS PASS (10 s)
   idle-power      IDLE POWER PASS: partition 2.84%, block 4.86% (top alone 16.58%), gates open in idle 0 partition, 0 top (438 s)
   scan-shift      SCAN SHIFT PASS (141 s)
   7 checks, failed: none

Flat timing across both levels gives +7.20 ps of setup at SS and +3.70 ps
of hold at FF. The thinnest hold path is again a key input block output
into level 0 (``u_key_input.out_key[151]`` to ``u_level0/a_key[151]_reg``),
now 3.70 ps flat against run top_eco_2's 0.55 ps on the other top. The
clock tree across the hierarchy is at most 141.3 ps apart at SS and 114.3
ps at FF against 158 ps, IR drop per rail (top plus partition) is 1.379%
VDD and 1.529% VSS, and the SLVT share is 3.34% of the partition, 0.59% of
the top and 3.09% of the block, with no SLVT flop or latch.

The picture ``top_eco_3.png`` (``make top-eco-picture``) marks in red the
54 cells that the ECO added or gave another master: the hold swaps and the
clock buffer at the key input block in the west column, a few swaps along
the spine, and the two drive buffers at the north-east corner, beside
level 3.

``make handoff-eco`` wrote this ECO build's views and read them back, in
the same environment::

   HANDOFF acl_part func: 1 clocks, every loaded driver annotated, setup 7.2 ps, hold 30.0 ps at SS
   HANDOFF acl_top func: 2 clocks, every loaded driver annotated, setup 17.2 ps, hold 27.8 ps at SS
   HANDOFF PASS: 24 files in build/handoff_eco, listed in build/handoff_eco/MANIFEST.sha1

Its first try stopped before it began, as in run clean_5::

   make: *** No rule to make target '/4_final.gds', needed by 'handoff-eco'.  Stop.

The Makefile included the hand-off fragment ahead of the ECO fragments,
so the ECO folders in its prerequisites were still empty when make read
them. The hand-off fragment is now included last.

6. Faults
=========

``tests/faults/eco_fault.sh`` gained two faults against the route stage,
each planted in a copy of a repair database: a signed-off ``BUFx2`` made a
``BUFx24`` in a row with no room, and a new buffer in the middle of
partition ``u_level0``, far from any free row. On run top_eco_3's repair
database both stopped the stage::

   [ERROR FLW-0214] signed-off cells moved by legalization: hold1853
   [ERROR FLW-0215] no free place within reach for eco_fault_buried (BUFx2_ASAP7_75t_R)

On run top_eco_2's repair database (from the scripts of commit b4ec687),
with the detailed placer of that commit, the first fault also named the
two buffers that its own repair had widened and the placer had moved::

   [ERROR FLW-0214] signed-off cells moved by legalization: hold1853, wire7728, wire7738

These were first run by hand on the fault script's commands. Its
frozen-timing fault now matches any count of slew misses, since a rebuilt
top has its own.

Later, the whole fault script of commit 5def612 ran on this run's ECO
build, with the command of ``make top-eco-fault`` (``NUM_THREADS=3
tests/faults/eco_fault.sh top build/top_eco build/kit_update
build/top/6_final.odb``, called directly so that make would not judge the
build's stage stamps), from 02:30 to 02:35 UTC on 25 December. It planted
eight faults, caught all eight and exited 0::

   FAULT CAUGHT: withdrawn: MISS  withdrawn cells: 1 instances, first ack_rdata\[11\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_SL)
   FAULT CAUGHT: signoff_withdrawn: sign-off structure:run error: corner TT has no Liberty for SDFHx1_ASAP7_75t_SL
   FAULT CAUGHT: changes: MISS  changed instances: 1556 of 21336, 7.293%, not under 6%
   FAULT CAUGHT: signoff_changes: sign-off goals:changed_instances_pct fail: 7.2928 (at most 6)
   FAULT CAUGHT: block_moved: MISS  blocks and memories: 1 changed, first u_level0
   FAULT CAUGHT: wide_resize: [ERROR FLW-0214] signed-off cells moved by legalization: hold1853
   FAULT CAUGHT: buried_cell: [ERROR FLW-0215] no free place within reach for eco_fault_buried (BUFx2_ASAP7_75t_R)
   FAULT CAUGHT: frozen_timing: MISS  SS func: 3 slew and 0 capacitance violations

7. Not run or not checked
=========================

The worktree of this run had no lock folder beside it, so sign-off's
lock check was not applicable. The ECO's stages ran on a copy of run
clean_3's build, not from a clean clone; a clean-clone ``make release``
of these scripts has not run. The whole fault script ran later on this
build (section 6), called directly rather than through make. The
scripts of run top_eco_3 were not run again on run top_16's top. The
route stage's retry after DRT-1231 was not needed. ``repair_design``
after the sizing did not run.
