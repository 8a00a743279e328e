=================================================
Run part_eco_1: kit-update ECO of the partition
=================================================

The kit update raises wire capacitance on M1 to M7 and withdraws cells
(section 16 of the specification). Run part_eco_1 closes it on the
signed-off partition of run top_15 by the ECO of section 16.4. ``make
part-eco part-eco-timing NUM_THREADS=3`` read a copy of run top_15's
``part/6_final.odb`` (equal by SHA-1) and the kit derived by ``make
kit-update``, and wrote ``build/part_eco``. Sign-off ran on the result
with its own configuration, ``signoff/acl_part_eco.toml``.

1. Cause and fix
================

The partition holds no withdrawn instance, so the first stage changed
nothing and wrote a database equal to the start by SHA-1::

   Withdrawn instances: 0 swapped, 0 without an allowed cell

Timed on the updated Liberty with the raised extraction, the start misses
setup at SS in func mode by 13.66 ps on 17 endpoints (TNS -72.92 ps), as
the kit update estimate found. The node compare registers (``ec_*``) and
five ``hold_data`` bits fed from the spine command inputs make up the 17.

The first repair read the parasitics after the SDC only, as the partition
flow's own ECO does. It closed setup in its own session with 185 swaps
(+5.55 ps), but timed in sign-off's order the five ``hold_data`` inputs
still missed by up to 1.81 ps. Read before the SDC as well, the parasitics
move the mean clock arrival that the port budgets count from, and the
session then saw those paths at -1.37 ps. The repair stage now reads them
both times, and flavor swaps alone closed setup::

   max round 1: 47 endpoints under 5.0 ps, 206 swaps, worst -0.4 ps
   max round 2: 1 endpoints under 5.0 ps, 7 swaps, worst 7.2 ps
   Flavor swaps on max paths: 213 kept, 0 undone

Hold, slew and capacitance had no violation before or after, so no sizing,
buffer or delay cell was needed and those steps did not run. A swap keeps
footprint and pins, so the route stage found nothing to do::

   Cells to place: 0; nets touched: 0
   No cell to place and no net touched: the signed-off routing stands

The final stage added no fill, and the final database equals the repaired
one by SHA-1.

2. Results
==========

The setup and hold slack of the start and the ECO database on the updated
kit, from ``make part-eco-timing`` (``eco/part_timing.py``, one session a
corner and mode in sign-off's order), are listed below in ps. The last
column is sign-off's worst setup after the ECO, over its register and
output items.

.. table:: acl_part before and after the ECO (run part_eco_1)

   ======  =====  =======  =======  ======  ======  ==========
   Corner  Mode   Setup    Setup    Hold    Hold    Sign-off
                  before   after    before  after   setup
   ======  =====  =======  =======  ======  ======  ==========
   SS      func   -13.66   +7.20    +29.95  +29.95  +7.20
   SS      shift  +6154.8  +6154.8  +29.95  +29.95  +6154.8
   TT      func   +100.50  +100.50  +18.34  +18.34  +100.50
   TT      shift  +6367.5  +6367.5  +18.34  +18.34  +6367.5
   FF      func   +144.27  +144.27  +10.30  +10.30  +144.27
   FF      shift  +6485.8  +6485.8  +10.30  +10.30  +6485.8
   ======  =====  =======  =======  ======  ======  ==========

Sign-off's hold equals the after column at every corner. At FF in func mode
the worst setup is at an output (``sp_rsp_data[12]``), which sign-off lists
apart from the registers and memories (+151.47 ps). Clock
slew at TT is 52.54 ps (limit 60 ps), and no corner has a slew or
capacitance violation. The wire capacitance rises from 39.99 pF to
43.24 pF (x1.081).

The ECO changed 213 of the start's 26,158 logic instances, all flavor
swaps (176 RVT to LVT, 37 LVT to SLVT, no flop or latch to SLVT)::

   flavor swaps                213, 37 L to SL, 176 R to L
   changed                     213  0.814% (limit under 6%, at most 1569)
   moved, not counted            0
   withdrawn instances after the ECO: 0
   ECO-CHECK PASS

Sign-off's frozen check gives the same count (``cells_resized=213``, no
cell added, removed or moved, no net rerouted), and its goal
``changed_instances_pct`` is 0.814%. The whole run ended::

   SIGNOFF PASS acl_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Lock was not applicable because the locked files that sign-off compares
with were not present beside this checkout, and record because this first
run wrote its 17 figures to ``runs/signoff.csv``.

