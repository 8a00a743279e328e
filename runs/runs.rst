==========
Flow runs
==========

Each row is one run of the partition flow that reached the named stage.
Timing is at the SS corner with the SDC in func mode, ideal clocks and
placement parasitics (``set_wire_rc`` of the kit). Overflow is the final
global placement overflow. No run has been routed yet, so there is no DRC
count. Area is the placed cell and memory area, and the commit is the flow's.

The runs are listed below.

===  ========  ================  ======  ======  =======  ========  =====  ========  ===========
Run  Level     Stage reached     WNS ps  TNS ps  Hold ps  Overflow  DRC    Area um2  Commit
===  ========  ================  ======  ======  =======  ========  =====  ========  ===========
1    acl_part  placed, repaired  +2.2    0       +10.9    not kept  -      8,598     b64b287
2    acl_part  placed, repaired  +1.4    0       +11.3    0.099     -      8,546     d9da8d3
3    acl_part  placed, repaired  +3.8    0       +10.5    0.099     -      8,546     d9da8d3
4    acl_part  placed, repaired  +0.6    0       +10.0    0.100     -      8,614     fc8e807 (1)
5    acl_part  placed, repaired  +0.6    0       +10.0    0.100     -      8,615     fc8e807
6    acl_part  placed, repaired  +1.4    0       +10.0    0.100     -      8,615     f370ce4
7    acl_part  placed, repaired  0.0     0       +10.0    0.100     -      8,655     f370ce4 (2)
8    acl_part  placed, repaired  +1.4    0       +10.0    0.100     -      8,615     f370ce4
9    acl_part  placed, repaired  -2.0    -20.4   +10.6    0.100     -      8,614     ae65435
10   acl_part  placed, repaired  +0.9    0       +9.3     0.099     -      8,612     1a2520d
11   acl_part  placed, repaired  +2.3    0       +8.3     0.099     -      8,611     440c3d5 (3)
12   acl_part  routed, stopped   -3.8    -22.5   +2.5     0         1236   -         794aa40 (4)
13   acl_part  global route      -22.2   -53.7   -21.3    0         -      -         - (5)
14   acl_part  routed, GDS       -4.7    -13.8   +7.1     0         0      8,934     c1f6eb7 (6)
15   acl_part  ECO, GDS          +5.0    0       +0.8     0         0      8,934     a1e90ec (7)
16   acl_part  signed off        +1.7    0       +11.8    0         0      8,953     30a7265 (8)
17   acl_part  record failed     -9.1    -10.7   +4.2     0         0      8,723     79c19d1 (9)
18   acl_part  signed off        -9.4    -9.4    +1.7     0         0      8,685     98fd7b0 (10)
===  ========  ================  ======  ======  =======  ========  =====  ========  ===========

From run 12 on, timing is with propagated clocks and global-route
parasitics after repair, hold is the worse of SS and FF, overflow is that
of global route and DRC is the detailed router's marker count. (4) stopped
in the eighth pass of detailed routing; (5) the edge strips without the
memory clock buffers, stopped after global route; (6) area after the tree;
(7) flavor swaps on the routed run 14, timed with its own extraction, which
equals sign-off's; (8) rebuilt with the memory halos kept, timing at global
route, signed off after its ECO at +5.0 ps setup and +10.1 ps hold;
(9) hold budgets, estimated wires before the SDC and the new hold margins,
with the budgets of the stages before the detailed route not yet final,
signed off except ``record`` at +5.72 ps setup and +0.91 ps hold; (10)
as run 17 with the final budgets and the chains ordered by clock leaf,
signed off at +5.56 ps setup and +0.25 ps hold and recorded. The area of
runs 17 and 18 is sign-off's cell area and the memories.

Run 4 (1) lacked the second ``repair_design``, and run 7 (2) had a fanout
limit of 24 in ``place.tcl``, which was not kept. Run 11 (3) sets the signal
layers to M2 to M6 before global placement, so that the routability model
sees the partition's own layer limit; the floorplan and scan check passes on
it (10 of 10 targets).

