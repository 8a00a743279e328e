============================================================
Run clean_7: release 1.1, make release from a clean checkout
============================================================

Run clean_7 is the release run of release 1.1. It cloned commit 2721043
into an empty folder, with the locked limits beside the checkout, no build
folder and an empty home, and ran::

  env -i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8 make release

``make release`` is ``make signoff`` (``scripts/signoff_all.sh``) with
``SIGNOFF_RELEASE=1``, which runs each of the four sign-off
configurations with ``--release``. Commit 2721043 pins the top's slew
stage and final stage at six threads, as run top_26 ran them; every other
stage ran at eight threads, and the ECOs at four. The run started at
04:46:46 UTC on 26 December 2026 and ended at 08:13:33, after 3 hours
27 minutes. Beside it ran, by hand and in other folders, the instance
counts of the intermediate databases of runs part_18 and top_26 (the
script of ``make sizes``, one thread a database, a few minutes), one
picture session at two threads and one GDS comparison.

1. Steps
========

The steps and their results are listed below, as the script printed them.
Steps marked "beside" ran in the background beside the step above them.

=================  ==========  ======  ======================================================
Step               Time        Result  Figures
=================  ==========  ======  ======================================================
part_layout        28 min      pass    ``make part-final part-views``
top_layout         97 min      pass    ``make top-gds``, the two chains below beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 30 passed``, with ``--release``,
                                       record 18 of 18
part_eco           (beside)    pass    202 changed instances, 0.899%, ``ECO-CHECK PASS``,
                                       ``TIMING PASS``
part_eco_signoff   (beside)    pass    ``SIGNOFF PASS acl_part_eco: 31 passed``, with
                                       ``--release``, record 19 of 19
four_state         8 s         pass    402 samples, no unknown control output
gate_probe         46 s        pass    12 bench runs, 53 epoch drains
kit_update         16 s        pass    derived kit against the installed one
top_signoff        37 min      pass    ``SIGNOFF PASS acl_top: 31 passed``, with ``--release``,
                                       record 19 of 19
