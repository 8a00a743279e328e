===============================================================
Run core_reset_3: the top's port budget reference on the routes
===============================================================

Runs core_reset_1 and core_reset_2 took the top on the mended hub (commit
93295e8) to the detailed route, which did not converge
(``runs/core_reset_1.rst``). This record finds where the markers stood,
traces them to the hold repair at the key inputs, and gives the fix and
run core_reset_3 that follows it.

1. Where the markers stood
==========================

Run core_reset_2's ``5_1_pre.odb`` (sha1 ``beba5357``) was routed again
in a session of its own, with a DRC report after each pass
(``detailed_route -drc_report_iter_step 1``, three passes, seven threads).
Its counts equalled the eight-thread run's (18,300, 9,154 and 8,856), and
``scripts/drc_markers.py`` read its reports:

.. table:: Markers after the second and third pass

   ===============================  ==============  ==============
   10 um square (lower left, um)    second pass     third pass
   ===============================  ==============  ==============
   (0, 190)                         -               3,916
   (0, 200)                         -               1,233
   (0, 180)                         -               891
   (210, 140), the spine            -               671
   20 um square (0, 180)            4,691           -
   20 um square (0, 200)            1,048           -
   all                              9,154           8,856
   ===============================  ==============  ==============

Two thirds of the markers stood in the 10 um strip at the west edge between
y = 180 and 210 um, where the 320 ``key_data`` pins enter on M4 and M6 and
the key input registers, their input buffers and their hold buffers sit.
In the square at (0, 190) they were end-of-line keep-out and shorts on
every layer from M2 to M6 (963 end-of-line keep-out on M4, 575 on M3, 569
shorts on M3). The same database, routed on at eight threads in the
scratch copy, had 5,552 markers after the ninth pass and 3,594 after the
fourteenth, and was stopped.

2. Cause
========

The key inputs' hold counts from the mean clock arrival at the top's
registers: the SDC takes the register nearest that mean as the reference
of every port budget (``at_mean_arrival``), chosen on the parasitics that
are loaded when it is read. The global-route and pre-route stages read it
on the placement estimate and then timed and repaired on the global
route's parasitics, where the chosen register arrives earlier than the
mean.

* After the clock tree's own repair, each ``key_data`` pin drives three
  hold buffers on its way to its register (1,009 on the key ports).
* In the global-route stage of run core_reset_2, the reference
  (``pair_1_6_cmd_addr[5]``) arrived at 648.3 ps at SS and 399.8 ps at FF
  on the global route, against a mean of 697.2 ps and 428.4 ps: 49 ps and
  29 ps early. The key inputs stood at +0.9 ps of hold slack at FF, under
  the repair's 15 ps margin, and the repair put a fourth buffer on most
  key pins.
* At the start of the pre-route stage, on the same routes, 109 key inputs
  were under that margin at FF with the placement's reference and 7 with
  the SDC read again on the global route (median slack 16.2 ps against
  21.4 ps). The pre-route rounds then put two more buffers on each key
  pin.

In run core_reset_2's routed input, each key pin drove six or seven hold
buffers (2,076 on the key ports) on its way to its register, in that
strip.

3. Fix and run core_reset_3
===========================

Commit 7042f99 reads the SDC again, on the global route's parasitics,
after each global route of the global-route stage and of the pre-route
rounds (``flow/top/global_route.tcl``, ``flow/top/pre_route.tcl``), so
that the reference is chosen on the parasitics that the repairs time
with. Run core_reset_3 ran ``make top-gds`` in the build folder from run
core_reset_2's clock tree, which the committed flow rebuilt byte for byte
(``4_cts.odb`` sha1 ``0d466f23``), at eight threads.

.. table:: Global route, pre-route and detailed route

   ==================================================  ==============  ==============
   Figure                                              core_reset_2    core_reset_3
   ==================================================  ==============  ==============
   hold TNS at SS before the global-route repair       -574.6 ps       -198.8 ps
   hold buffers of the global-route repair             357             305
   hold buffers of the pre-route rounds                1,486           1,094
   hold buffers on the key ports, pre-route end        2,076           1,681
   setup WNS at SS, last pre-route round               +12.5 ps        +10.8 ps
   hold WNS at FF, last pre-route round                +10.1 ps        +7.8 ps
   markers after the first four passes                 18,300, 9,154,  12,773, 3,577,
                                                       8,856, 6,523    2,934, 553
   ==================================================  ==============  ==============

The densest 10 um squares of the placed key input block stayed at 73% of
their area in both runs. The two runs differ in the buffers on the key
pins and in the route's convergence; that the first decides the second is
read from these two runs only.

The detailed route ended with no marker after its fourteenth pass: 12,773,
3,577, 2,934, 553, 319, 158, 103, 102, 91, 26, 6, 5, 5 and 0 markers, in
about 35 minutes at eight threads. The ECO stage's own extraction then
read setup +34.3 ps at SS and hold +7.4 ps at FF, with no flavor swap to
make. The picture ``core_reset_3_clock.png`` shows the routed top's clock
cells (``make top-clock-picture``).

