=====================================================================
Targets on run top_15: epoch loop, port budgets, utilization, sizes
=====================================================================

Four targets had no measured figure, or one that could not fail. They were
measured on the signed-off databases and sign-off outputs of run top_15
(flow commit 7a24de4, equal to run clean_1) with the scripts of commits
0898fe8, f4008e4 and 4f569ff. The timing sessions used two threads and the
simulations one.

1. Epoch loop
=============

``make epoch-loop`` reads the top's ``6_final.odb``, the kit's SS Liberty,
the partition's slow view and sign-off's SS parasitics, sources the SDC in
func mode and reads the parasitics again, as sign-off's own session does.
It first compares its worst slacks with sign-off's report and stops on a
difference of more than 0.5 ps::

   worst setup slack at SS: +22.2 ps here, +22.2 ps in sign-off
   worst hold slack at SS: +29.3 ps here, +29.3 ps in sign-off

Each named path joins groups of loop registers, and every launching group
must reach every capturing group. The worst pair of each path is listed
below, in ps at SS.

=====  ============  ======  ======  ==================  ==================
Part   Path          Setup   Hold    Launch              Capture
=====  ============  ======  ======  ==================  ==================
count  live_count    +499.5  +96.2   ``live_count[0]``   ``live_count[6]``
count  drain_count   +571.9  +86.3   ``drain_count[3]``  ``drain_count[6]``
count  retire        +315.6  +103.6  ``res_epoch[3]``    ``drain_count[6]``
count  accept        +395.5  +217.3  ``ready_q``         ``drain_count[5]``
drain  drained_test  +599.5  +99.3   ``drain_count[3]``  ``draining``
drain  last_retire   +440.2  +133.0  ``res_epoch[3]``    ``draining``
swap   swap_counts   +310.8  +121.5  ``commit_request``  ``live_count[3]``
swap   swap_state    +312.7  +107.3  ``commit_request``  ``live_root[7]``
swap   swap_drain    +440.2  +91.2   ``res_epoch[3]``    ``draining``
=====  ============  ======  ======  ==================  ==================

The loop closes in one cycle with at least 310.8 ps to spare. The accept
itself starts at the ``key_valid`` port, and that path is a port path
(section 2). With the draining register's D input cut in a copy of the
database, ``make epoch-loop-fault`` found nine launching groups with no
path to it, in four named paths, and failed.

The probe of ``make gate-probe`` now holds the loop as well. It counts the
keys in flight per epoch from the key and result registers and checks the
epoch unit after every edge. The twelve bench runs pass with no miss, and
the drain at the last retire happened in six of them.

===========  ======  ===================  ======  =================
Run          Drains  With an accept       Swaps   None in flight
===========  ======  ===================  ======  =================
workload     1       1                    2       1
update       4       4                    5       1
core_reset   1       1                    2       1
reg_reset    1       1                    2       1
min_reset    2       2                    4       2
fold_alloc   44      22                   128     84
other six    0       0                    38      38
total        53      31                   181     128
===========  ======  ===================  ======  =================

The planted drained test one edge late (``epoch_late_drain.patch``, applied
to a copy of the RTL) passed all twelve bench runs, and the probe counted
106 misses in six of them (``make gate-probe-fault``). The sign-off
bench cannot see this fault at its ports.

2. Port budgets
===============

Sign-off's ``sdc`` check judges the SDC's budgets against the
specification's and reports no figure. Its ``slack`` items give the worst
output (``key_ready``, +147.7 ps at SS) and the worst hold of all paths
(``key_valid``, +5.2 ps at FF). ``make port-budgets`` times each group at
SS and FF in the same session as above and compares it with the worst of
sign-off's own endpoint table (``timing/func/CORNER/sta.tsv``) for that
group. An output must equal it and an input may only be lower. All
figures below equal the table's, in ps.

=================  ======  ==============  ============  ================================
Group              Budget  Setup at SS     Hold at FF    Worst path at SS
=================  ======  ==============  ============  ================================
key inputs         360     +66.6           +5.2          ``key_valid`` to ``drain_count[5]``
``key_ready``      410     +147.7          +107.5        core reset stage to ``key_ready``
result outputs     410     +254.2          +40.9         ``res_rule[0]``
register inputs    2,000   +1,666.5        +21.0         ``reg_req`` to ``held_addr[4]``
register outputs   2,000   +1,757.5        +71.6         ``reg_ack``
=================  ======  ==============  ============  ================================

3. Utilization band
===================

The floorplan check accepted 54% within 4 points, which a changed outline
passes. It now holds the partition's synthesized cells, taps and macros to
the band of the floorplan's rounding and the die to the locked area goal,
and reports the utilization with the inserted cells as a figure. The
table below compares the two checks.

===============================  ====================  ====================
Database                         Check before          Check now
===============================  ====================  ====================
placed, 127.44 um outline        pass (54.8%)          pass (53.04%)
routed, 127.44 um outline        pass (57.5%)          pass (53.04%), 57.49%
                                                       as a figure
placed, one grid step larger     pass (53.0%)          outline and band miss
                                                       (51.25%)
placed, one grid step smaller    pass (56.8%)          band miss (54.91%)
===============================  ====================  ====================

The changed outlines are copies of the placed database with the die, core
and rows moved (``make floorplan-check-fault``). The old check's figures
for them are computed from the same areas, not run.

4. Sizes
========

``make sizes`` gives the counts of the specification's section on sizes.
Run top_15's placed top holds 13,905 standard cells (two of them ties),
not the 13,904 of run top_7. The 2,582 buffers of the slew repair at 60%
of the limit are the first of three rounds, which inserted 2,698 slew and
setup buffers in all. Hold cells (4,290) are the larger part of the top's
growth. A copy of the placed partition with one repair buffer renamed
stopped the count (``SIZES FAIL: 1 instances of no known class``).

5. Not covered
==============

The loop was timed at SS only, and the port groups at SS and FF in func
mode. The shift mode's 3,000 ps budgets were not timed apart. The probe
runs on the RTL, not on a netlist. The top database will be rebuilt, and
these figures then need ``make epoch-loop port-budgets sizes`` on the new
build.

6. Sources of the release table
===============================

The README's table gives the figures of release run clean_7
(``runs/clean_7_release.rst``); release 1.0's table, of run clean_6, is
in ``runs/clean_6_release.rst``. The survivors, and why each cannot show
at the ports, are in ``runs/bench_1_mutants.rst``; ``make gate-probe``
checks the invariants behind that reasoning over every bench run.
Sign-off's port check finds the SDC's budgets no easier than the
specification's and gives no figure per group. The budget rows therefore
come from ``make port-budgets``, which times each port group of the
released top on sign-off's parasitics in sign-off's session order; its
worst slacks equal sign-off's (setup +5.3 ps and hold +29.0 ps at SS,
setup +274.7 ps and hold +5.4 ps at FF). The loop slack comes from
``make epoch-loop`` in the same session, and the drain count from the
epoch-loop invariant that ``make gate-probe`` binds into every bench run.
The utilization row holds the cells that synthesis made, the taps and the
macros to the band that the floorplan's rounding sets on the locked
outline. The size rows come from ``make sizes`` on the frozen build; the
ECO adds seven cells in each partition and one at the top. The hold-side
clock term row comes from ``make clock-tree`` and, on the ECO build, from
``make eco-checks``, against the limits of the specification's section on
clock distribution. The standard-cell power of the goals table is
sign-off's power at workload less its memory and partition share. The
sections above and ``runs/hier_checks.rst`` describe these checks and
their faults.
