==========================================================
Run core_reset_1: core reset against a register access
==========================================================

A core reset (``rst_n`` alone) that met a register access left the block
in states that the interface document rules out. The hub's reset cleared
its acknowledge level, its read data and its state, while the ``reg_clk``
side, which ``rst_n`` does not reset, kept its request level high. After
the reset the hub took that level as a new request and executed the
access from the start on the reset state, whether it had answered it or
not. An answered ALLOC, COMMIT or WRITE ran a second time, a pending
RETIRE set retired bits on the all-free bitmaps that the next FOLD freed
under the next tree, a pending WRITE wrote the cleared WDATA registers,
and a read could be captured while its data were cleared.

1. Fix
======

Commit 93295e8 changes ``rtl/acl_hub.sv`` only:

* The acknowledge level and the read data are cleared in reset only while
  the synchronized request is low. An access answered before the reset
  keeps its answer, and the hub leaves reset in its acknowledge state,
  waiting for the request to fall.
* A request that is high and unanswered at the last edge of the reset is
  marked. The hub executes it from the start, except that a marked
  COMMIT, WRITE or RETIRE is acknowledged without effect. Reads, writes to
  ECC_FLIP and WDATA0-7, READ and ALLOC run on the reset state as before.

The outcomes are stated in section 2.1 of the interface document and
section 8.1 of the specification. The reason of the ``ack_rdata``
crossing in both top sign-off configurations now says that the data are
held through a core reset too.

2. Test
=======

``make reset-access`` (``tests/reset_access/acl_reset_access_tb.sv``,
``scripts/reset_access.sh``) sweeps the fall of ``rst_n``, held low for
its 16-cycle minimum, over every ``clk`` cycle of one access, from the
raise of the request to well after its acknowledge, and raises the request
inside the reset as well. Each sweep runs with a user that lowers
``reg_req`` at once and with one that holds it four ``reg_clk`` cycles.
Later accesses and lookups judge each trial, and a monitor checks that
``reg_ack`` rises once per request, never falls while ``reg_req`` is high,
and that ``reg_rdata`` stays still while ``reg_ack`` is high.
``make reset-access-fault`` runs the same bench on the hub before the fix
(``tests/faults/hub_reset_repeat.patch``). The results, seed 1, are listed
below.

.. table:: Reset sweep before and after the fix

   =======  ======  ===============================================  ==========================
   Test     Trials  Hub before the fix                               Hub of commit 93295e8
   =======  ======  ===============================================  ==========================
   alloc    172     FAIL: an answered ALLOC ran again (offsets 16    pass
                    to 29, request held)
   retire   141     FAIL: ``res_error`` after the FOLD and the live  pass
                    tree's block allocated again (offsets 0 to 25)
   write    168     FAIL: node read back as zero data (offsets 0     pass; old content at
                    to 38)                                           offsets 0 to 17, the data
                                                                     given after
   commit   158     FAIL: live root and epoch 1 after the reset      pass
                    (offsets -7 to 24)
   read_id  158     FAIL: ID read as zero (offsets 7 to 15)          pass
   =======  ======  ===============================================  ==========================

The bench's 12 locked runs pass on the fixed hub, the four-state run
passes, coverage passes and the mutant draw keeps its five known
survivors (17, 21, 23, 103 and 109).

3. Rebuild
==========

The machine's build folder was empty, so both levels were built again
from commit 2eba7b8 (of the later commits only e927add, section 5,
changes a layout input) at eight threads, the ECOs at four.

The partition's RTL did not change. Its flow gave a ``6_final.odb`` whose
hash differs from run part_18's (``97a3d5d8546e`` against
``11dc64ad60b6``), but every sign-off figure is equal to run part_18's and
part_eco_2's, and ``runs/signoff.csv`` did not change when the two runs
recorded. The partition's four sign-off runs are listed below.

