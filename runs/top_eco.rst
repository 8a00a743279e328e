========================================================
Runs top_eco_1 and top_eco_2: kit-update ECO of the top
========================================================

Runs top_eco_1 and top_eco_2 close the kit update (section 16 of the specification) on
the signed-off top of run top_16, by the ECO of section 16.5. Each read a
copy of run top_16's ``top/6_final.odb``, the ECO partition of run
part_eco_1 (``part_eco/4_final.odb``, equal by SHA-1 after the stage
scripts were renamed) with its views written on the updated kit by ``make
part-eco-views``, and the kit derived by ``make kit-update``. The stages
were run by their commands from ``eco/top_eco.mk`` at four threads, into
``build/top_eco``. Sign-off ran with ``signoff/acl_top_eco.toml``.

1. Cause and fix
================

The top holds no withdrawn instance, since its flavor swaps have kept flops
out of SLVT since run top_16::

   Withdrawn instances: 0 swapped, 0 without an allowed cell

Timed on the updated Liberty, the ECO partition's views and the raised
extraction, the top meets setup and hold at every corner, but six pins
break the 320 ps slew limit at SS. Each is a key input of the turn
register, at the end of a single-load net of 110 to 130 um from the hold
and wire buffers at level 3's far corner::

   u_turn.out_key[58]$_DFF_P_/D          320.00  346.91  -26.91 (VIOLATED)
   u_turn.out_key[41]$_DFF_P_/D          320.00  332.34  -12.34 (VIOLATED)
   u_turn.out_key[198]$_DFF_P_/D         320.00  323.96   -3.96 (VIOLATED)