Run records: part_1_first_place.rst (run 1), part_3_scan_enable.rst (runs
3 to 5), part_7_fanout_limit.rst (runs 6 to 8) and part_9_enable_setup.rst
(runs 9 and 10), part_12_first_route.rst (run 12) and
part_13_edge_strips.rst (runs 13 and 14), part_15_eco.rst (run 15) and
part_16_halo.rst (run 16) and part_17_hold_budgets.rst (runs 17 and 18), and part_eco_2.rst the
kit-update ECO of run 18 closed on its routed wires (run part_eco_2). The picture part_place.png shows run 16 and is written by ``make part-picture`` (flow/part/layout_image.py):
memories grey, flops blue, clock gates red, buffers and inverters orange,
other logic green.

Own check records
=================

The project's own checks outside sign-off have records of their own:
scan_shift.rst (scan shift through every chain), idle_power.rst (idle
against full-load power) and hier_checks.rst (flat timing, clock tree, IR
drop per rail and level targets across the hierarchy), handoff.rst (the
hand-off views and their read-back), common_steps.rst (the flow steps
shared by both levels, run again to the same databases) and targets.rst
(epoch loop, port budgets, utilization band and sizes on run top_15).
kit_update_estimate.rst gives the cost of the kit update on the signed-off
levels, and part_eco.rst the partition's ECO on the updated kit (run
part_eco_1, signed off with ``signoff/acl_part_eco.toml``). eco_checks.rst
gives the own checks on the ECO databases (run eco_checks_1, with the
frozen top in place of the top's ECO). The figures of every sign-off run made with ``--record`` stand in
signoff.csv.

Flow checks
===========

Each check that stops ``make ci-part`` was seen to fail once on a planted
fault, in a scratch copy of the repository with the build of run 3. The
faults and the messages are listed below.

=================================================  ==========================================
Planted fault                                      Stop (exit status 2 from make)
=================================================  ==========================================
East output delays removed from the SDC            FLW-0003, check_setup found 369 problems
``set_false_path -from [get_ports no_such_port]``  FLW-0002, 2 warnings (STA-0366, STA-0471)
Memories overlapping (negative back gap)           MPL-0041 from place_macro
Memories shifted above the core                    MPL-0034 from place_macro
Memories 0.054 um off the 2.16 um grid             FLW-0014, macro off the placement grid
VSS global connection only for the memories        FLW-0040, 21,748 supply pins unconnected
Memory grid left out of the power grid             PSM-0069, check connectivity failed on VDD
=================================================  ==========================================

The overlap and outside-core checks of the floorplan script itself
(FLW-0013, FLW-0015) were not reached, because place_macro stops first.

Signed-off builds
=================

The frozen build was first signed off in run top_15 and again, with
register trees built from the floorplan, in run top_16 (``SIGNOFF PASS
acl_top``, setup +30.4 ps at SS, hold +10.1 ps at FF). Commit d0c8eb2 then
added a procedure to a script that the top's stages source, and from it on
every clean rebuild of the top (runs clean_3, clean_5 and clean_6) mirrors
one cell more after the tree and takes its own course from there, within
sign-off's record tolerance of run top_16 (run mirror_1). The kit-update
ECO was closed on that rebuilt top in run top_eco_3, after runs top_eco_1
and top_eco_2 on run top_16's.

Release 1.0 is commit 5def612, signed off by its release run clean_6
(``runs/clean_6_release.rst``) with 42,925 hold delay cells in 230,600
standard cells. Release 1.1 removed most of them at their causes
(``runs/hold_diag_1.rst`` classes them). The partition's port budgets
gained a hold side, derived from every sender and a clock term between
levels of at most 15 ps that the clock tree check measures; every repair
stage reads its constraints after the wires, with margins from the
measured correlation; and the scan chains are ordered by clock leaf after
the tree (``runs/part_17_hold_budgets.rst``, ``runs/scan_order_1.rst``,
``runs/top_18_hold_budgets.rst``). The partition was signed off on that
flow in run part_18 (1,186 hold cells instead of 4,872) and its ECO in
run part_eco_2 (``runs/part_eco_2.rst``). The top was balanced on a
fitted clock wire estimate with its partition feed at the centres of its
loads (``runs/clock_feed_1.rst``, ``runs/top_22_port_skew.rst``), its
slew stage on the extraction was given clock trims (run top_26,
``runs/top_25_clock_terms.rst``), and its ECO was redone (run
top_eco_4). Release 1.1 is commit 2721043, whose make files ask for six
threads on the command line of the top's slew and final stages (the
common session script sets the count from ``NUM_THREADS``, so the request
has no effect); its release run clean_7 (``runs/clean_7_release.rst``) rebuilt those runs from a clean
checkout.