4. Slew stage
=============

The slew stage (``flow/top/eco_slew.tcl``) found no pin over the slew
limit. It trimmed the clock of the port registers on three leaf nets, by
five delay buffers, and added four delay cells for the hold of the paths
that the trims moved; its incremental route of the 16 touched nets then
stopped with DRT-1231::

  [ERROR DRT-1231] Pin pair_0_7_rsp_data\[225\]$_DFF_P_/SE does not have access point

The pin's net (``net1719``, a scan-enable branch) was touched by no step
of the stage. Commit dfd1e10 makes a failed attempt list such nets, and a
second attempt in a new session (``flow/top.mk``) routes them again with
the touched nets, as the kit-update ECO's route already did. The second
attempt routed clean (54, 4, 6, 1, 1 and 0 markers).

5. Sign-off of that layout
==========================

``signoff run signoff/acl_top.toml --record -j 8`` on that layout passed
every check up to the layout-versus-schematic check but one (excerpt of
the tool's lines)::

  FAIL  slack        29 of 30 items passed, 170 s
          fail setup/func/SS: -0.013247 ns (at least 0), live_epoch[0]$_SDFFE_PN0P_/QN to sp_cmd_data[127]$_DFFE_PP_/D; 1 of 13873 endpoints miss, by 0.01325 ns in all
  PASS  clocks       16 of 16 items passed, 272 s
  PASS  lvs          7 of 7 items passed, 408 s

The launching register's clock comes through two of the slew stage's
delay buffers (``eco_port_delay9341`` and ``eco_port_delay9342``, 52.9 ps
at SS on sign-off's extraction): ``live_epoch[0]`` shares the leaf net
``clock_tree_1_net`` with port registers that stood 46 ps before the
register mean at SS. The stage takes a stage only where the launch setup
of the net's registers keeps 5 ps, and its own extraction read that path
at +34.3 ps before the stages (``report_checks`` on ``5_3_eco.odb`` with
``5_2_eco_route.spef``), close to sign-off. The guard did not hold because
``net_register_slack`` (``flow/top/port_skew.tcl``) scaled the pins' slack
by 1e12 as if it were in seconds, while the property is in ps already, so
every positive slack passed. The procedure now returns the slack as read,
and the slew stage and everything after it were run again. The rest of
this sign-off run, the design-rule check above all, was stopped when the
new layout was ready.

6. Second slew stage and sign-off
=================================

With the guard reading ps (commit 6410eee), the slew stage took one stage
on ``clock_tree_0_net`` and on ``clock_tree_1_net`` and two on
``clock_tree_3_net``, which holds ``u_key_input.input_valid`` alone
(tool's lines)::

  port registers on clock_tree_0_net             8: SS  -44.9  -43.7, TT  -20.5  -19.2, FF   -6.8   -5.4 (capture hold 1.5 ps after): +1 stages, worst 21.9 ps after
  port registers on clock_tree_1_net             9: SS  -46.0  -45.7, TT  -21.3  -21.0, FF   -7.4   -7.0 (capture hold 0.5 ps after): +1 stages, worst 23.0 ps after
  port registers on clock_tree_3_net             1: SS  -47.0  -47.0, TT  -21.8  -21.8, FF   -7.7   -7.7 (capture hold -7.1 ps after): +2 stages, worst 19.3 ps after
  Delay cells for hold after the clock moves: 1

Its first attempt stopped on the same DRT-1231 and its second routed
clean (68, 7, 6, 1, 1 and 0 markers). Sign-off with ``--record`` then
passed (``build/signoff_all/top_signoff.log``, excerpt)::

  PASS  slack        30 of 30 items passed, 151 s
  PASS  clocks       16 of 16 items passed, 288 s
  PASS  drc          3 of 3 items passed, 1882 s
  SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its figures: setup +10.7 ps at SS, hold +7.4 ps at FF, port skew in func
mode 33.3 ps at SS (``res_tag[9]``), 20.1 ps at TT and 26.5 ps at FF
(limit 45.45 ps), clock-pin slew 21.7 ps at TT, 22,159 placed cells,
613,838 um of wire, 189.06 mW at TT. The mean clock arrival at the top's
registers is 682.6 ps at SS and 417.0 ps at FF for ``clk``, 85.8 ps and
51.0 ps for ``reg_clk`` (``make port-budgets``, equal to sign-off's
figures).

7. Own checks of the frozen build
=================================

Run one after another in the order of ``scripts/signoff_all.sh``, by a
driver script outside the repository, on the signed-off layout:

===============  ======  ==============================================================
Check            Result  Figures
===============  ======  ==============================================================
port budgets     pass    key inputs +72.6 ps setup at SS, +10.8 ps hold at FF
flat timing      pass    setup +5.56 ps (+82.81 ps across a boundary), hold +0.25 ps at
                         FF (+5.57 ps across a boundary)
clock tree       FAIL    to_top hold-side clock term 129.4 ps at SS, limit 114 ps
clock groups     pass
level targets    pass    SLVT 3.55 % partition, 0.49 % top, 3.22 % whole
sizes            done    22,159 top cells, 5,406 hold delay cells, 3,434 slew and repair
                         buffers
IR per rail      pass    1.356 % VDD, 1.505 % VSS
epoch loop       pass    worst of 9 loop paths +254.6 ps setup at SS
partition        pass    11 floorplan targets
===============  ======  ==============================================================

The clock tree check's miss::

  fail: SS: hold-side clock term of to_top is 129.4 ps, over its limit of 114.0 ps (u_level7 -> res_tag[9]$_DFF_P_ at u_level7/out_tag[9])
  CLOCK-TREE FAIL

The first version of this record put the miss on the two trim stages of
``clock_tree_3_net`` and took ``res_tag[9]`` for that net's one register.
Both were wrong: that net holds ``u_key_input.input_valid``, and the slew
stage trimmed no result register. The cause, the 37 result registers
behind clock gate ``_17044_`` standing 30 to 33.5 ps after the register
mean at SS, is traced in ``runs/clean_8_make_signoff.rst`` (section 1).
Sign-off's hold check and flat timing pass on that boundary (+21.05 ps at
SS across a boundary), so the miss is of the partition's hold-side budget,
which a chip that times the partition alone would rely on. It stood in
``signoff/pending`` until run clean_8; the slew stage was not changed in
this run.

8. Weaknesses seen and not mended
=================================

* The final stage's own report of both levels (``6_final_summary.txt``)
  times the layout after ``extract_parasitics`` without reading the
  extraction back into the timer, and chooses the port budgets' reference
  with no parasitics loaded: run core_reset_3's top reads hold -214.0 ps
  at SS and a register mean of 457.6 ps there, against sign-off's +27.3
  ps and 682.6 ps. Sign-off and the ECO stages time the layout; this
  report does not.
* The first attempt of the slew stage stops on DRT-1231 on every run of
  this layout; the second attempt is the one that routes.

9. Kit-update ECO, its sign-off and the checks of the ECO build
===============================================================

``make top-eco top-eco-timing`` (four threads, 26 minutes) ran on the
signed-off frozen top. Its route stopped once on DRT-1231 on the same net
``net1719`` and routed on its second attempt (``eco/route.tcl``'s own
retry, here seen working for the first time). Before the ECO the top
missed setup on the updated kit (``MISS SS func: setup -6.63 ps``); after
it the stage's judge passed (``TIMING PASS``, setup +10.78 ps at SS, hold
+15.02 ps at FF), with 240 of 22,159 instances changed (1.083%): 238
flavor swaps (220 LVT to RVT, most of them for the hold repair's 15 ps
margin), the hold buffer ``hold9346`` and the key input clock buffer
``eco_key_clock_delay9345`` (``ECO-CHECK PASS``).

The first ECO sign-off failed its frozen check, which named release 1.1's
key input subtree root::

  FAIL  frozen       6 of 8 items passed, 86 s
          fail clock_tree: 1 changes: clock_tree_156 (was BUFx12_ASAP7_75t_L on clock_tree_157.Y at 12.582 179.28 MY, is BUFx12_ASAP7_75t_L on eco_key_clock_delay9345.Y at 12.582 179.28 MY)
          fail listed: 1 frozen.except names that match no change: clock_tree_158

``signoff/acl_top_eco.toml`` now names ``clock_tree_156``, the root on
this frozen top, and the sign-off ran again with ``--record`` in a git
worktree of the checkout (so that its record file was its own; its
``acl_top_eco`` rows were then copied into ``runs/signoff.csv``)::

  PASS  frozen       8 of 8 items passed
  PASS  drc          3 of 3 items passed, 2289 s
  SIGNOFF PASS acl_top_eco: 31 passed; not applicable: antenna, rebuilt, record

``make eco-checks`` passed seven of its eight checks and failed the clock
tree check on the same term, 117.1 ps at SS against 114 ps::

  flat-timing     FLAT-TIMING PASS (224 s)
  clock-tree      CLOCK-TREE FAIL (115 s)
  idle-power      IDLE POWER PASS: partition 3.10%, block 5.03% (top alone 16.13%), gates open in idle 0 partition, 0 top (360 s)
  8 checks, failed: clock-tree

Both hand-offs passed (``HANDOFF PASS: 24 files in build/handoff`` and
``build/handoff_eco``). The mean clock arrival at the ECO build's
registers is 695.9 ps at SS and 425.4 ps at FF for ``clk``, 86.3 ps and
51.2 ps for ``reg_clk``. ``make gate-probe`` (``PROBE PASS: 12 runs, 53
epoch drains``) and the four-state check passed on the mended RTL. The
picture ``core_reset_3_eco.png`` shows the cells that the ECO added or
changed (``make top-eco-picture``).

10. Not run
===========

* ``make release`` on a clean clone: no sign-off of the mended RTL ran
  with the release bars at the top; both top sign-offs ran with
  ``--record`` in the build folder.
* The clock tree term's mend (section 7) and the runs after it.