3. Faults
=========

``make part-eco-fault`` planted each fault in a copy and caught all five
(3 min)::

   FAULT CAUGHT: withdrawn: MISS  withdrawn cells: 1 instances, first a_bank_reg (SDFHx1_ASAP7_75t_SL)
   FAULT CAUGHT: signoff_withdrawn: sign-off structure:run error: corner TT has no Liberty for SDFHx1_ASAP7_75t_SL
   FAULT CAUGHT: changes: MISS  changed instances: 1813 of 26158, 6.931%, not under 6%
   FAULT CAUGHT: signoff_changes: sign-off goals:changed_instances_pct fail: 6.931 (at most 6)
   FAULT CAUGHT: frozen_timing: MISS  SS func: setup -13.66 ps, hold 29.95 ps

Sign-off's own fault check passed on the two planted ECO databases, with
the own check as its command. A goal cannot be named as the check that
catches a fault, and the structure check reports a cell without Liberty
as an error rather than a failure, which the fault check does not count.

4. Scratch run of the other stages
==================================

The withdrawn-cell and route stages were run on scratch copies of the start
in ``build/part_eco_test``. With two SLVT scan flops and four xp33 cells
planted (``FAULT_KIND=every_rule`` of ``tests/faults/part_eco_plant.tcl``),
the first stage swapped each for its nearest allowed cell::

   _17903_: NAND2xp33_ASAP7_75t_R to NAND2x1_ASAP7_75t_R (xp33)
   a_bank_reg: SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_L (SLVT flop)

With an ``AOI31xp67`` planted, which has no allowed cell of its function,
the stage stopped::

   [ERROR FLW-0200] no allowed cell of the same function for _28630_ (AOI31xp67_ASAP7_75t_R)

On the first copy the route stage took out 128 fill and decap cells around
the four resized cells, legalized them with 63,790 cells locked (no
displacement) and unrouted their 11 nets. The detailed router then stopped
after about ten minutes::

   [ERROR DRT-1231] Pin rd_data\[110\]_reg/SE does not have access point

That pin's net had not been touched. A second route in the same session
left 9,146 markers after its first pass and was stopped. The stage now
lists such nets and ends, and the next attempt, in a new session, routes
them with the touched nets. That second attempt routed the first pin's net
but stopped in its third pass, after 25 minutes, on another scan enable
pin::

   [ERROR DRT-1231] Pin u_alloc.free\[316\]_reg/SE does not have access point

The route stage has therefore not yet routed a resized cell to the end.
The real ECO did not need it, and a rerun that resizes or adds cells may
need the top's method instead, every signal net routed again from new
guides.

5. Run times
============

The times below are wall-clock at three threads, from the clean rerun of
``make part-eco part-eco-timing`` after sign-off, which gave the same
databases, netlist and DEF by SHA-1 and the same GDS apart from its dates.

.. table:: Run times (run part_eco_1)

   ======================================  ==========
   Step                                    Time
   ======================================  ==========
   start table and extraction              10 s
   withdrawn cells and extraction          13 s
   repair                                  1 min 47 s
   route, final, extraction, GDS, check    31 s
   timing after the ECO (6 sessions)       3 min 4 s
   timing before the ECO (6 sessions)      3 min 3 s
   whole make                              8 min 48 s
   sign-off, ``-j 3``                      29 min 2 s
   ======================================  ==========

6. Not run or not checked
=========================

The sizing, buffering, hold and slew steps of the repair stage did not run,
since nothing needed them. The route stage has not completed a route (see
above), and the fill of the final stage found no gap. The
top was not rebuilt and does not yet read this partition, and the
partition's views were not written from the ECO database, so the top's
boundary paths and flat timing across the levels do not include the ECO.
The memory has a typical-only view, so every path through it is an
estimate. Sign-off's DRC deck ran on 36 of the die's 169 windows.

7. Scripts renamed
==================

The stage scripts were later shared with the top's ECO and renamed
(``eco/withdrawn.tcl``, ``eco/route.tcl``, ``eco/final.tcl``,
``eco/session.tcl``, ``eco/timing.py``, ``tests/faults/eco_fault.sh``,
``tests/faults/eco_plant.tcl``), each session taking its level from
``ECO_LEVEL``. ``make part-eco-views`` with the renamed scripts ran every
stage again on the same start and wrote a ``4_final.odb`` and
``4_final.def`` equal by SHA-1 to this run's (``83f31003b87f``,
``36d1404a5bdb``).
