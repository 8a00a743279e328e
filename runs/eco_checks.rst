===============================================================
Runs eco_checks_1 and eco_checks_2: own checks on the ECO build
===============================================================

The project's own checks take their databases, sign-off outputs, chain
reports and Liberty folder from make variables and the environment, and
``make eco-checks`` runs seven of them on the kit-update ECO (section 16 of
the specification). The partition and top are the ECO databases
``build/part_eco/4_final.odb`` and ``build/top_eco/4_final.odb`` with their
sign-off outputs ``build/signoff/acl_part_eco`` and
``build/signoff/acl_top_eco``. The cells are read from the derived Liberty
in ``build/kit_update/lib`` and the memory from the installed kit. Each
check writes to its own folder under ``build/eco_checks``, so the frozen
checks' outputs are left as they are.

The top's ECO did not exist during this run. Run eco_checks_1 therefore
paired the partition of run part_eco_1 with the signed-off top of run
top_16 (``build/top/6_final.odb`` and ``build/signoff/acl_top``), given on
the make command line. Its figures show that each check reads the ECO
inputs and judges them. They are not the ECO's results, because the top's
wires were extracted with the installed rules and its cells are the frozen
ones.

1. Inputs
=========

The inputs of each check on the ECO build are listed below.

.. table:: Inputs of make eco-checks

   ==============  ===============================================================
   Check           Inputs
   ==============  ===============================================================
   four-state      the frozen RTL, which the ECO does not change
   flat-timing     both sign-off outputs (``layout/final.v``, SS and FF SPEF from
                   the raised extraction), derived Liberty
   clock-tree      as flat timing
   ir-total        both sign-off outputs (``report.json``, voltage files), supply
                   from the derived Liberty, power corner from
                   ``acl_top_eco.toml`` and ``acl_part_eco.toml``
   level-targets   both ECO databases
   idle-power      both ECO databases, derived Liberty, derived ``setRC.tcl`` and
                   extraction rules, the ECO partition's typical view
   scan-shift      netlists of both ECO databases, derived Liberty, the frozen
                   chain reports
   ==============  ===============================================================

The ECO moves no scan flop between chains, so the frozen chain reports stay
valid. Each reported chain is walked again in the ECO database, and a chain
that the ECO broke fails. With chains 1 and 2 of the ECO partition crossed
in a copy (``tests/faults/scan_swap_links.tcl``), the check failed on both::

   acl_part: 2 of 4 chains of build/part/reports/scan_chains.txt found in the database as reported
   acl_part chain  1  scan_in[1] > scan_out[1]  length  892  true  FAIL  508 of 957 bits wrong, ...
   SCAN SHIFT FAIL

2. Frozen checks unchanged
==========================

``make flat-timing clock-tree ir-total level-targets`` ran on run top_16's
databases and sign-off outputs at commit 759458f and again at 7b9476e. All
four printed the same output, line for line, and the result files differ
only by the new record of cells without Liberty (0). The main figures are
listed below.

.. table:: Frozen checks on run top_16, before and after the change

   ==========================================  =================  =================
   Figure                                      759458f            7b9476e
   ==========================================  =================  =================
   flat setup at SS, worst                     +5.02 ps           +5.02 ps
   flat hold at FF, worst                      +8.99 ps           +8.99 ps
   clock between levels, SS (launch, capture)  122.0, 141.9 ps    122.0, 141.9 ps
   clock between levels, FF (launch, capture)  104.2, 108.2 ps    104.2, 108.2 ps
   IR drop, VDD and VSS                        1.375 %, 1.524 %   1.375 %, 1.524 %
   SLVT share, whole block                     2.96 %             2.96 %
   verdicts                                    4 PASS             4 PASS
   ==========================================  =================  =================

Idle power and scan shift were not run again on the frozen build. Their
defaults are unchanged in the scripts.

3. Results
==========

``make eco-checks ECO_CHECK_TOP_ODB=build/top/6_final.odb
ECO_CHECK_TOP_OUT=build/signoff/acl_top`` passed all seven checks in 19
minutes 5 seconds. The figures below are from that pairing only.

