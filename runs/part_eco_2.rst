================================================================
Run part_eco_2: the partition's kit-update ECO on routed wires
================================================================

Run part_18's partition, rebuilt byte for byte on a new machine (its
``4_cts.odb`` ``206389d0e316``), went through ``make kit-update part-eco
part-eco-timing`` at four threads. The flow of commit ff4799c missed again
exactly as in run part_18, at -21.27 ps setup at SS on ``node_free_reg/D``.

1. Cause
========

The repair stage reported +5.21 ps on the withdrawn database's
extraction. Its two resizes and seven buffers all came from the slew step,
which ran without a placement estimate::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 6 nets.

Only four nets were over the slew limit on the extraction. The step also
buffered ``net2470``, whose worst load met the limit with its margin
(280.9 ps against 288 ps), and put a BUFx16f ahead of its 70 loads on
``node_free_reg``'s path (593.6 to 623.1 ps at ``_31883_/A2``). The new
nets had no wires in that session, 45 drivers unannotated (the 38 dummy
loads of the tree and the 7 buffers), so the stage did not see the loss.
The incremental global route then left two of the new nets without a
guide, and the route's fallback box held the 71-pin net to M1 to M3,
where its wire took 95.2 ps at SS against 86.7 ps on a global route guide.

The clock slew of 63.08 ps at SS at ``rd_key[247]_reg/CLK`` stands already
on the frozen partition and the withdrawn database. Sign-off judges clock
slew at TT, where it is 50.90 ps.

2. Fix
======

- The repair makes a placement estimate after its flavor swaps and reads
  the extraction over it again, so that nets it creates or changes have
  wires and the others keep their extracted ones. Only the dummy loads are
  left without wires.
- No register is resized, since a new footprint routes its clock leaf and
  scan enable again.
- Slew repair touches only the nets over the limit on the extraction.
- The ECO route gives touched nets that the incremental global route left
  without guides a global route of their own.
- A new stage (``eco/part_recover.tcl``) reads the routed database with its
  raised-capacitance extraction and repairs what is left by flavor swaps
  alone, which keep every wire. It stops on a changed footprint
  (FLW-0205), a timing miss (FLW-0206) or a slew or capacitance miss
  (FLW-0207). FLW-0206 and FLW-0207 were each seen to fire on a planted
  input (three cells weakened on ``node_free_reg``'s path, and the new
  buffer planted as a BUFx2). FLW-0205 was not seen failing.

3. Result
=========

The ECO's own judge and change check, before and after the fix, are
given below (ps).

=============================  ====================  ====================
Figure                         Commit ff4799c        Fixed flow
=============================  ====================  ====================
setup / hold at SS             -21.27 / +10.79       +6.49 / +10.46
setup / hold at TT             +92.20 / +12.26       +91.76 / +12.26
setup / hold at FF             +136.76 / +0.99       +137.05 / +0.98
clock slew at TT               50.90                 50.90
changed instances              197 (0.877%)          202 (0.899%)
of which swaps, resized, new   188, 2, 7             195, 0, 7
withdrawn cells left           0                     0
judge                          TIMING FAIL           TIMING PASS
=============================  ====================  ====================

The routed database before the recovery stage stood at +4.43 ps at SS,
and the stage made seven swaps. The same stage alone, on run part_18's
routed database, brought -21.27 ps to +6.18 ps with 22 swaps. A rerun
from the route after a comment change gave byte-equal databases.

Sign-off of the ECO partition, run with ``--record`` after the pending row
of the miss was removed, passed at four jobs::

   SIGNOFF PASS acl_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +6.493 ps and hold +0.984 ps, 0.899% changed instances,
cell area 3,043.9 um2, power 22.80 mW (release 1.0's ECO: +7.20 ps,
+10.30 ps, 0.814%, 3,311.4 um2 and 23.29 mW). ``runs/signoff.csv`` holds
them.

4. Weakness
===========

The shared swap procedure guards hold at FF only. In the FLW-0206 plant it
took hold at SS to -8.33 ps, which the stage's error exit caught. The real
runs were not affected.