The first repair handed them to ``repair_design``. That session holds the
extracted parasitics but no placement estimate, so the command buffered 24
nets on a wire-load model (EST-0027) and still left one pin over. With
placement estimates made first it found no pin over the limit at all,
since the estimated wires are lighter than the extracted ones. The stage
now sizes the driver of each pin over the limit on the extracted wires, to
the smallest drive of its function and flavor that brings every load of
the net 20 ps under the limit. A name-matching slip (brackets in the
report's pin names read as a bus index) first sized nothing, and the stage
stopped as intended::

   [ERROR FLW-0203] slew or capacitance still over the limit after repair, see build/top_eco/reports/2_repair_after.txt

With the names escaped, six drivers were sized and no pin was left::

   slew sizing hold7926: BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst load 297.3 ps
   slew sizing wire7728: BUFx4f_ASAP7_75t_L to BUFx10_ASAP7_75t_L, worst load 296.7 ps
   slew sizing wire7738: BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst load 297.8 ps
   Slew sizing: 6 drivers sized, 0 pins left

Setup and hold needed no repair, so no swap or delay cell was added. The route stage took out 229 fill and decap cells around the six
resized cells, legalized them with 143,428 cells locked (largest
displacement 1.1 um), and routed their 12 nets again in 15 minutes::

   Cells to place: 6; nets touched: 12
   ECO detailed route: 0 markers

The final stage placed 226 fill cells in the gaps, and the GDS was written
with the ECO partition's layout merged. The total wire length went from
671,922 um to 671,913 um.

2. Results
==========

The slack of the start and run top_eco_1's database on the updated kit, from
``eco/timing.py --level top`` (one session a corner and mode in sign-off's
order), is listed below in ps. Slew is the count of pins over the limit.

.. table:: acl_top before and after the ECO (run top_eco_1)

   ======  =====  =======  =======  ======  ======  ======  ======
   Corner  Mode   Setup    Setup    Hold    Hold    Slew    Slew
                  before   after    before  after   before  after
   ======  =====  =======  =======  ======  ======  ======  ======
   SS      func   +18.34   +18.34   +29.97  +29.97  6       0
   SS      shift  +449.57  +449.57  +29.97  +29.97  6       0
   TT      func   +196.71  +196.71  +17.23  +17.23  0       0
   TT      shift  +582.89  +582.89  +17.23  +17.23  0       0
   FF      func   +275.24  +274.44  +10.16  +10.16  0       0
   FF      shift  +653.67  +653.67  +10.16  +10.16  0       0
   ======  =====  =======  =======  ======  ======  ======  ======

Clock slew at the registers is 41.71 ps at SS, 33.72 ps at TT and
31.21 ps at FF, before and after. Each session counts 330 drivers without
parasitics: the outputs of level 7 that the top leaves unconnected
(``out_key``, ``out_node``, ``out_wake``).

Run top_eco_1 changed 6 of the start's 21,339 logic instances, all resized
drivers::

   resized                       6
   changed                       6  0.028% (limit under 6%, at most 1280)
   moved, not counted            2
   blocks and memories: 8 in the start, 0 moved, swapped, added or removed
   withdrawn instances after the ECO: 0
   ECO-CHECK PASS

The two moved cells are the wire buffers that grew most. Sign-off's frozen
check first failed on them, and they stand under ``except`` in the
configuration's [frozen] table with that reason::

   fail placement: 2 changes: wire7728 (was 561.168 280.53 MX, is 562.248 280.53 MX), wire7738 (was 562.302 285.39 MX, is 561.33 285.39 MX)

Run top_eco_1's sign-off failed on three checks::

   fail unlisted/func: 83 crossings with no [[crossing]] entry: ack_level (clk) to u_reg_port.u_ack_sync.meta (reg_clk), ...
   fail port_skew/func/FF/clk: 0.048371 ns (at most 0.04545), u_key_input.input_key[117]$_DFF_P_/CLK at 0.3773, mean 0.4257; 203 of 389 port registers over
   fail acl_part: no run of its own has judged this GDS; see 'signoff help levels'

The configuration had been copied from the frozen top's without the
synchroniser and qualified crossing entries, which follow a [[fault]]
entry there, and now holds them. The partition ECO's own sign-off output
had not yet been copied into this build folder when the levels check ran.

The port skew is the ECO's own miss. Sign-off holds every port register
within 5% of the period of the clock's mean arrival. The key input
registers sit at the west edge on the shortest branch of the tree, and
arrived 42.2 ps ahead of the mean at FF in run top_16. The raised
capacitance slows the long branches more, and the gap grew to 48.4 ps
while the registers themselves moved by 1.4 ps. The subtree of their clock
gate (``_17207_``, its buffer ``clock_tree_159``, root ``clock_tree_158``,
4, 16 and 37 buffers below) was timed with trial changes in one session a
corner, in the project's own terms (the mean over every register of
``clk``, which reads 3 ps above sign-off's figure):

.. table:: Key input registers ahead of the mean arrival, trial changes

   ==============================  ======  ======  ======  ==============
   Change                          SS ps   TT ps   FF ps   Hold at FF ps
   ==============================  ======  ======  ======  ==============
   none                            47.8    48.0    51.2    +10.16
   37 leaf buffers LVT to RVT      41.8    -       49.3    +10.16
   ``BUFx2`` ahead of the root     31.9    37.4    43.8    +10.16
   ``BUFx4`` ahead of the root     26.8    33.4    40.3    +6.56
   ==============================  ======  ======  ======  ==============

Run top_eco_2 places a ``BUFx2`` ahead of the root, beside it. Its first
route stopped in legalization (DPL-0036), because the root lies in the
west column's region, which the new cell had not joined. With the cell in
the root's group, 7 cells were legalized (largest displacement 1.1 um), 14
nets routed in 13 minutes to no marker, and 280 fill cells placed. The
first sign-off of run top_eco_2 was stopped once its frozen check failed
on the root, whose driver had changed::

   fail clock_tree: 1 changes: clock_tree_158 (was BUFx12_ASAP7_75t_L on clock_tree_159.Y ..., is BUFx12_ASAP7_75t_L on eco_key_clock_delay8453.Y ...)

The root stands under ``except`` with the new buffer.

.. table:: acl_top after run top_eco_2, from ``eco/timing.py``

   ======  =====  =======  ======  ======  ========
   Corner  Mode   Setup    Hold    Slew    Clock
                                           slew
   ======  =====  =======  ======  ======  ========
   SS      func   +18.34   +29.50  0       41.71
   SS      shift  +449.57  +29.50  0       41.71
   TT      func   +195.55  +14.60  0       33.72
   TT      shift  +582.89  +14.60  0       33.72
   FF      func   +274.21  +6.74   0       31.21
   FF      shift  +653.67  +6.74   0       31.21
   ======  =====  =======  ======  ======  ========

Hold at FF fell from +10.16 ps to +6.74 ps on paths captured under the
delayed gate. The ECO check of run top_eco_2::

   added                         1
   resized                       6
   changed                       7  0.033% (limit under 6%, at most 1280)
   moved, not counted            2
   ECO-CHECK PASS

Run top_eco_2's sign-off was run once more after the partition's ECO
sign-off had been run again on the current GDS and named in the
configuration (``report`` of the partition's [[macro]]), since the levels
check found no passing run of the partition on that GDS. The whole run
passed::

   SIGNOFF PASS acl_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, record

Its figures were recorded in ``runs/signoff.csv``: setup +18.34 ps at SS,
hold +6.74 ps at FF, clock slew 33.7 ps at TT, port skew of the key input
registers 38.3 ps at FF (45.45 ps allowed), power 194.18 mW, IR drop 1.07 %
VDD and 1.25 % VSS at the top, and wire length 671,918 um. The frozen check
counts 1 cell added, 6 resized, 2 moved (excepted) and 11 nets rerouted,
and the goal ``changed_instances_pct`` is 0.033 %. Lock was not applicable
because the locked limits were not beside the checkout used. The frozen
check was also run with the except list of the committed configuration,
which names the added buffer by pattern, and passed.

3. Faults
=========

``tests/faults/eco_fault.sh top`` (``make top-eco-fault``) planted each
fault in a copy of run top_eco_2's database and timed the frozen top on
the updated kit. Every fault was caught (14 min)::

   FAULT CAUGHT: withdrawn: MISS  withdrawn cells: 1 instances, first ack_rdata\[11\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_SL)
   FAULT CAUGHT: signoff_withdrawn: sign-off structure:run error: corner TT has no Liberty for SDFHx1_ASAP7_75t_SL
   FAULT CAUGHT: changes: MISS  changed instances: 1607 of 21339, 7.531%, not under 6%
   FAULT CAUGHT: signoff_changes: sign-off goals:changed_instances_pct fail: 7.5308 (at most 6)
   FAULT CAUGHT: block_moved: MISS  blocks and memories: 1 changed, first u_level0
   FAULT CAUGHT: frozen_timing: MISS  SS func: 6 slew and 0 capacitance violations

In an earlier try the moved-partition fault was not planted, because the
database refuses to move a FIRM instance (ODB-0359). The plant script now
sets the instance PLACED first.

4. Hand-off
===========

``HANDOFF_BUILD=eco flow/handoff.sh`` wrote the ECO build's views into
``build/handoff_eco`` and read them back against the updated kit::

   HANDOFF acl_part func: 1 clocks, every loaded driver annotated, setup 7.2 ps, hold 30.0 ps at SS
   HANDOFF acl_top func: 2 clocks, every loaded driver annotated, setup 18.3 ps, hold 30.0 ps at SS
   HANDOFF PASS: 24 files in build/handoff_eco, listed in build/handoff_eco/MANIFEST.sha1

The first pass read the partition's func SDC at -0.2 ps setup, against
sign-off's +7.2 ps. The hand-off session had written that SDC before it
read any parasitics, so the mean clock arrival that the port budgets count
from left out the wires. The session now reads the SPEF first, as
sign-off does, and the read-back equals sign-off at both levels. The
frozen build's hand-off, written again the same way from run top_16,
reads +5.0 ps at the partition and +30.4 ps at the top, also sign-off's
figures.

5. Not run or not checked
=========================

The start table and the withdrawn-cell stage ran by ``make``, the later
stages by their commands, and not from a clean clone, so the stamps of
``build/top_eco`` from the repair on were not written. The route
stage's retry after DRT-1231 was not needed. ``repair_design`` after the
sizing did not run, and no hold repair ran. The own checks across the
hierarchy on the ECO databases and the release runs were not made in this
run.
