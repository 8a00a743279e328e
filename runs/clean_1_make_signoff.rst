====================================================
Run clean_1: make signoff from a clean checkout
====================================================

Run clean_1 cloned commit 9ad59b0 into an empty folder, with the locked
limits beside the checkout and no build folder, and ran::

  env -i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8 make signoff

``make signoff`` (``scripts/signoff_all.sh``) built both levels to GDS, ran
the whole sign-off of each and the own checks. It started at 01:22 UTC and
ended at 05:41 UTC, 4 hours 19 minutes, with every step passed but the
clock tree across the hierarchy, whose miss is listed in signoff/pending.
Make therefore ended with exit status 2.

1. Steps
========

The steps and their results are listed below, as the script printed them.

=================  ==========  ======  =====================================================
Step               Time        Result  Figures
=================  ==========  ======  =====================================================
part_layout        61 min      pass    ``make part-final part-views``
top_layout         139 min     pass    ``make top-gds``, the partition's sign-off beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 29 passed``
top_signoff        40 min      pass    ``SIGNOFF PASS acl_top: 31 passed``
four_state         9 s         pass    402 samples, no unknown control output
part_targets       3 s         pass    floorplan and scan targets of the routed partition
scan_shift         133 s       pass    4 partition and 20 top chains
idle_power         397 s       pass    2.86% partition, 4.85% block
flat_timing        251 s       pass    setup +5.02 ps at SS, hold +5.18 ps at FF
clock_tree         185 s       fail    SS: 12 boundary pins over 158 ps, worst 189.5 ps
ir_total           2 s         pass    VDD 1.375%, VSS 1.524%
level_targets      9 s         pass    SLVT 2.96% of the block
=================  ==========  ======  =====================================================

The script ended with::

  failed: clock_tree
  11 passed, 1 failed

2. Same databases as run top_15
===============================

Every database of both levels came out byte for byte equal to those of run
top_15, which was built step by step at the same thread count, with the
flow as of commit 7a24de4 and the later placer-grid change of commit
ec3e29c. The comparison covers the stages whose repeat had not been shown
before: the repair before the route, the detailed route and the ECO route.

============================  ================  ================
File                          top_15 (sha1)     clean_1 (sha1)
============================  ================  ================
part ``6_final.odb``          1fd12bf7be39      1fd12bf7be39
part ``6_final.v``            92d2663dd3b4      92d2663dd3b4
part ``acl_part.lef``         04eea5ac5f69      04eea5ac5f69
top ``5_1_pre.odb``           9aec78db34d1      9aec78db34d1
top ``5_route.odb``           e072c57b4b19      e072c57b4b19
top ``5_2_eco_route.odb``     611b8ce3f920      611b8ce3f920
top ``6_final.odb``           5107f1dc3298      5107f1dc3298
top ``6_final.def``           eda402f66c8d      eda402f66c8d
============================  ================  ================

The GDS files and SPEF files differ only in the dates that they carry.
``scripts/gds_compare.py`` hashes every GDS record but the dates of the
library and structure headers. It found both levels' GDS equal apart from
their dates, and it fails on two different layouts and on a cut file (both
tried). The SPEF files were compared with their ``*DATE`` line left out,
over their first 100,000 lines.

3. Sign-off
===========

Both runs passed every check that applies. Their figures equal run
top_15's, and the top's run passed its record check (19 figures within 2%
of runs/signoff.csv)::

  SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, rebuilt

  figures (top): synth_cells=12064 cell_area_um2=3332.1 wire_length_um=6.9396e+05
    power_mw=192.98 setup_slack_ns=0.022183 hold_slack_ns=0.005183

The top's mutant check ran on the bench of commit 9ad59b0 and found 27 of
30 and 17 of 20. The bench of commit 023c65d catches mutant 111 as well
(18 of 20), as bench_1_mutants.rst records. This run did not use it.

4. What the run did not include
===============================

The own checks ran with the scripts of commit 9ad59b0. The later
idle-power check, which also requires every clock gate to pass no edge in
the idle window, and the hand-off views (``make handoff``) were run on run
top_15's databases, which equal this run's (idle_power.rst and handoff.rst).
``make signoff`` does not build the hand-off views. The clock tree across
the hierarchy remains the one miss, as in run top_15.