.. table:: Partition sign-off runs on the mended RTL

   ================  ==========  ========================================================
   Configuration     Flags       Verdict
   ================  ==========  ========================================================
   acl_part          --record    ``SIGNOFF PASS acl_part: 29 passed``, record written
   acl_part_eco      --record    ``SIGNOFF PASS acl_part_eco: 30 passed``, record written
   acl_part          --release   ``SIGNOFF PASS acl_part: 30 passed``
   acl_part_eco      --release   ``SIGNOFF PASS acl_part_eco: 31 passed``
   ================  ==========  ========================================================

The first attempt ran the release script with ``--record`` beside
``--release``, which sign-off refuses ("CI and releases compare figures
with the record; write it in a run of your own"). Commit 44d191a makes
the script record in place of the release bars and stop when both are
asked for.

The top reached the detailed route and was stopped there. Its figures
are listed below.

.. table:: Top of run core_reset_1 before the detailed route

   ==========================================  =================
   Figure                                      core_reset_1
   ==========================================  =================
   overflow, first global route                1,022
   overflow, last pre-route round              964
   setup WNS at SS, last pre-route round       -24.2 ps
   hold WNS at FF, last pre-route round        +9.6 ps
   pins over 192 ps, last pre-route round      56
   repair buffers, first pre-route round       1,960
   markers after the detailed route's passes   22,806, 13,212, 13,079, 10,900, 10,623, 10,451
   ==========================================  =================

The tool's lines at the end of the first global route, the last
pre-route round and the detailed route's sixth pass were::

  Total          6622518       1107004           16.72%            13 /  9 / 1022
  Pre-route round 3 on the new routes: setup WNS at SS -24.2 ps, hold WNS at FF 9.6 ps, 56 pins over 192 ps
  [INFO DRT-0199]   Number of violations = 10451.

Every overflowing cell of both global routes lies in one 50 um square at
the west edge (x below 50 um, y 150 to 200 um), where the 320
``key_data`` pins enter on M6 within 30 um (y 167.8 to 198.3 um). About
6,000 cells stand within 40 um of the edge between y 150 and 225 um, the
key input and stamp registers and their repair cells. The congestion was
horizontal, into the edge. Run top_14, the first routed top, had 2,841
markers after its second pass and none after its thirteenth; this run
still had 10,451 after its sixth, so it was not converging and was
stopped. The pre-route repair with global-route parasitics also ran
slowly, about an hour for its first round, because every repeater it
placed routed its net again through the congested cells. The placed
top, whose cells the picture ``core_reset_1_pre.png`` shows at the
pre-route stage, differs little from run top_14's (``top_place.png``);
the key input block (red) fills the west edge only after the repairs.

4. Cause
========

To tell the mended RTL from the machine, commit 2721043 (release 1.1,
the RTL before the mend) was built on this machine to the global route in
a folder of its own, from the same partition build (run r11_grt_1). Its
global route has no overflow. The two runs are compared below.

.. table:: Top of the mended RTL against release 1.1's RTL, same machine

   ==================================================  ==============  ===========
   Figure                                              core_reset_1    r11_grt_1
   ==================================================  ==============  ===========
   hold cells after the tree, x < 50 um, y 140-230 um  3,923           3,987
   hold WNS at SS before the global-route repair       -49.4 ps        -38.2 ps
   hold TNS at SS before the global-route repair       -7,025.7 ps     -447.4 ps
   endpoints failing hold there                        399             197
   hold buffers of the global-route repair             993             226
   hold cells after it, x < 50 um, y 140-230 um        4,871           4,350
   overflow after the global route                     1,022           0
   ==================================================  ==============  ===========

Both runs put about 4,000 hold cells on the key inputs after the tree,
and the worst hold paths of both at the global route end at the key input
registers (``u_key_input.input_root[*]``, ``input_epoch[0]``). On the
mended RTL many more of those endpoints fall short once the global route's
parasitics are read, and the repair adds about 770 more hold buffers
there than on release 1.1's RTL, which overfills the 30 um of pins. The
mended hub adds three flops and a few gates far from the west edge, so the
difference is the top flow's sensitivity to any change of the netlist
(run mirror_1), here through the key input group's clock arrival against
the budget reference. Neither build on this machine repeats run top_26
byte for byte (the partition's ``6_final.odb`` and release 1.1's
``4_cts.odb`` differ), so the machine's own share is not measured.

5. Run core_reset_2: key input group ahead of the target
=========================================================

Commit e927add aims the key input registers' gate group one delay stage
(23 ps at SS, 14 ps at FF) ahead of the hub group's target in the tree's
group balance (specification section 11.1). The group then took one
stage fewer than in run core_reset_1 at both balance passes. Run
core_reset_2 ran from run core_reset_1's placement in a scratch copy of
the checkout whose ``flow/top/cts.tcl`` held the same change with other
names and no comment, and was judged at the global route.

.. table:: Global route with the key input group ahead of the target

   ==================================================  ==============  ==============
   Figure                                              core_reset_1    core_reset_2
   ==================================================  ==============  ==============
   hold WNS at SS before the global-route repair       -49.4 ps        -32.6 ps
   hold TNS at SS before the global-route repair       -7,025.7 ps     -574.6 ps
   endpoints failing hold there                        399             352
   hold buffers of the first global-route repair       993             357
   overflow after the first global route               1,022           0
   setup WNS at SS at the end of the stage             -28.3 ps        +4.8 ps
   hold WNS at SS and FF there                         +14.1, +7.8 ps  +7.5, +6.8 ps
   ==================================================  ==============  ==============

The tool's lines of run core_reset_2's first global route and its
repair, against run core_reset_1's (first line of each pair) were::

  SS  setup_wns_ps   -46.3  setup_tns_ps    -132.8  hold_wns_ps   -49.4  hold_tns_ps   -7025.7
  SS  setup_wns_ps   -46.5  setup_tns_ps    -171.1  hold_wns_ps   -32.6  hold_tns_ps    -574.6
  [INFO RSZ-0032] Inserted 993 hold buffers.
  [INFO RSZ-0032] Inserted 357 hold buffers.

Run core_reset_2 went on in the scratch copy. Its three pre-route rounds
kept the overflow at zero and ended at setup +12.5 ps at SS and hold
+10.1 ps at FF, with 56 pins over 192 ps (run core_reset_1: -24.2 ps,
+9.6 ps and 56 pins, with an overflow of 964). Its detailed route had
18,300, 9,154 and 8,856 markers after its first three passes, fewer than
run core_reset_1's 22,806, 13,212 and 13,079 but far from run top_14's
2,841 after the second pass, and it was still routing when this record
was written, and was then stopped. The picture ``core_reset_2_pre.png``
shows its top at the pre-route stage, much as ``core_reset_1_pre.png``
shows run core_reset_1's. The tool's lines of its third pass were::

  Pre-route round 3 on the new routes: setup WNS at SS 12.5 ps, hold WNS at FF 10.1 ps, 56 pins over 192 ps
  [INFO DRT-0199]   Number of violations = 8856.

The markers of both runs are spread over M2 to M5, short and
end-of-line keep-out above all, so the west edge is not their only
source. The next step is to see where the markers stand and to route
release 1.1's RTL on this machine beside it (run r11_grt_1 stopped at
the global route), before the top is rebuilt from the committed flow,
signed off and given its ECO again. The port skew at the key input
registers, which sign-off holds within 45.45 ps of the mean, is to be
read then.

6. Not run or not checked
=========================

* The top's detailed route, slew stage, final stage and GDS, the top's
  ECO, the sign-off of ``acl_top`` and ``acl_top_eco``, every own check
  that reads them (flat timing, clock tree, port budgets, epoch loop,
  level targets, IR per rail, idle power, scan shift, sizes, the ECO
  estimate and checks) and both hand-offs. Their last figures are
  release 1.1's, on the RTL before the mend.
* The partition's release-bar sign-off ran beside the top's layout, from
  the same build, not in a release run from a clean clone.
* ``make reset-access`` uses one seed in CI; the sweep was run on seeds 1
  to 7 once, on the hub of commit 93295e8 with the bench's first
  expectation for ALLOC, and on seed 1 with the final bench.
