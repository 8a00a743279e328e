==========================================================================
Run clean_8: the to_top clock term, and make signoff from a clean checkout
==========================================================================

Run core_reset_3's top on the mended hub signed off, but the clock tree
check failed on both builds: the to_top hold-side clock term was 129.4 ps
at SS on the frozen build and 117.1 ps on the ECO build, over its limit of
114 ps (``runs/core_reset_3.rst``, sections 7 and 9). This record gives
the cause, the mend of the slew stage, the trial of that stage on run
core_reset_3's build (run core_reset_4), and run clean_8, ``make signoff``
from a clean checkout with the mend.

1. Cause
========

The clock tree check writes each term it reads (``build/hier/clock/SS.tsv``
on run core_reset_3's build). Of the terms from a partition output to a top
register, 37 exceed 114 ps at SS, and they are all the result registers
(``res_rule``, ``res_tag``, ``res_epoch``, ``res_error``), from 125.5 to
129.4 ps. The next worst receivers, the ``pair_0_7_rsp_data`` registers,
read 88.4 ps. The result registers sit behind clock gate ``_17044_`` on
three leaf nets, ``clock_tree_327_net`` to ``clock_tree_329_net``, below a
chain of 23 delay buffers (``clock_delay_13_0`` to ``clock_delay_13_22``)
that the tree stage put ahead of the gate. The capture clock path of
``res_tag[9]`` in the check's own session reads 759.6 ps at the register,
against 633.8 ps at the sending register ``u_level7/out_tag[9]_reg``.

On the slew stage's extraction (``5_3_eco.odb`` with
``5_2_eco_route.spef``, read in a session of the stage's own set-up), the
three nets stood after the register mean by:

======================  =========  ==============  ==============  ==============
Net                     Registers  SS              TT              FF
======================  =========  ==============  ==============  ==============
``clock_tree_327_net``  9          +30.0 to +30.2  +13.1 to +13.4  -0.8 to -0.5
``clock_tree_328_net``  13         +31.6 to +32.3  +14.2 to +14.9  -0.1 to +0.7
``clock_tree_329_net``  11         +32.6 to +33.5  +15.0 to +15.9  +0.6 to +1.6
======================  =========  ==============  ==============  ==============

These offsets equal those read on the signed-off ``6_final.odb`` with its
extraction within 0.2 ps. They are inside the port goal of 35 ps, so the
stage left the nets as they were: it judged a register only by its
distance from the mean, never by its hold-side clock term. Against the
offsets, the check's term reads as the late offset plus 96 ps at SS
(``res_tag[9]``: 129.4 ps at +33.3 ps; ``res_rule[4]``: 125.7 ps at +30.1
ps) and plus 43 ps at FF (43.9 ps at +1.4 ps), so the limits of 114 and 89
ps allow about 18 ps after the mean at SS and 46 ps at FF.

Run core_reset_3's record first put the miss on the two stages that the
slew stage gave ``clock_tree_3_net``. That net holds
``u_key_input.input_valid`` alone, not ``res_tag[9]``, and its stages do
not touch the result registers; the record is corrected.

2. Mend
=======

Commit f35a51e changes the slew stage's clock trims
(``flow/top/port_skew.tcl``, ``flow/top/eco_slew.tcl``):

* A register whose data pin a partition output reaches (1,454 registers,
  found by the hold paths from the partitions) has a late bound besides
  the goal: at most 12 ps after the mean at SS and 40 ps at FF, which
  keeps 6 ps of each limit for the route of the touched nets. The bound
  holds for port registers and for the ungated chains.
* A net is trimmed when a register stands outside its window at a corner,
  and takes the fewest stages (in the order +1, -1, +2 ... +8) that bring
  every register inside; failing that, the count that leaves the least
  outside. Before, it took the count with the least distance from the
  mean, which gave ``clock_tree_3_net`` two stages where one met the goal,
  and a hold cell for the capture that followed.
* A chain buffer comes out only where the hold of the paths from the net's
  registers to the output ports keeps the 5 ps margin after one stage at
  FF, since the hold repair after the trims does not mend ports.

The comments of ``flow/top/global_route.tcl``, ``port_skew.tcl`` and
``eco_slew.tcl`` were rewritten to give the reasons for the code without
the runs' story, in the same commit.

3. Run core_reset_4: the mended stage on run core_reset_3's build
=================================================================

``make top-gds`` ran the slew stage and the stages after it on run
core_reset_3's build folder, at eight threads (``flow/top/global_route.tcl``
held its earlier text during the stage, and the ECO's make took the
global route's stamp as old with ``-o``, so that the new comments did
not start the top again from the global route). The stage's lines::

  port registers on clock_tree_0_net             8: SS  -44.9  -43.7, TT  -20.5  -19.2, FF   -6.8   -5.4 (partition receivers, late bound SS +12.0, FF +40.0) (capture hold 1.5 ps after): +1 stages, worst 21.9 ps after
  port registers on clock_tree_1_net             9: SS  -46.0  -45.7, TT  -21.3  -21.0, FF   -7.4   -7.0 (capture hold 0.5 ps after): +1 stages, worst 23.0 ps after
  port registers on clock_tree_3_net             1: SS  -47.0  -47.0, TT  -21.8  -21.8, FF   -7.7   -7.7: +1 stages, worst 24.0 ps after
  port registers on clock_tree_327_net           9: SS  +30.0  +30.2, TT  +13.1  +13.4, FF   -0.8   -0.5 (partition receivers, late bound SS +12.0, FF +40.0): clock_delay_13_22 to come out, worst 14.3 ps after
  port registers on clock_tree_328_net          13: SS  +31.6  +32.3, TT  +14.2  +14.9, FF   -0.1   +0.7 (partition receivers, late bound SS +12.0, FF +40.0): clock_delay_13_22 to come out, worst 13.6 ps after
  port registers on clock_tree_329_net          11: SS  +32.6  +33.5, TT  +15.0  +15.9, FF   +0.6   +1.6 (partition receivers, late bound SS +12.0, FF +40.0): clock_delay_13_22 to come out, worst 12.9 ps after
  Port register delay buffers added: 3, taken out: 1
  chain registers on clock_delay_9_1_net          3: SS  +14.7  +14.8, TT  +12.6  +12.8, FF  +11.8  +12.0 (partition receivers, late bound SS +12.0, FF +40.0): clock_delay_9_0 to come out, worst 8.3 ps after
  Ungated chain delay buffers added: 0, taken out: 1
  Delay cells for hold after the clock moves: 0