Top runs
========

Each row is one run of the top flow (``make top-place``) that decided
something, timed as above with the partitions' SS views. Area is the top's
placed cell area without taps and partitions.

The runs are listed below.

============  =======  ======================  ======  ======  =======  ========  ====  ========  ===========
Run           Level    Stage reached           WNS ps  TNS ps  Hold ps  Overflow  DRC   Area um2  Commit
============  =======  ======================  ======  ======  =======  ========  ====  ========  ===========
top_1         acl_top  global place, stopped   -       -       -        0.43 (2)  -     -         5a71382
top_2         acl_top  repaired, not legal     -173.7  -270.6  -        not kept  -     -         563d6d1 (3)
top_3         acl_top  placed, repaired        -50.3   -50.3   -        0.099     -     -         563d6d1
top_4         acl_top  placed, repaired        +17.1   0       +9.8     0.099     -     2,137     3a366cc
top_5         acl_top  placed, repaired        -89.8   -1378   -        not kept  -     -         1dac313
top_6         acl_top  placed, repaired        -270.8  -13012  -        not kept  -     -         1dac313 (4)
top_7         acl_top  placed, repaired        +14.1   0       +9.8     0.070     -     2,137     6b76f0d (5)
top_8         acl_top  placed with scan        +20.0   0       -        -         -     -         17110a4
top_9         acl_top  clock tree, not kept    -171.7  -3964   -128.6   -         -     -         - (6)
top_10        acl_top  clock tree, repaired    +1.7    0       +8.1     -         -     -         610e1a8 (7)
top_11        acl_top  global route, repaired  -88.0   -1899   -40.0    0         (9)   -         dc8c124 (8)
top_12        acl_top  global route, repaired  -0.2    -0.2    -25.5    0         (11)  -         df4aca5 (10)
top_13        acl_top  routing, stopped        -28.0   -       +14.6    0         (13)  -         df57de9 (12)
top_14        acl_top  routed, ECO, GDS        +14.3   0       +12.2    0         0     2,857     9f30549 (14)
top_15        acl_top  signed off              +22.2   0       +5.2     0         0     3,332     7a24de4 (15)
clean_1       both     signed off              +22.2   0       +5.2     0         0     3,332     9ad59b0 (16)
top_16a       acl_top  routed, slew miss       +30.4   0       +10.1    0         0     3,357     e66ead9 (17)
top_16b       acl_top  routed, not kept        +29.6   0       +3.4     0         0     -         - (18)
top_16        acl_top  signed off              +30.4   0       +10.1    0         0     3,357     8a36598 (19)
clean_2       both     stopped in top route    -       -       -        0         -     -         e66ead9 (20)
top_eco_1     acl_top  ECO, sign-off fail      +18.3   0       +10.2    -         0     -         854a652 (21)
top_eco_2     acl_top  ECO, signed off         +18.3   0       +6.7     -         0     -         984c6c1 (22)
clean_3       both     signed off              +29.5   0       +10.5    0         0     3,357     305a116 (23)
top_eco_3     acl_top  ECO, signed off         +17.2   0       +14.8    -         0     -         183c8b3 (24)
clean_5       both     top ECO failed          +29.5   0       +10.5    0         0     3,357     0f98a64 (25)
mirror_1      acl_top  clock tree, repaired    +7.4    0       +14.5    -         -     -         5def612 (26)
clean_6       both     released, signed off    +29.5   0       +10.5    0         0     3,357     5def612 (27)
scan_order_1  both     clock tree, repaired    +7.8    0       +14.9    -         -     -         a46af08 (28)
hold_diag_1   both     hold classes only       -       -       +10.5    -         -     -         7ed6a8d (29)
top_gates_1   acl_top  clock tree, repaired    +7.9    0       +9.9     -         -     -         57c13ac (30)
clock_term_1  both     clock term, hold side   -       -       -        -         -     -         f6edee4 (31)
top_slew_1    acl_top  routed, flavor swaps    +15.3   0       +3.0     0         0     -         39d6905 (32)
clock_feed_1  acl_top  routed, not signed off  +27.1   0       +4.9     0         0     -         e55bb35 (33)
top_18        acl_top  sign-off failed         +40.9   0       +3.7     0         0     -         98fd7b0 (34)
top_19        acl_top  stopped, shift step     +9.8    0       +7.7     0         -     -         7510bd8 (35)
top_20        acl_top  sign-off failed         +17.0   0       +5.9     0         0     3,292     97e4845 (36)
top_22a       acl_top  global route, stopped   -       -       -        -         -     -         - (37)
top_22        acl_top  sign-off open, clocks   +18.2   0       +6.6     0         0     3,370     03be0ae (38)
top_23        acl_top  sign-off failed, hold   -       -       -6.9     0         0     -         1109ecb (39)
top_24        acl_top  signed off              +5.4    0       +5.7     0         0     3,371     1109ecb (40)
top_25        acl_top  signed off, clock tree  +5.3    0       +5.4     0         0     3,374     - (41)
top_26        acl_top  signed off              +5.3    0       +5.4     0         0     3,374     cfab373 (42)
top_eco_4     acl_top  ECO, signed off         +13.6   0       +10.5    -         0     -         40cb061 (43)
top_slew_2    acl_top  routed, extracted       +30.2   0       +6.1     0         0     -         - (44)
top_27        acl_top  sign-off failed         -11.0   -11.0   -        0         0     -         - (45)
clean_7       both     released, signed off    +5.3    0       +5.4     0         0     3,374     2721043 (46)
core_reset_1  both     routing, stopped        -24.2   -27.9   +9.4     964       -     -         2eba7b8 (47)
r11_grt_1     acl_top  global route            +14.1   0       +8.7     0         -     -         2721043 (48)
core_reset_2  acl_top  global route            +4.8    0       +6.8     0         -     -         e927add (49)
core_reset_3  acl_top  signed off              +10.7   0       +7.4     0         0     3,377     6410eee (50)
core_reset_4  acl_top  slew stage, trials      +10.7   0       +4.6     0         0     -         f35a51e (51)
clean_8       both     signed off              +10.7   0       +4.6     0         0     3,376     f35a51e (52)
core_reset_5  acl_top  slew stage, repeated    -       -       -        0         0     -         845cbe2 (53)
============  =======  ======================  ======  ======  =======  ========  ====  ========  ===========

