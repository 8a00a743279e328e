=====================================
Hand-off views of both routed levels
=====================================

``make handoff`` (``flow/handoff.sh``) writes the views that chip
integration takes, for the partition and the top, into ``build/handoff``
with a list of their SHA-1 sums (``MANIFEST.sha1``), and reads every view
back before it passes. The make target first brings both levels to GDS
where their inputs changed. No view is committed.

Views
=====

=============================  ====================================  ==================================
View                           ``acl_part``                          ``acl_top``
=============================  ====================================  ==================================
GDS                            the flow's ``6_final.gds``            the flow's ``6_final.gds``, with
                                                                     the partitions merged
LEF                            the flow's abstract, which the top    ``write_abstract_lef`` of
                               and sign-off read                     ``6_final.odb``
Liberty, ``func`` and          ``write_timing_model``, one session   as the partition, with the
``shift``, slow, typical and   a model, SDC without its port         partition's own models of the
fast                           driver                                mode
netlist                        the flow's ``6_final.v``              the flow's ``6_final.v``
SPEF                           the flow's ``6_final.spef``           extraction of ``6_final.odb``
                                                                     (``flow/top/extract.tcl``)
SDC, ``func`` and ``shift``    ``write_sdc`` after the level's SDC   as the partition
                               with the tree built
=============================  ====================================  ==================================

The kit's extraction rules hold one corner, so one SPEF serves every
corner, as in sign-off, whose extraction runs the same rules with the same
via resistances. A timing model is written with the SDC's port driver left
out, since ``write_timing_model`` would count it into every input arc, and
each corner and mode runs in a session of its own. The partition's func
models equal the views that the top flow and sign-off read, apart from the
library name. The top's func models read those views, and its shift models
the partition's shift models. In the written SDC the port budgets keep the
reference pin at the mean clock arrival that the level's SDC chose with
the tree built.

Read-back
=========

``flow/handoff_check.tcl`` runs once for each level and mode. It links the
level's netlist against the kit's cells (and, for the top, the partition's
hand-off abstract and slow model of the mode), reads the mode's SDC, in
which any warning fails, reads the SPEF, and requires every driver with a
load to be annotated. Drivers without a load have no wire and are counted
apart. In the func session the level's abstract and all six timing models
must hold its cell with every port of the netlist. ``flow/handoff_gds.py``
requires one top cell of the level's name and shapes in the layout.

``make handoff-fault`` (``tests/faults/handoff_fault.sh``) damages copies of
the partition's views, and the read-back fails on each:

==============================================  ==============================================
Damage                                          Stop
==============================================  ==============================================
first net left out of the SPEF                  1 loaded driver unannotated (``fold_reg/QN``)
pin ``in_done`` left out of the abstract        abstract lacks 1 port, ``in_done``
pin ``in_done`` left out of the shift-mode      model lacks 1 port, ``in_done``
slow model
==============================================  ==============================================

Run on the build of run top_15
==============================

The target's script ran on the signed-off databases of run top_15
(partition ``6_final.odb`` sha1 1fd12bf7be39, top ``6_final.odb`` sha1
5107f1dc3298) at eight threads, in about two minutes. It wrote 24 files and
passed::

  HANDOFF acl_part func: 1 clocks, every loaded driver annotated, setup 5.0 ps, hold 25.5 ps at SS
  HANDOFF acl_part func: 38 drivers without a load: clkloadN/Y 38
  HANDOFF acl_part views: abstract and six timing models hold all 1287 ports
  HANDOFF acl_part shift: 1 clocks, every loaded driver annotated, setup 6557.9 ps, hold 86.4 ps at SS
  HANDOFF acl_top func: 2 clocks, every loaded driver annotated, setup 22.2 ps, hold 29.3 ps at SS
  HANDOFF acl_top func: 423 drivers without a load: clkloadN/Y 92, part_clock_east_N/Y 1,
    u_levelN/out_key[N] 320, u_levelN/out_node[N] 9, u_levelN/out_wake 1
  HANDOFF acl_top views: abstract and six timing models hold all 501 ports
  HANDOFF acl_top shift: 2 clocks, every loaded driver annotated, setup 630.8 ps, hold 29.3 ps at SS
  HANDOFF acl_part GDS: top cell acl_part, 172 cells, 300892 shapes in cell definitions, 1 empty cells fakeram_256x128
  HANDOFF acl_top GDS: top cell acl_top, 228 cells, 689719 shapes in cell definitions, 1 empty cells fakeram_256x128
  HANDOFF PASS: 24 files in build/handoff, listed in build/handoff/MANIFEST.sha1

Timed from the hand-off views alone, the worst setup slack at SS in the
func mode is +5.0 ps in the partition and +22.2 ps in the top, the figures
of the two sign-off runs. The top's SPEF is within one byte of the size of
sign-off's own extraction of the same database (54,821,560 and 54,821,561
bytes); the files were not compared line by line. Hold at SS is given for
completeness; the hold figure that counts is sign-off's at FF.

Drivers without a load
----------------------

The clock tree's dummy loads (``clkload*``, 38 in the partition and 92 in
the top) and the last level's east outputs, which nothing reads, have no
load by design. One is not: ``part_clock_east_3``, the last repeater of the
top's clock trunk toward the east column (``flow/top/cts.tcl``), drives a
net with no load. The trunk is laid before the clock gates pick their taps,
and no gate took a tap from the last repeater. It is a ``BUFx12`` on the
ungated clock, so it switches in idle and serves no function. It stays in
the signed-off top and is listed as a weakness, to be removed when the top
is next rebuilt.

Not checked
===========

The GDS is read back for its top cell and shapes only; its match with the
database is sign-off's DRC and LVS on the same file. The timing models
were not compared against flat timing of the level beyond the worst slacks
above. The SPEF was not compared with sign-off's extraction except by size.