The chain net holds ``pair_2_5_corrected[0]`` to ``[2]``, whose term was
inside its limit but within the 6 ps kept for the route. The first route
stopped on DRT-1231 at ``pair_0_7_rsp_data[225]/SE`` as before, and the
second routed with no marker. On that layout:

* ``signoff run signoff/acl_top.toml --only timing`` (its own folder):
  ``PASS`` in all eight timing checks, setup +10.69 ps at SS, hold +4.57
  ps at FF.
* ``make clock-tree`` on that folder: ``CLOCK-TREE PASS``, to_top 102.2 ps
  at SS (``u_level3`` to ``u_turn.out_tag[0]``) and 45.6 ps at FF.
* ``make top-eco top-eco-timing`` (four threads): 240 changed instances
  (1.083%), ``ECO-CHECK PASS``, ``TIMING PASS`` with setup +10.78 ps at SS
  and hold +15.02 ps at FF. Its route also stopped once on DRT-1231 and
  routed on the second attempt.
* ``signoff run signoff/acl_top_eco.toml --only frozen``: 8 of 8 items
  passed, with the configuration's exception ``clock_tree_156`` unchanged.
* ``--only timing`` on the ECO build and ``make clock-tree`` with the
  partition's ECO folder: ``CLOCK-TREE PASS``, to_top 91.0 ps at SS; the
  closest term is the spine's at FF, 40.8 ps against 42 ps.

These were trials in the working build folder, not sign-off runs; run
clean_8 below is the run of record.

4. Run clean_8: make signoff from a clean checkout
==================================================