Notes: (2) at iteration 1,410, where the run was stopped; (3) the flow of
that commit without the vote by loads and with legalization at the default
displacement; (4) with the core reset synchronizer in the hub region; (5)
region copies of the core reset, in record top_7_region_resets.rst.
From top_9 on, hold is the worst of SS and FF with propagated clocks, on
the views of the partition's ``4_cts`` database: (6) the tree builder's
gate trees unbalanced, before repair, a script not kept; (7) gate groups
balanced and the partitions fed ahead of the registers, repaired with placement parasitics;
(8) global-route parasitics and overflow, after one repair there; (9) the
detailed router's first pass was stopped at half way with 43,842 markers;
(10) partitions moved onto the top's tracks, on the views of the partition's
``6_final`` database; (11) 14,086 markers after the detailed router's first
pass, the router still running. From top_13 on, the views are those of partition
run part_16 and hold is at FF after the repair rounds at global route:
(12) placement density 0.40 and repair in rounds, the scan outputs of
level 4 still over their bound; (13) 11,887 and 2,920 markers after the
first two passes, stopped; (14) scan ports beside their partitions, routed
in 13 passes to no marker, signed off as SIGNOFF FAIL with its misses in
signoff/pending; area is the sign-off run's cell area. (15) both levels rebuilt
from the committed files, with the shift-mode hold, slew and clock-slew
repair before the only detailed route and the ECO on the routed top; timing
is sign-off's, and the partition rebuilt in the same run repeated run
part_16's sign-off figures exactly. (16) ``make signoff`` from a clean
clone, both levels, every database equal to run top_15's. (17) the top's
register trees built by geometry, from run top_15's placed database; the
clock tree check across the hierarchy passes, sign-off fails on 3 pins
over the slew limit; (18) a 35% slew margin in the ECO route, 5 pins
over; (19) run top_16a with the slew stage after the flavor swaps;
timing is sign-off's; (20) stopped after its partition (byte-equal to
run top_15's, signed off) and its top's detailed route (byte-equal to
run top_16's); (21) the kit-update ECO of run top_16 on the updated kit
with the ECO partition's views, six slew drivers sized; timing from
``eco/timing.py``, which equals sign-off's; sign-off failed on the port
skew of the key input registers at FF and on two configuration slips;
(22) run top_eco_1 with one clock buffer ahead of the key input
registers' subtree; (23) ``make signoff`` from a clean clone of commit
305a116, every step passed; the partition equal to run top_15's, the top
apart from run top_16's from the mirroring after the tree's repair on,
timing is sign-off's; (24) the kit-update ECO of run clean_3's top with
signed-off cells held in place, the hold repair to 15 ps and the route's
own placement of new cells, after three failed attempts; timing is
sign-off's; (25) ``make release`` from a clean clone of commit 0f98a64, a
rehearsal: every database equal to run clean_3's, the frozen levels and
the partition's ECO signed off with ``--release``, the top's ECO stopped
in its route (DPL-0017), timing is the frozen top's sign-off; (26) the
stage after the tree alone, six times from run clean_3's tree database,
in four environments and with two script texts: the mirroring count
follows the text of the sourced scripts and not the environment; timing
is the stage's report with placement parasitics; (27) ``make release``
from a clean clone of commit 5def612, the run of release 1.0: all 26
steps passed, ``SIGNOFF PASS`` with ``--release`` at ``acl_part``,
``acl_top``, ``acl_part_eco`` and ``acl_top_eco``, every database equal
to runs clean_3 and clean_5 and the top's ECO to run top_eco_3; timing is
the frozen top's sign-off; (28) the chains of both levels ordered by clock
leaf after the tree, on run clean_6's tree databases, taken up to the
repair after the tree; timing is the top's repair stage with placement
parasitics, and the partition's is +3.3 ps setup at SS and +3.2 ps hold at
FF; (29) the hold cells and the slew and repair buffers of run clean_6's
databases placed in path classes by ``make hold-classes``, no database
written; hold is that session's at FF, at the top (+10.1 ps at the
partition), equal to sign-off's, and setup was not timed.
(30) the top-level clock gate groups on one shared delay line, taken up
to the repair after the tree on run clean_6's placed top; timing is the
repair stage's with placement parasitics. Hold cells on internal paths
across gates fell from 1,442 to 3 and those on the key port inputs rose
from 1,113 to 2,331, against the same flow with release 1.0's chains; (31) the clock tree check with its hold-side
clock term between levels, on run clean_6's frozen and ECO builds; no
flow stage ran, and the worst terms at FF were 25.4 ps between levels and
80.4 ps from a partition to the top (26.4 and 83.2 ps on the ECO build); (32) the repair before the detailed
route with slew targets by net length, from release 1.0's
``5_1_shift.odb`` to the slew ECO at four threads, not signed off and not
kept (it added 4,234 buffers against 2,727); timing is the flavor swaps'
own on their extraction; (33) the top rebuilt from run clean_6's
placement to its routed database with the partition feed at the centres
of its loads, first alone (commit 9691b38) and then with a spacing rule
on the feed's nets, with release 1.0's partition and hold margin; timing
is the flow's after the top's ECO. The clock tree check on it gives
12.4 ps between levels at FF (25.4 ps in release 1.0) and misses to_top
at SS by 0.4 ps, and the flat hold at FF misses by 0.71 ps; (34) the top
on run part_18's views with the hold margin of 10 ps, constraints read
after the wires and chains by clock leaf, release 1.0's clock structure,
the shift-mode step's fix cherry-picked; timing is the flow's after the
ECO stage; sign-off failed on the port skew of the key input registers
(51.1 ps at FF); (35) as run 34 with the shared delay line and the feed
at the centres of its loads, stopped by the shift-mode step (DPL-0036);
timing is global route's after repair; (36) as run 34 with the feed at
the centres of its loads and the step's fix, main's flow at its commit;
sign-off failed on the port skew (53.6 ps at FF), timing and area are
sign-off's. (37) the tree balanced at SS and FF on the fitted clock wire
estimate, with the balance measuring groups before estimating the changes
of others, stopped at global route with groups up to 125 ps late; (38)
make top-gds from synthesis on the rebuilt run part_18 partition with
commit 03be0ae's tree, every stage at eight threads; sign-off passed all
but the port skew (62.3 ps at SS on the ungated key input registers);
(39) run 38's databases with the port register step, first in the stage
before the flavor swaps (its full route stalled and was stopped), then in
the last slew stage; sign-off passed the clocks check and missed hold by
6.9 ps at FF on one scan step; (40) as run 39 with a delay cell on that
step; ``SIGNOFF PASS acl_top`` with ``--record``. Timing and area of runs
38 to 40 are sign-off's. (41) run 40's databases with the slew stage's clock trims (feed flavor,
ungated chain nets), the feed swapped after the stage recorded its nets,
so that the feed was routed again; signed off, the clock tree check
failed on the east-west term (15.4 ps at FF); (42) as run 41 with the feed
swapped first, which keeps its wires; signed off with ``--record``, and
the clock tree check passes; (43) the kit-update ECO on run 42's top,
with a hold swap that broke the slew limit undone. Timing and area of
runs 41 to 43 are sign-off's; (44) run top_24's ``5_1_shift.odb`` through
the repair before the detailed route with the spine command drivers sized
(INVx6, SDFHx3), the detailed route and its extraction at four threads,
not kept. The stage added 283 repair buffers against 2,062, and one
clock pin was over 320 ps at SS on the extraction. Timing is that of the
extraction. (45) run top_26's ``3_2_scan_stitch.odb`` to GDS with
the spine command drivers sized in the repair after placement, at eight
threads in a private build folder, not kept; 1,166 slew and repair
buffers, sign-off stopped after its timing checks (setup -11.0 ps at SS,
one clock pin at 321.5 ps), and the clock tree check failed. (46) ``make release``
from a clean clone of commit 2721043, the run of release 1.1: all 26
steps passed, ``SIGNOFF PASS`` with ``--release`` at ``acl_part``,
``acl_top``, ``acl_part_eco`` and ``acl_top_eco``, every database equal
to runs part_18, part_eco_2, top_26 and top_eco_4; timing is the frozen
top's sign-off (``runs/clean_7_release.rst``).
(47) both levels on the mended hub from an empty build folder: the
partition signed off in both configurations with ``--record`` and with
the release bars, every figure equal to runs part_18 and part_eco_2; the
top's global routes overflowed at the west edge and its detailed route
still had 10,451 markers after the sixth pass, so it was stopped; timing
and hold are the last pre-route round's (``runs/core_reset_1.rst``).
(48) commit 2721043 built on the same machine to the global route for
comparison, with no overflow; timing after the global route's repair.
(49) the key input registers' clock group one stage ahead of the target,
from run core_reset_1's placement, in a scratch copy with the same change
to ``flow/top/cts.tcl``; no overflow, 357 hold buffers at the global route
instead of 993.
(50) from run core_reset_2's clock tree, with the SDC read again on each
global route: no marker after 14 detailed-route passes; a first sign-off
failed setup by 13.2 ps after the slew stage's port trims, whose guard
read slack in the wrong unit; with that mended, ``SIGNOFF PASS acl_top``
with ``--record``; the clock tree check fails on one hold-side term
(``runs/core_reset_3.rst``).
(51) the mended slew stage (a late bound for registers that capture a
partition output, the fewest trim stages) on run core_reset_3's build:
timing-only sign-off of both top builds, the clock tree check passes on
both (to_top 102.2 ps and 91.0 ps at SS), the ECO 240 changed instances;
trials, not sign-off runs (``runs/clean_8_make_signoff.rst``).
(52) ``make signoff`` from a clean checkout, with ``--record``: 26 of 26
steps passed, ``SIGNOFF PASS`` at ``acl_part``, ``acl_top``,
``acl_part_eco`` and ``acl_top_eco``; timing is the frozen top's
sign-off (``runs/clean_8_make_signoff.rst``).
(53) the slew stage again after its code was simplified: ``5_4_slew.odb``
equal to run clean_8's byte for byte (``runs/clean_8_make_signoff.rst``,
section 8).

