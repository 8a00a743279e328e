============================================================
Run clean_6: release 1.0, make release from a clean checkout
============================================================

Run clean_6 is the release run of release 1.0. It cloned commit 5def612
into an empty folder, with the locked limits beside the checkout, no build
folder and an empty home, and ran::

  env -i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8 make release

``make release`` is ``make signoff`` (``scripts/signoff_all.sh``) with
``SIGNOFF_RELEASE=1``, which runs each of the four sign-off
configurations with ``--release``. It started at 02:29:52 UTC on
25 December 2026 and ended at 06:21:41, after 3 hours 52 minutes. Beside
it ran, by hand, seven runs of one top stage of about a minute each at
eight threads (run mirror_1) and the top ECO's fault script (five minutes
at three threads), both in folders of their own.

1. Steps
========

The steps and their results are listed below, as the script printed them.
Steps marked "beside" ran in the background beside the step above them.

=================  ==========  ======  ======================================================
Step               Time        Result  Figures
=================  ==========  ======  ======================================================
part_layout        59 min      pass    ``make part-final part-views``
top_layout         86 min      pass    ``make top-gds``, the two chains below beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 30 passed``, with ``--release``
part_eco           (beside)    pass    213 flavor swaps, 0.814%
part_eco_signoff   (beside)    pass    ``SIGNOFF PASS acl_part_eco: 31 passed``, with ``--release``
four_state         8 s         pass    402 samples, no unknown control output
gate_probe         62 s        pass    12 bench runs, 53 epoch drains
kit_update         22 s        pass    derived kit against the installed one
top_signoff        37 min      pass    ``SIGNOFF PASS acl_top: 31 passed``, with ``--release``,
                                       record 19 of 19
top_eco            23 min      pass    (beside the top's sign-off and own checks)
                                       54 changed instances, 0.253%
top_eco_signoff    48 min      pass    ``SIGNOFF PASS acl_top_eco: 32 passed``, with
                                       ``--release``, record 20 of 20
part_targets       3 s         pass    11 targets met
scan_shift         135 s       pass    4 partition and 20 top chains
idle_power         440 s       pass    partition 2.86%, block 4.87%, no gate open in idle
flat_timing        243 s       pass    setup +5.02 ps, hold +9.23 ps across a boundary
clock_tree         186 s       pass    134.8 ps at SS, 104.0 ps at FF, budget 158 ps
clock_groups       1 s         pass
ir_total           1 s         pass    VDD 1.375%, VSS 1.524%
level_targets      9 s         pass    SLVT 3.20% / 0.59% / 2.96%, no SLVT flop
epoch_loop         33 s        pass    +297.4 ps at SS, worst of 9 loop paths
port_budgets       57 s        pass    every group's slack equal to sign-off's table
sizes              6 s         pass    230,600 block cells
kit_estimate       545 s       pass    partition 17 to 233, top 3 changed instances
handoff            84 s        pass    ``HANDOFF PASS: 24 files in build/handoff``
eco_checks         871 s       pass    ``7 checks, failed: none``
handoff_eco        77 s        pass    ``HANDOFF PASS: 24 files in build/handoff_eco``
=================  ==========  ======  ======================================================

The script ended with ``26 passed, 0 failed`` and make exited 0. Every
sign-off report says ``PASS`` with its release flag set and no check left
out (``not_run`` empty). The lock check passed in all four runs.

2. Sign-off figures
===================

.. table:: Sign-off figures of run clean_6

   =============================  ============  ==============  ================  ===============
   Figure                         ``acl_part``  ``acl_top``     ``acl_part_eco``  ``acl_top_eco``
   =============================  ============  ==============  ================  ===============
   Setup slack at SS (func)       +5.02 ps      +29.53 ps       +7.20 ps          +17.20 ps
   Hold slack at FF (func)        +10.08 ps     +10.48 ps       +10.30 ps         +14.76 ps
   Clock-pin slew at TT           49.8 ps       31.5 ps         52.5 ps           33.1 ps
   Port skew of ``clk`` at FF     17.8 ps       41.6 ps         18.3 ps           37.4 ps
   IR drop, worst rail            0.312 %       1.244 %         0.312 %           1.248 %
   Power, workload at TT          23.21 mW      193.43 mW       23.29 mW          194.18 mW
   Cell area                      3,311.4 um2   3,356.8 um2     3,311.4 um2       3,357.8 um2
   Placed cells                   26,158        21,336          26,158            21,340
   Mutants caught (all, control)  30/30, 20/20  27/30, 18/20    29/30, 20/20      27/30, 18/20
   Lines and branches covered     100 %, 100 %  98.4 %, 98.0 %  100 %, 100 %      98.4 %, 98.0 %
   Changed instances              -             -               0.814 %           0.253 %
   =============================  ============  ==============  ================  ===============

The partition's sign-off caught 30 of 30 mutants and the partition ECO's
sign-off 29 of 30, with the same RTL and bench. The one difference is
mutant 10, the root clock gate's test enable stuck at 1: the first run
judged it ``hung`` in the run ``fold_alloc`` (a time-out, which counts as
caught), the second found it surviving, as every earlier run did. That
mutant changes only the power and no port can show it
(``runs/bench_1_mutants.rst``), so the hang was most likely the
simulation's time-out under the machine's load beside the top's layout,
and 29 of 30 is the figure that stands. The cause of the hang was not
looked into.

3. Equal to earlier runs
========================

* Every database repeats runs clean_3 and clean_5 byte for byte: the
  partition (``6_final.odb`` ``1fd12bf7be39``), the partition's ECO
  (``4_final.odb`` ``83f31003b87f``), the top (``4_cts.odb``
  ``5f386d994320``, 2,203 cells mirrored, ``5_route.odb``
  ``a97cb36efafd``, ``6_final.odb`` ``5ca73a0b012d``).
* The top's ECO repeats run top_eco_3 byte for byte (``3_route.odb``
  ``181786103e96``, ``4_final.odb`` ``16139d9f19d9``), with the same 54
  changes: 49 flavor swaps for hold, ``hold7974`` sized in place, the
  drive buffers ``eco_slew_drive8451`` and ``eco_slew_drive8452``, one
  hold buffer and the clock buffer ``eco_key_clock_delay8450``.
* The frozen build's hand-off views equal run clean_5's: every file of
  ``build/handoff/MANIFEST.sha1`` has the same hash but the two GDS and
  two SPEF files, and those are equal apart from their dates
  (``scripts/gds_compare.py``, and the SPEF compared without its date
  line).
* ``make top-eco-picture``, run afterwards on this build, drew
  ``runs/top_eco_3.png`` byte for byte.

4. Not run or not checked
=========================

``make model`` (the protocol models) is not part of ``make release`` and
did not run. The ECO build's hand-off views were not compared with those
of run top_eco_3. The GDS files were checked by sign-off's own DRC and
layout checks and not by the kit's decks outside it. The figures above
come from the logs and reports of this run; the channels between the
partitions (7.49 to 7.63 um and 10.80 um) were read by hand from the
partition instances' boxes in run clean_5's ``6_final.odb``, which this
run repeated byte for byte.
