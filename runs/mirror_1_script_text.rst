=====================================================================
Run mirror_1: the top's mirroring step against the scripts' own text
=====================================================================

Runs clean_3 and clean_5 rebuilt a top that differs from run top_16's
from the stage after the tree (``flow/top/cts_repair.tcl``) on: its last
step, ``optimize_mirroring``, mirrored 2,203 cells where run top_16
mirrored 2,202, with every figure before it equal. Run clean_5's record
put that down to the environment (``env -i`` against the development
shell). Run mirror_1 tested that, and found it wrong.

1. Setup
========

A clone of commit 5def612, on 25 December from 02:40 to 02:50 UTC, with
``build/top/4_1_cts.odb`` copied from run clean_3's build
(``e26f3c8a39c5``, the database that run top_16's tree stage also
wrote), and the kit and partition views of run clean_3's build (their
files equal those of run clean_5's build and of the development build).
Each row ran the stage alone, at eight threads::

   NUM_THREADS=8 openroad -no_init -no_splash -threads 8 -exit flow/top/cts_repair.tcl

2. Results
==========

=============================================================  ========  ================
Environment and scripts                                        Mirrored  ``4_cts.odb``
=============================================================  ========  ================
``env -i``, empty home, as ``make signoff`` runs               2,203     ``5f386d994320``
``env -i`` with ``LANG=C.UTF-8``                               2,203     ``5f386d994320``
development shell, every variable                              2,203     ``5f386d994320``
``env -i`` with a home path of 150 characters                  2,203     ``5f386d994320``
``env -i``, ``flow/common/steps.tcl`` of commit 83ee0f9        2,202     ``82277a06662b``
``env -i``, commit 5def612's ``steps.tcl`` with one unused     2,202     ``82277a06662b``
three-line procedure added at its end
=============================================================  ========  ================

The stage's own lines, from the logs of the first and the fifth row::

   [INFO DPL-0020] Mirrored 2203 instances
   [INFO DPL-0020] Mirrored 2202 instances

``5f386d994320`` is run clean_3's ``4_cts.odb``, and ``82277a06662b``
run top_16's. The stage's reports before the mirroring were equal in
every row.

3. What it shows
================

* The environment does not decide the mirroring. The text of the
  scripts that the stage sources does: a procedure that the stage never
  calls changes the count. The tool's result therefore depends on the
  session's memory layout, as an ordering by address would. The installed
  OpenROAD is version 26Q2; OpenROAD's pull request "dpl: make
  optimize_mirroring deterministic" names the step as one that did not
  repeat.
* Commit d0c8eb2 added the procedure ``drc_markers`` to
  ``flow/common/steps.tcl`` after run top_16 had built its top, and
  before run clean_3. That explains why every clean rebuild since gives
  run clean_3's top, and why run top_16's could not be rebuilt from a
  later commit. Run clean_2, a clean clone of commit e66ead9 (before
  d0c8eb2), mirrored 2,202 cells, as run top_16 did.
* Run clean_5's three runs by hand that mirrored 2,202 cells were then
  most likely run with scripts older than commit d0c8eb2; their command
  lines were not kept, so this was not checked.
* A stage repeats byte for byte as long as the text of every script
  that it sources is unchanged. An edit to a sourced script, even one
  that no stage calls, can change the top from this stage on, within
  the figures' usual spread; the rebuilt top then needs its own
  sign-off, and the top's ECO its own run.

4. Not run or not checked
=========================

The tool's source was not read, so the exact ordering inside the step
was not found. Other stages were not tried for the same dependence; the
partition has repeated byte for byte through every run so far.