.. table:: Run eco_checks_1, ECO partition with the frozen top

   ==============  ===========================================================  ======
   Check           Figures                                                      Time
   ==============  ===========================================================  ======
   four-state      402 samples, no unknown control output                       13 s
   flat-timing     setup +7.20 ps at SS (inside each partition, equal to the    284 s
                   partition's sign-off), hold +6.53 ps at FF across a
                   boundary, no cell without Liberty
   clock-tree      launch later 126.9 ps, capture later 137.2 ps at SS,         255 s
                   106.9 and 108.2 ps at FF, 158 ps allowed
   ir-total        9.626 mV VDD (1.375 %), 10.671 mV VSS (1.524 %)              2 s
   level-targets   SLVT 3.34 % partition, 0.59 % top, 3.09 % whole, no SLVT     14 s
                   flop or latch, layers within their limits
   idle-power      2.84 % partition, 4.86 % block, no clock gate open in idle   446 s
   scan-shift      4 partition and 20 top chains pass                           131 s
   ==============  ===========================================================  ======

The idle power time includes a new simulator build (243 s). With the
default inputs and no top ECO, ``make eco-checks`` ended in 57 seconds with
six checks failing on the missing top database or sign-off output and the
four-state check passing::

   error: .../signoff/acl_top_eco/layout/final.v is missing
   IDLE POWER FAIL: no top database
   7 checks, failed: flat-timing clock-tree ir-total level-targets idle-power scan-shift

4. Planted fault
================

OpenSTA links a cell that its Liberty lacks as a black box with a warning
(``module SDFHx1_ASAP7_75t_SL not found. Creating black box``). The paths
through it drop out, and flat timing passed such a netlist at +7.20 ps. The
check now counts the leaf instances without a Liberty cell and fails on any.
``make eco-checks-fault`` puts one SLVT scan flop back into a copy of the
ECO partition's database (``FAULT_KIND=withdrawn`` of
``tests/faults/eco_plant.tcl``), writes its netlist, checks that it differs
from the signed-off one in that master alone, and times it flat on the
derived Liberty with the partition's sign-off SPEF. The fault was caught in
4 minutes 51 seconds::

   planted a_bank_reg: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   fail: SS: 8 instances have no Liberty cell (u_level0/a_bank_reg, u_level1/a_bank_reg, ...)
   fail: FF: 8 instances have no Liberty cell (u_level0/a_bank_reg, u_level1/a_bank_reg, ...)
   FLAT-TIMING FAIL
   FAULT CAUGHT: withdrawn SDFHx1_ASAP7_75t_SL in every copy of the partition

5. Not checked in run eco_checks_1
==================================

The top's ECO database and its sign-off output were not available, so no
check ran on them in that run. The fault was run with the frozen top in
place of the top's ECO. The
clock-group check (``scripts/clock_groups.py``), the epoch loop, the port
budgets and the sizes are not part of ``make eco-checks``.

6. Run eco_checks_2 on the ECO build
====================================

Run eco_checks_2 ran ``make eco-checks NUM_THREADS=2`` on run top_eco_2's
database, with the partition of run part_eco_1. The sign-off outputs were
copies: the partition's from run part_eco_1's sign-off and the top's from
the first whole sign-off of run top_eco_2 (the run that failed only its
levels check), given as ``ECO_CHECK_PART_OUT`` and ``ECO_CHECK_TOP_OUT``.
All seven checks passed.

.. table:: Run eco_checks_2, the ECO build

   ==============  ===========================================================  ======
   Check           Figures                                                      Time
   ==============  ===========================================================  ======
   four-state      402 samples, no unknown control output                       14 s
   flat-timing     setup +7.20 ps at SS, hold +0.55 ps at FF across a           302 s
                   partition boundary, no cell without Liberty
   clock-tree      launch later 137.1 ps, capture later 147.4 ps at SS,         226 s
                   113.8 and 114.9 ps at FF, 158 ps allowed
   ir-total        9.651 mV VDD (1.379 %), 10.700 mV VSS (1.529 %), from the    1 s
                   passing sign-off (see below)
   level-targets   SLVT 3.34 % partition, 0.59 % top, 3.09 % whole, no SLVT     15 s
                   flop or latch
   idle-power      2.84 % partition, 4.86 % block, no clock gate open in idle   590 s
   scan-shift      4 partition and 20 top chains pass                           136 s
   ==============  ===========================================================  ======

The IR figures of the make run itself were 0.317 % and 0.283 %, because
that top sign-off output had failed its levels check and so counted no
current in the partitions (7.88 mW of power against 194.18 mW). With the
partition's ECO sign-off run again on the current GDS and named in the
top's configuration, the top's sign-off passed (``SIGNOFF PASS
acl_top_eco``), and ``scripts/ir_total.py`` on its output gave the figures
in the table.

Flat hold across a partition boundary is +0.55 ps at FF, against +6.74 ps
for the top timed alone by the partition's views and +9.23 ps in run
clean_3's frozen build. The worst paths run from the key input block's
output registers into level 0's key registers::

   0.55  372.34   476.7  0,top  u_key_input.out_key[19]$_DFF_P_/QN -> u_level0/a_key[19]_reg/D

Those output registers hang under the same clock gate as the key input
registers, so the ECO's clock buffer launches them later too. The check
passes, but the margin is thin, and sign-off, which times the top by the
partition's views, does not hold it.