Run records: top_1_regions.rst (runs top_1 to top_3),
top_4_test_controls.rst (run top_4), top_5_reset_tree.rst (runs top_5
and top_6), top_7_region_resets.rst (run top_7),
top_8_scan_tree.rst (runs top_8 to top_10), top_11_route.rst (run
top_11), top_12_track_grid.rst (run top_12) and top_14_route.rst (runs
top_13 and top_14), top_15_rebuild.rst (run top_15),
clean_1_make_signoff.rst (run clean_1) and top_16_clock_tree.rst (runs
top_16a, top_16b, top_16 and clean_2), top_eco.rst (runs top_eco_1 and
top_eco_2), clean_3_make_signoff.rst (run clean_3), top_eco_3.rst (run
top_eco_3), clean_5_make_release.rst (run clean_5),
mirror_1_script_text.rst (run mirror_1), clean_6_release.rst (run
clean_6), hold_diag_1.rst (run hold_diag_1), clock_term_1.rst (run
clock_term_1), top_slew_1.rst (run top_slew_1), clock_feed_1.rst (run
clock_feed_1), top_18_hold_budgets.rst (runs top_18 to top_20),
top_22_port_skew.rst (runs top_22a to top_24),
top_25_clock_terms.rst (runs top_25, top_26 and top_eco_4),
top_slew_2.rst (run top_slew_2), top_27_spine_drivers.rst (run
top_27), clean_7_release.rst (run clean_7), core_reset_1.rst (runs
core_reset_1, r11_grt_1 and core_reset_2), core_reset_3.rst (run
core_reset_3), clean_8_make_signoff.rst (runs core_reset_4, clean_8 and core_reset_5). Run scan_order_1 has the
record *Run scan_order_1: scan chains ordered by clock leaf*, and run
top_gates_1 the record *Run top_gates_1: one delay line for the top's
clock gate groups*. The picture
top_16_clock.png shows
run top_16's clock cells (``make top-clock-picture``), and
top_24_clock.png, top_26_clock.png, core_reset_3_clock.png and
clean_8_clock.png those of runs top_24, top_26, core_reset_3 and clean_8.
The pictures top_eco_3.png and top_eco_4.png show the cells that the
top's ECO added or changed in runs top_eco_3 and top_eco_4 (``make
top-eco-picture``; run clean_7 drew the second again), and
core_reset_3_eco.png and clean_8_eco.png those of runs core_reset_3 and
clean_8. The picture
top_place.png shows run top_14, whose placement run top_15 repeated (the
same timing figures up to global route). The pictures core_reset_1_pre.png and
core_reset_2_pre.png show runs core_reset_1's and core_reset_2's tops at
the pre-route stage.

Top flow checks
===============

Each check that stops the top flow was seen to fail once on a planted
fault, in a scratch copy of the repository with the build of run top_4.
The faults and the messages are listed below.

=======================================================  =========================================
Planted fault                                            Stop
=======================================================  =========================================
Unit rule of the east column matching nothing            FLW-0023, 369 flops match no unit
``res_rule`` left out of the pin placement               FLW-0022, ports left unplaced
``set_false_path -hold -from [get_ports no_such_port]``  FLW-0002, 2 warnings, in global placement
GDS written from run top_14's ``6_final.def`` (1)        ``make top-gds``: KLayout joined short
                                                         wire segments (6 warnings)
=======================================================  =========================================

The partition-instance check of the floorplan (FLW-0020) was not tried.
(1) That DEF was written after an extraction in the same session, which
had re-encoded the router's wires; the stop was tried on run top_14's
build, not run top_4's.