Run clean_8 cloned commit f35a51e into an empty folder, with the locked
limits beside the checkout, a build folder linked to an empty folder
outside the checkout and an empty home, and ran::

  env HOME=(empty folder) NUM_THREADS=8 SIGNOFF_RECORD=1 make signoff

in the machine's environment, so that each sign-off run renewed its rows
of ``runs/signoff.csv``. The run started at 07:04:43 UTC on 27 December
2026 and ended at 10:15:24, after 3 hours 11 minutes. Beside it ran, in
run core_reset_4's folder, the trials of section 3 (four to eight threads,
until about 08:10).

The steps and their results, as the script printed them; steps marked
"beside" ran in the background beside the step above them:

=================  ==========  ======  ======================================================
Step               Time        Result  Figures
=================  ==========  ======  ======================================================
part_layout        28 min      pass    ``make part-final part-views``
top_layout         85 min      pass    ``make top-gds``, the two chains below beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 29 passed``
part_eco           (beside)    pass    202 changed instances, 0.899%, ``ECO-CHECK PASS``,
                                       ``TIMING PASS``
part_eco_signoff   (beside)    pass    ``SIGNOFF PASS acl_part_eco: 30 passed``
four_state         8 s         pass    402 samples, no unknown control output
gate_probe         44 s        pass    12 bench runs, 53 epoch drains
kit_update         16 s        pass    derived kit against the installed one
top_signoff        29 min      pass    ``SIGNOFF PASS acl_top: 30 passed``
top_eco            23 min      pass    (beside the top's sign-off and own checks)
                                       240 changed instances, 1.083%, ``ECO-CHECK PASS``,
                                       ``TIMING PASS``
top_eco_signoff    38 min      pass    ``SIGNOFF PASS acl_top_eco: 31 passed``
part_targets       3 s         pass    11 targets met
scan_shift         104 s       pass    4 partition and 20 top chains
idle_power         336 s       pass    partition 3.11%, block 5.00%, no gate open in idle
flat_timing        235 s       pass    setup +5.56 ps at SS (+82.81 ps across a boundary),
                                       hold +0.25 ps at FF (+5.57 ps across a boundary)
clock_tree         127 s       pass    143.4 ps at SS, 90.9 ps at FF, budget 158 ps; every
                                       hold-side term within its limit, to_top 102.2 ps at SS
clock_groups       1 s         pass
ir_total           1 s         pass    VDD 1.356%, VSS 1.505%
level_targets      6 s         pass    SLVT 3.55% / 0.49% / 3.22%, no SLVT flop
epoch_loop         30 s        pass    +254.6 ps at SS, worst of 9 loop paths
port_budgets       46 s        pass    every group's slack equal to sign-off's table
sizes              5 s         pass    201,899 block cells, 14,893 hold cells
kit_estimate       399 s       pass    partition 12 to 126, top 1 to 33 changed instances
handoff            65 s        pass    ``HANDOFF PASS: 24 files in build/handoff``
eco_checks         894 s       pass    ``8 checks, failed: none``; clock tree to_top 91.0 ps
                                       at SS
handoff_eco        60 s        pass    ``HANDOFF PASS: 24 files in build/handoff_eco``
=================  ==========  ======  ======================================================

The script ended with the four verdict lines and ``26 passed, 0
failed``, and make exited 0::

  SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS acl_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS acl_top_eco: 31 passed; not applicable: antenna, rebuilt, record

``record`` is not applicable because each run wrote its figures to
``runs/signoff.csv`` rather than comparing with it; the renewed file is
committed. Against run core_reset_3's rows, only the top's change: hold
+4.574 ps at FF (was +7.41 ps), cell area 3,376.35 um2, power 189.05 mW
and wire 613,834 um, and for the ECO build cell area, power, wire and the
changed share (1.08328%).

5. Sign-off figures
===================

.. table:: Sign-off figures of run clean_8

   =============================  ============  ==============  ================  ===============
   Figure                         ``acl_part``  ``acl_top``     ``acl_part_eco``  ``acl_top_eco``
   =============================  ============  ==============  ================  ===============
   Setup slack at SS (func)       +5.56 ps      +10.69 ps       +6.49 ps          +10.78 ps
   Hold slack at FF (func)        +0.25 ps      +4.57 ps        +0.98 ps          +15.02 ps
   Clock-pin slew at TT           48.3 ps       21.7 ps         50.9 ps           22.4 ps
   Port skew of ``clk``, SS / FF  29.1 / 19.6   25.7 / 26.3     30.9 / 20.8       23.8 / 22.7
   IR drop, worst rail            0.315 %       1.218 %         0.316 %           1.222 %
   Power, workload at TT          22.73 mW      189.05 mW       22.80 mW          189.67 mW
   Cell area                      3,042.8 um2   3,376.3 um2     3,043.9 um2       3,376.5 um2
   Placed cells                   22,468        22,155          22,475            22,157
   Mutants caught (all, control)  29/30, 20/20  27/30, 18/20    29/30, 20/20      27/30, 18/20
   Lines and branches covered     100 %, 100 %  98.0 %, 97.6 %  100 %, 100 %      98.0 %, 97.6 %
   Changed instances              -             -               0.899 %           1.083 %
   =============================  ============  ==============  ================  ===============

The mean clock arrival at the top's registers is 682.3 ps at SS and
416.9 ps at FF for ``clk`` on the frozen build, 695.6 ps and 425.2 ps on
the ECO build; ``reg_clk`` 85.8 ps and 51.0 ps, and 86.3 ps and 51.2 ps.

Against run core_reset_3, the top's hold at FF fell from +7.41 ps to
+4.57 ps: ``clock_tree_3_net``'s one register now takes one trim stage
instead of two and no hold cell, and the key input hold budget at FF reads
+4.6 ps (``key_valid`` to ``u_key_input.input_valid``) where it read
+10.8 ps. On the ECO build the key inputs keep +20.5 ps of setup at SS
(``key_valid`` to ``u_epoch.drain_count[6]``), against +48.8 ps on run
core_reset_3's ECO build and +72.8 ps on the frozen build; the ECO's one
hold buffer sits on ``reg_wdata[2]``, and the cause of the difference was
not traced.

6. Equal to earlier runs
========================

* The partition's ``6_final.odb`` (``11dc64ad60b6``) and its ECO's
  ``4_final.odb`` (``45e2065bb595``) equal runs part_18's and
  part_eco_2's, release 1.1's, byte for byte.
* The top's ``4_cts.odb`` (``0d466f2354eb``) and ``5_route.odb``
  (``328ca8a67bd9``) equal run core_reset_3's, and its ``5_4_slew.odb``
  (``dc6ee4f1bf78``), ``6_final.odb`` (``6b497d54d4ae``) and the ECO's
  ``4_final.odb`` (``a60a6517fd88``) equal run core_reset_4's. The slew
  stage printed the same trim lines as in run core_reset_4, and its first
  route stopped on the same DRT-1231.
* ``runs/clean_8_eco.png`` and ``runs/clean_8_clock.png`` were drawn
  afterwards on this build by ``make top-eco-picture top-clock-picture``
  at four threads.

7. Not run or not checked
=========================

``make release`` did not run: the four sign-off runs recorded instead of
comparing, and no configuration was held to its release bars. ``make
model`` is not part of ``make signoff`` and did not run. The GDS files were
checked by sign-off's own DRC and layout checks and not by the kit's decks
outside it. The hand-off views were not compared with earlier runs'.

8. Run core_reset_5: the slew stage's code simplified
=====================================================

After run clean_8, commit 845cbe2 wrote two lines of
``balance_clock_nets`` (``flow/top/port_skew.tcl``) more plainly: the test
whether a net holds a partition receiver is a loop that stops at the first
one, and the late bound is printed from the list itself. ``make top-gds``
at eight threads on run core_reset_4's build (with ``-o`` on the global
route's stamp, as in section 3) ran the slew stage again. It printed the
same trim lines, stopped once on DRT-1231 and routed on its second attempt
with no marker, and its ``5_4_slew.odb`` (``dc6ee4f1bf78``) equals run
clean_8's byte for byte. The final stage's content stamp was then
unchanged, so make did not run it again: the signed-off databases of run
clean_8 are those of the simplified code.
