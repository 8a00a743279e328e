==================================================
Run clean_5: make release from a clean checkout
==================================================

Run clean_5 was a rehearsal of the release run. It cloned commit 0f98a64
into an empty folder, with the locked limits beside the checkout, no build
folder and an empty home, and ran::

  env -i HOME=(empty folder) PATH=... FLOW_HOME=... PYTHON_EXE=... NUM_THREADS=8 make release

``make release`` is ``make signoff`` (``scripts/signoff_all.sh``) with
``SIGNOFF_RELEASE=1``, which runs each of the four sign-off
configurations with ``--release``. It started at 21:22 UTC, beside the
runs of run top_eco_3 (up to about 13 threads besides). A first attempt on
commit c937948 (run clean_4) was stopped after 35 minutes, in its
partition layout, when run top_eco_3 showed that commit's top ECO failing.

Commit 0f98a64 was already known to fail the top's ECO on a rebuilt top
by the time the run reached it; the run went on to rehearse the rest.

1. Steps
========

The steps and their results are listed below, as the script printed them.

=================  ==========  ======  ======================================================
Step               Time        Result  Figures
=================  ==========  ======  ======================================================
part_layout        61 min      pass    ``make part-final part-views``
top_layout         102 min     pass    ``make top-gds``, the chains below beside it
part_signoff       (beside)    pass    ``SIGNOFF PASS acl_part: 30 passed``, with ``--release``
part_eco           (beside)    pass    213 flavor swaps, 0.814%
part_eco_signoff   (beside)    pass    ``SIGNOFF PASS acl_part_eco: 31 passed``, with ``--release``
four_state         11 s        pass    402 samples
gate_probe         62 s        pass    12 bench runs
kit_update         22 s        pass    derived kit against the installed one
top_eco            3 min       FAIL    ``[ERROR DPL-0017] cannot place instance hold4501.``
top_eco_signoff    12 min      FAIL    no ECO database to judge
top_signoff        39 min      pass    ``SIGNOFF PASS acl_top: 31 passed``, with ``--release``,
                                       record 19 of 19
part_targets       4 s         pass
scan_shift         135 s       pass
idle_power         471 s       pass
flat_timing        286 s       pass
clock_tree         212 s       pass
clock_groups       1 s         pass
ir_total           1 s         pass
level_targets      10 s        pass
epoch_loop         0 s         FAIL    ``TypeError: kit_libs() missing 1 required positional
                                       argument: 'folder'``
port_budgets       0 s         FAIL    the same
sizes              7 s         pass
=================  ==========  ======  ======================================================

The later steps, after the frozen build's own checks:

=================  ==========  ======  ======================================================
Step               Time        Result  Figures
=================  ==========  ======  ======================================================
kit_estimate       574 s       pass
handoff            89 s        pass    ``HANDOFF PASS: 24 files in build/handoff``
eco_checks         49 s        FAIL    no top ECO database; four-state alone passed
handoff_eco        0 s         FAIL    ``No rule to make target '/4_final.gds'``
=================  ==========  ======  ======================================================

The run ended at 01:14 UTC, 3 hours 52 minutes after its start, with::

  failed: epoch_loop port_budgets top_eco top_eco_signoff eco_checks handoff_eco
  20 passed, 6 failed

and make exited 2. With the top's ECO and its sign-off running through
(about 80 minutes, beside the frozen top's sign-off and own checks, which
took about 70) and the ECO checks after them (about 20 minutes), a whole
run is expected to take about 4 hours 30 minutes.

2. What it showed
=================

* ``signoff run --release`` passes on ``acl_part``, ``acl_part_eco`` and
  ``acl_top`` of a clean rebuild: the release bars add nothing that these
  configurations miss, and ``signoff/pending`` is empty.
* The top's ECO of commit 0f98a64 fails on a clean rebuild exactly as run
  top_eco_3's second attempt did (``DPL-0017`` on the same cell). Commits
  c517887 and 183c8b3 fix it (``runs/top_eco_3.rst``).
* ``scripts/top_sta.sh`` (the epoch loop and port budget checks) still
  called ``kit_libs`` of ``scripts/hier_sta.py`` with two arguments after
  the ECO checks gave it a third. Commit 205a295 passes the installed kit's
  folder; on run clean_3's build both checks pass again with sign-off's
  slacks.
* ``make handoff-eco`` could not start: the Makefile included the
  hand-off fragment ahead of the ECO fragments, whose folders its
  prerequisites name. The fragment is now included last, and run
  top_eco_3's ECO build was handed off with it (``runs/top_eco_3.rst``).
* The databases repeat those of run clean_3 byte for byte: the partition
  (``6_final.odb`` ``1fd12bf7be39``, also run top_15's), the partition's
  ECO (``4_final.odb`` ``83f31003b87f``) and the top (``5_route.odb``
  ``a97cb36efafd``, ``6_final.odb`` ``5ca73a0b012d``). Its mirroring step
  after the tree's repair mirrored 2,203 cells, as run clean_3's did.
  Three runs of that stage by hand in the development shell, from the same
  ``4_1_cts.odb`` at the same eight threads, each mirrored 2,202 cells and
  gave run top_16's ``4_cts.odb`` (``82277a06662b``). The stage repeats
  within each environment, and the clean environment of ``make signoff``
  (``env -i``) gives run clean_3's top every time so far. The cause
  inside the tool was not found. Run mirror_1 later showed this reading
  wrong: the environment does not decide the count, the text of the
  sourced scripts does, and the three runs by hand were most likely made
  with scripts older than commit d0c8eb2
  (``runs/mirror_1_script_text.rst``).

3. Not run or not checked
=========================

The top's ECO, its sign-off, the ECO checks and the ECO build's hand-off
did not pass in this run, nor the epoch loop and port budget checks, and
the release is therefore not declared on it. The run's GDS and SPEF files
were not compared with run clean_3's.
