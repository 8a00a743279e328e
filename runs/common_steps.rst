==================================
Flow steps shared by both levels
==================================

The partition and top flows filled their rows, set the via resistances for
the ECO extraction and swapped cell flavors with their own copies of the
same Tcl. These steps are now procedures in ``flow/common/steps.tcl``,
which both levels' ``final.tcl``, ``extract.tcl`` and ``eco.tcl`` source.
Each level's script keeps its own margins and its own list of cells that
keep their flavor.

1. Shared procedures
====================

The procedures and the scripts that call them are listed below.

=========================  ===================================  ===============================
Procedure                  Step                                 Called by
=========================  ===================================  ===============================
``fill_cells``             decap and filler masters of every    part and top ``final.tcl``
                           flavor
``set_via_resistances``    V1 to V8 resistances of the kit's    part and top ``extract.tcl``
                           ``setRC.tcl`` before extraction
``swap_flavors``           rounds of flavor swaps on the paths  part and top ``eco.tcl``
                           under a margin, with a guard on the
                           other check
=========================  ===================================  ===============================

The two swap loops differed in three ways, which the partition now gives
as options. It keeps its scan flops (``-keep_cells {SDF*}``) and its clock
buffers, hold buffers and clock loads by instance name
(``-keep_instances``), and it undoes
a swap for hold only (``-own_slack 0``). The top also undoes a swap that
lowers the worst slack of the check being repaired. A first try with the
top's rule on the partition undid one of its 92 swaps (91 kept), which gave
a different database, so the option was added. The partition's path limit
rose from 500 to the top's 2,000, which changes nothing while fewer than
500 endpoints fail (28 in this run).

The content stamps of both levels list ``flow/common/*.tcl``, so the new
file enters every stage's stamp, and the top's three extraction stamps name
it beside ``flow/common/kit.tcl``. Every stage of an existing build is
therefore out of date, and ``make`` will run both levels again from
synthesis.

2. Rerun on run top_15's inputs
===============================

The build folders of run top_15 (partition, top, partition views and
derived kit) were copied, and every stage that sources the new file was run
again from them with the scripts of commit b69e48d. The outputs were deleted
before the run, so a stage that wrote nothing could not pass. The commands
are those of the make rules, run one at a time at eight threads
(``NUM_THREADS=8``, ``openroad -threads 8``) and at nice level 10, because
make would have started at synthesis.

The stages and their times are listed below.

==============================  ==================================  =======
Stage                           Script                              Time
==============================  ==================================  =======
partition extraction            ``flow/part/extract.tcl``           8 s
partition ECO                   ``flow/part/eco.tcl``               34 s
partition final                 ``flow/part/final.tcl``             15 s
partition GDS                   ``flow/part/gds.sh``                3 s
top extraction, three stages    ``flow/top/extract.tcl``            35 s
top ECO                         ``flow/top/eco.tcl``                35 s
top final                       ``flow/top/final.tcl``              37 s
top GDS                         ``flow/common/gds.py``              8 s
==============================  ==================================  =======

The top's ECO stage took 35 s, although its database in run top_15 is
dated an hour after the SPEF it reads. Its log is the same line for line as
run top_15's (6 hold and 8 setup swaps kept, 4 capture-clock swaps, setup
+22.2 ps at SS, hold +8.8 ps at FF). The partition's log differs only in
the wording of its two swap lines (92 swaps kept, none undone).

3. Results
==========

Every database is byte-equal to run top_15's. The SHA-1 sums are listed
below.

=======================  ============  ============
File                     top_15        this rerun
=======================  ============  ============
part ``5_3_eco.odb``     dd5e9d331c8f  dd5e9d331c8f
part ``6_final.odb``     1fd12bf7be39  1fd12bf7be39
part ``6_final.def``     effa89a8b8ed  effa89a8b8ed
part ``6_final.v``       92d2663dd3b4  92d2663dd3b4
top ``5_3_eco.odb``      b9cddfae96b4  b9cddfae96b4
top ``6_final.odb``      5107f1dc3298  5107f1dc3298
top ``6_final.def``      eda402f66c8d  eda402f66c8d
top ``6_final.v``        cb8d8bab4f02  cb8d8bab4f02
=======================  ============  ============

The partition's ``5_route.spef`` and ``6_final.spef`` and the top's
``5_route.spef``, ``5_2_shift.spef`` and ``5_2_eco_route.spef`` equal run
top_15's in every line but ``*DATE``, compared whole.
``scripts/gds_compare.py`` found both GDS files equal apart from their
dates (4,200,699 records in the partition, 10,068,190 in the top).

4. Flops and latches out of SLVT
================================

Since commit a6008d4 the shared swap step never turns a sequential cell
(a master that the Liberty marks sequential) into SLVT, because the kit
update withdraws the SLVT flops. It may still move one between LVT and
RVT, and clock gates keep their flavor as before. The signed-off top has 5
SLVT scan flops from its setup swaps, and the signed-off partition has
none.

The partition's ECO was run again with the rule (36 s), and two scratch
runs of it without ``-keep_cells {SDF*}`` show the rule at work. The
results are listed below.

===========================================  ==========  =====  ============
Partition ECO                                SLVT flops  Swaps  ``5_3_eco``
===========================================  ==========  =====  ============
flow script with the rule                    0           92     dd5e9d331c8f
scan flops not kept, with the rule           0           92     dd5e9d331c8f
scan flops not kept, step of commit b69e48d  29          121    f241e4c3bfa9
===========================================  ==========  =====  ============

The partition's database is byte-equal to run top_15's, as expected with
no SLVT flop in it. Its scan flops are all LVT and its swaps only make
cells faster, so the rule alone keeps the same database even without
``-keep_cells {SDF*}``.

``scripts/level_targets.sh`` now also fails on any SLVT sequential cell
and on a database in which no master is marked sequential. Its results are
listed below.

===============================================  ========================================
Input                                            Result
===============================================  ========================================
run top_15's ``6_final`` databases of both       FAIL, acl_top has 5 SLVT sequential
levels                                           cells (SDFHx1_ASAP7_75t_SL 4,
                                                 SDFHx4_ASAP7_75t_SL 1)
top result file with every sequential flag       FAIL, no instance of a sequential master
cleared
top result file with the five flops read as LVT  PASS
``tests/faults/hier_slvt_swap.sh``               caught, the partition with 1,192 SLVT
                                                 sequential cells among its fails
===============================================  ========================================

5. Not covered
==============

Make itself was not run on the new stamps, which were read with ``make
-n`` only. No other stage was run again, since no other script sources the
new file. The top's ``6_final.spef`` comes from the hand-off, not from its
final stage, and was not compared. Neither level was signed off again,
because every database that sign-off reads is unchanged.

The top was not run again with the rule, so its 5 SLVT scan flops remain
until it is rebuilt, and ``make level-targets`` and the level-targets step
of ``make signoff`` fail on the current databases. The other two inputs of
the check were edited copies of its result file, not databases.
