====================================================
Run clean_3: make signoff from a clean checkout
====================================================

Run clean_3 cloned commit 305a116 into an empty folder, with the locked
limits beside the checkout, no build folder and an empty home, and ran::

  env -i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8 make signoff

``make signoff`` (``scripts/signoff_all.sh`` of that commit) built both
levels to GDS, ran the whole sign-off of each, the own checks, the kit
update estimate and the partition's kit-update ECO with its sign-off. It
started at 14:27 UTC. Other runs shared the machine for most of its time
(the top's ECO and its sign-off, up to about 15 threads besides).

1. Steps
========

The steps and their results are listed below, as the script printed them.

=================  ==========  ======  =====================================================
Step               Time        Result  Figures
=================  ==========  ======  =====================================================
part_layout        56 min      pass    ``make part-final part-views``
top_layout         102 min     pass    ``make top-gds``, the partition's sign-off beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 30 passed``
top_signoff        47 min      pass    ``SIGNOFF PASS acl_top: 31 passed``, record 19 of 19
four_state         11 s        pass    402 samples, no unknown control output
part_targets       5 s         pass    11 floorplan and scan targets of the routed partition
scan_shift         145 s       pass    4 partition and 20 top chains
idle_power         465 s       pass    2.86% partition, 4.87% block, no gate open in idle
flat_timing        267 s       pass    setup +5.02 ps at SS, hold +9.23 ps at FF
clock_tree         191 s       pass    worst 134.8 ps at SS, 104.0 ps at FF (158 ps)
clock_groups       0 s         pass    per-group table of the clock tree check
ir_total           2 s         pass    VDD 1.375%, VSS 1.524%
level_targets      15 s        pass    SLVT 3.20% partition, 0.59% top, 2.96% block
epoch_loop         37 s        pass    9 loop paths timed at SS
port_budgets       65 s        pass    keys +58.2 ps setup at SS, +20.3 ps hold at FF
sizes              6 s         pass    classes of both levels
gate_probe         61 s        pass    12 bench runs, 53 epoch drains, no miss
kit_update         28 s        pass    derived kit against the installed one
kit_estimate       665 s       pass    top: 3 slew drivers, 3 changes (0.014%)
part_eco           9 min       pass    213 swaps, 0.814%, database equal to run part_eco_1
part_eco_signoff   18 min      pass    ``SIGNOFF PASS acl_part_eco: 31 passed``
=================  ==========  ======  =====================================================

The run ended at 18:52 UTC, 4 hours 25 minutes after its start, and the
script and make ended with::

  21 passed, 0 failed

Make's exit status was 0. The partition's ECO database came out equal by
SHA-1 to run part_eco_1's (``4_final.odb`` ``83f31003b87f``).

2. Databases
============

The partition came out byte for byte equal to run top_15's and clean_2's
(``6_final.odb`` ``1fd12bf7be39``), and its sign-off repeated their
figures. The top did not repeat run top_16. Its databases equal run
top_16's (and clean_2's) up to ``4_1_cts.odb`` and differ from
``4_cts.odb`` on. The two logs of the stage after the tree differ in one
line, the mirroring step after legalization::

   [INFO DPL-0020] Mirrored 2202 instances      (clean_2, as run top_16)
   [INFO DPL-0020] Mirrored 2203 instances      (clean_3)

Every figure before it (displacement and wire length of the legalization)
is equal, so ``optimize_mirroring`` does not repeat at a fixed thread
count under a different machine load. (Run mirror_1 later found the
cause: the step's result follows the text of the scripts that the stage
sources, and commit d0c8eb2, between run clean_2's commit and this run's,
added a procedure to ``flow/common/steps.tcl``;
``runs/mirror_1_script_text.rst``.) From there the top took another
course. Its slew stage found no pin over the limit (run top_16 placed 3
buffers), and the final top has 21,336 logic instances against 21,339.

Its sign-off figures stayed within the record's tolerance of run top_16's:

.. table:: Top sign-off, run top_16 against run clean_3

   ========================  ===========  ===========
   Figure                    top_16       clean_3
   ========================  ===========  ===========
   setup slack at SS         +30.4 ps     +29.5 ps
   hold slack at FF          +10.1 ps     +10.5 ps
   clock slew at TT          32.2 ps      31.5 ps
   port skew at FF, ``clk``  42.2 ps      41.6 ps
   power                     193.44 mW    193.43 mW
   wire length               671,922 um   671,922 um
   ========================  ===========  ===========

The kit update estimate on clean_3's top finds 3 slew drivers to size
where run top_16's top had 6. The top's ECO (runs top_eco_1 and
top_eco_2) started from run top_16's database, and its sign-off
configuration names run top_16's sized cells under ``except``.

3. Not run or not checked
=========================

The top's kit-update ECO, its sign-off and the hand-off were not part of
this commit's ``make signoff``. The run's GDS and SPEF files were not
compared with earlier runs.