top_eco            24 min      pass    (beside the top's sign-off and own checks)
                                       30 changed instances, 0.136%, ``ECO-CHECK PASS``,
                                       ``TIMING PASS``
top_eco_signoff    43 min      pass    ``SIGNOFF PASS acl_top_eco: 32 passed``, with
                                       ``--release``, record 20 of 20
part_targets       4 s         pass    11 targets met
scan_shift         122 s       pass    4 partition and 20 top chains
idle_power         376 s       pass    partition 3.11%, block 5.44%, no gate open in idle
flat_timing        272 s       pass    setup +5.34 ps at SS (+146.05 ps across a boundary),
                                       hold +0.25 ps at FF (+18.15 ps across a boundary)
clock_tree         151 s       pass    129.9 ps at SS, 92.4 ps at FF, budget 158 ps; every
                                       hold-side term within its limit
clock_groups       0 s         pass
ir_total           1 s         pass    VDD 1.356%, VSS 1.505%
level_targets      10 s        pass    SLVT 3.55% / 0.57% / 3.23%, no SLVT flop
epoch_loop         30 s        pass    +283.1 ps at SS, worst of 9 loop paths
port_budgets       51 s        pass    every group's slack equal to sign-off's table
sizes              4 s         pass    201,741 block cells, 14,574 hold cells
kit_estimate       446 s       pass    partition 12 to 126, top 2 to 35 changed instances
handoff            75 s        pass    ``HANDOFF PASS: 24 files in build/handoff``
eco_checks         804 s       pass    ``7 checks, failed: none``
handoff_eco        57 s        pass    ``HANDOFF PASS: 24 files in build/handoff_eco``
=================  ==========  ======  ======================================================

The script ended with ``26 passed, 0 failed`` and make exited 0. Every
sign-off report says ``PASS`` with its release flag set and no check left
out (``not_run`` empty). The lock check passed in all four runs.

The script's closing lines were meant to repeat the four ``SIGNOFF``
lines, but read them from a folder where sign-off writes no log, and
printed none. The lines above come from the steps' own logs. A later
commit reads them from those logs, and names a run whose line is missing.

2. Sign-off figures
===================

.. table:: Sign-off figures of run clean_7

   =============================  ============  ==============  ================  ===============
   Figure                         ``acl_part``  ``acl_top``     ``acl_part_eco``  ``acl_top_eco``
   =============================  ============  ==============  ================  ===============
   Setup slack at SS (func)       +5.56 ps      +5.34 ps        +6.49 ps          +13.61 ps
   Hold slack at FF (func)        +0.25 ps      +5.45 ps        +0.98 ps          +10.47 ps
   Clock-pin slew at TT           48.3 ps       37.1 ps         50.9 ps           38.9 ps
   Port skew of ``clk`` at FF     29.1 ps       26.9 ps         30.9 ps           36.8 ps
   IR drop, worst rail            0.315 %       1.218 %         0.316 %           1.222 %
   Power, workload at TT          22.73 mW      189.46 mW       22.80 mW          190.09 mW
   Cell area                      3,042.8 um2   3,374.0 um2     3,043.9 um2       3,374.1 um2
   Placed cells                   22,468        21,997          22,475            21,998
   Mutants caught (all, control)  29/30, 20/20  27/30, 18/20    29/30, 20/20      27/30, 18/20
   Lines and branches covered     100 %, 100 %  98.4 %, 98.0 %  100 %, 100 %      98.4 %, 98.0 %
   Changed instances              -             -               0.899 %           0.136 %
   =============================  ============  ==============  ================  ===============

Against release 1.0 (run clean_6), the block has 14,574 hold delay cells
instead of 42,925 and 201,741 standard cells instead of 230,600; the
standard-cell power at workload (sign-off's power less memories and
partitions) is 5.1 mW in a partition instead of 5.6 mW and 7.6 mW at the
top instead of 7.7 mW. The top has 3,487 slew and repair buffers against
the goal of 2,650, as in run top_26.

3. Equal to earlier runs
========================

* Every database repeats the signed-off runs byte for byte: the partition
  of run part_18 (``6_final.odb`` ``11dc64ad60b6``, its abstract and its
  three timing views),
  the partition's ECO of run part_eco_2 (``4_final.odb`` ``45e2065bb595``),
  the top of run top_26 (``4_cts.odb`` ``3818d3dc80c4``, ``5_1_pre.odb``
  ``8144b321e38a``, ``5_route.odb`` ``939ae248045e``, ``5_4_slew.odb``
  ``65a7b80a1077``, ``6_final.odb`` ``9bf6183606f5``) and the top's ECO
  of run top_eco_4 (``4_final.odb`` ``ddfeebd62094``).
* The top's ``6_final.gds`` equals run top_26's apart from its dates
  (``scripts/gds_compare.py``).
* The hand-off views of both builds equal those in the build folder of
  runs top_26 and top_eco_4: every file of ``MANIFEST.sha1`` has the same
  hash but the two GDS and two SPEF files of each build. The four SPEF
  files are equal without their date lines. Of the four GDS files, the
  frozen build's ``acl_part.gds`` and the ECO build's ``acl_top.gds`` were
  compared and are equal apart from their dates; the other two were not
  compared.
* The commands of ``make top-eco-picture``, run afterwards on this build,
  drew ``runs/top_eco_4.png`` byte for byte as on run top_eco_4's
  database.

4. Not run or not checked
=========================

``make model`` (the protocol models) is not part of ``make release`` and
did not run. ``make hold-classes`` is not part of it either and did not
run on this build. The GDS files were checked by sign-off's own DRC and
layout checks and not by the kit's decks outside it. The channels between
the partitions (7.49 to 7.63 um and 10.80 um) were read from the partition
instances' boxes that the picture session wrote for the ECO top of this
build, whose partitions stand where the frozen top's do.
