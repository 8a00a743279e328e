# ACL tree-walk engine

The ACL tree-walk engine is the ingress classifier stage of a switch ASIC.
It takes one 320-bit key per clock from the parser, walks an eight-level
decision tree held in node memories and returns a 16-bit rule index with
the key's tag, 36 cycles later. Software builds a shadow tree through a
register port and commits it, and the engine swaps to it at one clock edge
while keys in flight finish on their own tree. The target is ASAP7 at
1.1 GHz (909 ps). Each tree level is a hardened partition `acl_part` with
four `fakeram_256x128` memories (`u_level0` to `u_level7`), and the top
`acl_top` holds the key input, the epoch unit, the result register and the
hub on a central spine.

![Released top acl_top after the kit-update ECO](runs/top_eco_3.png)

The picture shows the released top after its kit-update ECO (`make
top-eco-picture`; release run clean_6 drew it byte for byte as run
top_eco_3 did): the eight partitions in two rows around the
spine (boxes), the top's standard cells (grey) and the 54 cells
that the ECO added or gave another master (red): hold swaps and a clock
buffer at the key input block on the west edge, a few swaps along the
spine, and two drive buffers beside level 3. The placed top is in
`runs/top_place.png` and the placed partition in `runs/part_place.png`.

## Release 1.0

**Release 1.0 is commit 5def612.** Run clean_6 cloned that commit into an
empty folder, with the locked limits beside the checkout and an empty
home, and ran `make release` (`make signoff` with `signoff run --release`
on every configuration) in an empty environment at eight threads, from
02:29 to 06:21 UTC on 25 December 2026 (`runs/clean_6_release.rst`).
Every step passed (26 of 26 steps), and make exited 0:

```
SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS acl_part_eco: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS acl_top_eco: 32 passed; not applicable: antenna, rebuilt
```

The frozen build is the design on the installed kit, the ECO build the
same design closed by ECO on the updated kit (specification section 16).
Every database of the run is byte-equal to run clean_5's, which repeated
run clean_3's, and the top's ECO to run top_eco_3's (the top
`6_final.odb` `5ca73a0b012d`, its ECO `4_final.odb` `16139d9f19d9`). Later commits change only run records and documents.

**Closed.**
- Both levels of both builds are signed off at every corner in both
  modes with the release bars (`SIGNOFF PASS`, above).
- The kit-update ECO changed 213 of 26,158 partition instances (0.814%,
  all flavor swaps) and 54 of 21,336 top instances (0.253%), against a
  limit of under 6%, and left no withdrawn cell; outlines, pins and every
  signed-off cell stayed where they were.
- The own checks pass. On the frozen build: four-state reset, gate probe,
  partition floorplan targets, scan shift of all 24 chains, idle power,
  flat timing across the hierarchy, the clock tree across the hierarchy,
  clock groups, IR drop added per rail, level targets, epoch loop, port
  budgets, instance classes, the kit comparison and the ECO estimate. On
  the ECO build, the seven that the specification names for it:
  four-state, flat timing, the clock tree across the hierarchy, IR drop
  per rail, level targets, idle power and scan shift.
- Hand-off views of both builds are written and read back (`HANDOFF
  PASS`, 24 files each; `doc/integration.rst`).
- `signoff/pending` is empty.

**Open.**
- The IR-drop check feeds the grid from bump positions that the project
  assumed (one bump per rail on a 43.2 um grid); the chip's bump plan is
  not stated.
- The node memory has a typical timing view only, so every timing figure
  carries a 10% derate on it and is an estimate.
- On the ECO build the port budgets and the epoch loop were not measured
  by the project's own scripts; sign-off's port and slack checks passed
  there.
- The top's mirroring step after the tree follows the text of the scripts
  that the stage sources (run mirror_1, `runs/mirror_1_script_text.rst`):
  a change to such a script can change the rebuilt top, which then needs
  its own sign-off and ECO run. The stage repeats byte for byte on
  unchanged scripts.
- Never seen failing: the partition ECO route's retry after DRT-1231,
  the slew stage's stop on router markers (FLW-0122) and the floorplan's
  partition-instance stop (FLW-0020).
- Mutants that survive: 1 of 30 at the partition (mutant 10, note 2 under
  the table), and 3 of 30 and 2 of 20 control mutants at the top; each is
  argued in `runs/bench_1_mutants.rst` to change no port.

**RTL freeze.** The RTL is frozen at commit 3f82d9c, the RTL that both
levels of both builds were made from. A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.

## Towards release 1.1

Release 1.0 met hold with 42,925 delay cells in 230,600 standard cells
(`runs/hold_diag_1.rst` places each in its path class). Main has since
changed the design to remove most of them at their causes, so it no
longer builds release 1.0, and release 1.0 stays the release until a
clean `make release` of main passes. The changes are:

- The partition's port budgets have a hold side: outputs change no
  earlier than 63 ps after the reference and inputs 48 ps, derived from
  every sender and a clock term between levels of at most 15 ps
  (specification sections 11.1 and 12.4). The clock tree check across
  the hierarchy now measures that term for every boundary type at FF and
  SS, and flat timing judges hold at SS too.
- Every repair stage reads its constraints after the wires are loaded,
  so that the budgets' reference register is chosen on a timed tree, and
  the hold margins follow the measured correlation with extraction
  (section 11.2).
- Scan chains are ordered by clock leaf after the tree
  (`runs/scan_order_1.rst`), and the top's partition clock feed is placed
  at the centres of its loads with spacing on its nets
  (`runs/clock_feed_1.rst`).

Run part_18 signed off the partition on main's flow with 1,186 hold cells
instead of 4,872 (`SIGNOFF PASS acl_part`, setup +5.56 ps at SS, hold
+0.25 ps at FF in both modes, power 22.73 mW against 23.21 mW;
`runs/part_17_hold_budgets.rst`), and a rebuild on a new machine repeated
it byte for byte. Its kit-update ECO now closes on the routed wires (run
part_eco_2: setup +6.49 ps at SS, 0.899% changed instances, `SIGNOFF PASS
acl_part_eco`; `runs/part_eco_2.rst`).

The top is balanced on a fitted clock wire estimate at SS and FF at once,
and its slew stage on the extracted route brings the port registers and
the ungated chain registers near the register mean and balances the
partition feed by flavor (`runs/top_22_port_skew.rst`,
`runs/top_25_clock_terms.rst`). Run top_26 (commit cfab373), built on
that partition, is signed off (`SIGNOFF PASS acl_top`, setup +5.34 ps at SS, hold +5.45 ps
at FF, recorded), with 14,574 hold cells in the block against a goal of
at most 16,000. The clock tree check across the hierarchy passes on it
(east-west term 13.4 ps at FF against 15 ps), and so does flat timing
(setup +5.34 ps at SS, hold +0.25 ps at FF and +18.15 ps across a
boundary). The top's kit-update ECO on it changed 30 instances (0.136%)
and is signed off (run top_eco_4, commit 40cb061, `SIGNOFF PASS acl_top_eco`, setup
+13.61 ps at SS, hold +10.47 ps at FF, recorded). The top's slew and
repair buffers are 3,487 (3,998 in release 1.0, against a goal of 2,650).
Most sit on the spine's command nets, whose pair registers and inverters
synthesis leaves at the smallest sizes (run top_slew_2). Sizing those
drivers at placement gave 1,166 (run top_27), but that build missed
sign-off on the clock trunk's slew and one setup path and failed the
clock tree check, so the change is not in the flow
(`runs/top_27_spine_drivers.rst`).

## Targets and results

The table gives each target of the specification against the figure of
release run clean_6 (commit 5def612), on the frozen build and on the ECO
build, with the step of the run that measured it. Timing is sign-off's,
with extracted parasitics and the memory's typical-only view derated by
10%; the ECO build is timed on the updated kit's Liberty and its raised
wire capacitance. "same RTL" marks a figure of the RTL and bench, which the
ECO does not change.

| Target                                   | Limit               | Frozen build (installed kit)                | ECO build (updated kit)                      | Run clean_6 (5def612), measured by |
|------------------------------------------|---------------------|---------------------------------------------|----------------------------------------------|------------------------------------|
| Setup at SS, partition (909 ps)          | WNS >= 0            | +5.02 ps                                    | +7.20 ps                                     | sign-off                           |
| Hold at FF, partition                    | >= 0                | +10.08 ps                                   | +10.30 ps                                    | sign-off                           |
| Setup at SS, top (909 ps)                | WNS >= 0            | +29.53 ps                                   | +17.20 ps                                    | sign-off                           |
| Hold at FF, top                          | >= 0                | +10.48 ps                                   | +14.76 ps                                    | sign-off                           |
| Flat timing across the hierarchy         | >= 0                | setup +5.02 ps (+98.44 ps across a boundary), hold +9.23 ps across a boundary | setup +7.20 ps (+97.93 ps across a boundary), hold +3.70 ps across a boundary | `make flat-timing`, `make eco-checks` |
| Clock arrival between levels             | <= 158 ps           | 134.8 ps at SS, 104.0 ps at FF              | 141.3 ps at SS, 114.3 ps at FF         | `make clock-tree`, `make eco-checks` |
| Clock-pin slew at TT, top                | <= 60 ps            | 31.5 ps                                     | 33.1 ps                                      | sign-off                           |
| Port skew of `clk` port registers at FF  | <= 45.45 ps         | 41.6 ps                                     | 37.4 ps                                      | sign-off                           |
| Key input budget (360 ps)                | slack >= 0          | +58.2 ps setup at SS, +20.3 ps hold at FF   | not measured by `make port-budgets`; sign-off's port check passes | `make port-budgets`   |
| Result output budget (410 ps)            | slack >= 0          | `res_*` +276.7 ps setup at SS, +37.3 ps hold at FF; `key_ready` +174.7 ps and +94.2 ps | as above | `make port-budgets`                |
| Register port budget (2.0 ns in and out) | slack >= 0          | in +1,660.7 ps setup, +18.0 ps hold; out +1,759.7 ps setup, +70.4 ps hold | as above       | `make port-budgets`                |
| Lookup slots (bench workload)            | >= 99.9 %           | 100.0 %                                     | 100.0 %                                      | sign-off bench                     |
| Lookup latency                           | <= 40 cycles        | 36 cycles                                   | 36 cycles                                    | sign-off bench                     |
| Epoch loop in one cycle                  | one cycle           | +297.4 ps setup at SS, worst of 9 loop paths; drain at the last retire 53 times in 12 bench runs, no miss | not measured by `make epoch-loop`; sign-off's setup passes | `make epoch-loop`, `make gate-probe` |
| SLVT share                               | <= 25 % of cells    | 3.20 % partition, 0.59 % top, 2.96 % whole; no SLVT flop or latch | 3.34 % partition, 0.59 % top, 3.09 % whole; no SLVT flop or latch                  | `make level-targets`, `make eco-checks` |
| Partition utilization                    | 52.15 to 54.00 %    | 53.04 % synthesized cells, taps, macros; 57.49 % routed with inserted cells, as a figure | unchanged (flavor swaps only) | partition floorplan check |
| Channels between partitions              | <= 12 um            | 7.49 to 7.63 um and 10.80 um                | unchanged                                    | partition boxes of the routed top (1) |
| Idle standard-cell power vs full load    | <= 15 %             | 2.86 % partition, 4.87 % block; no clock gate open in idle | 2.84 % partition, 4.86 % block; no clock gate open in idle                         | `make idle-power`, `make eco-checks` |
| Static IR drop, partition                | <= 1.0 % (of 2.5 %) | 0.31 % (2.18 mV)                            | 0.31 % (2.19 mV)                             | sign-off                           |
| Static IR drop, top                      | <= 1.5 % (of 2.5 %) | 1.24 % (8.71 mV)                            | 1.25 % (8.74 mV)                             | sign-off                           |
| Static IR drop, top plus partition       | <= 2.5 % per rail   | 1.375 % VDD, 1.524 % VSS                    | 1.379 % VDD, 1.529 % VSS                                        | `make ir-total`, `make eco-checks` |
| Partition clock latency and skew (SS)    | -                   | 318 ps, skew 48 ps                          | 323 ps, skew 51 ps                           | sign-off                           |
| Partition power, workload (TT)           | -                   | 23.2 mW, memories 17.6 mW                   | 23.3 mW, memories 17.6 mW                    | sign-off                           |
| Top power, workload (TT)                 | -                   | 193.4 mW, memories and partitions 185.7 mW  | 194.2 mW, memories and partitions 186.3 mW   | sign-off                           |
| Changed instances (kit-update ECO)       | < 6 % a level       | -                                           | 213 of 26,158 partition (0.814 %), 54 of 21,336 top (0.253 %) | sign-off              |
| Partition cells (plan 26,200)            | estimate            | 19,090 synthesized, 20,966 placed, 26,158 signed off | 26,158 (no cell added)              | `make sizes`, sign-off             |
| Top cells (plan 21,500)                  | estimate            | 12,064 synthesized, 13,905 placed, 21,336 signed off | 21,340 (4 added)                    | `make sizes`, sign-off             |
| Block cells (plan 231,000)               | estimate            | 230,600 signed off                          | 230,604 (the levels' counts, 8 x 26,158 + 21,340) | `make sizes`, sign-off        |
| Mutants, partition (sign-off draw)       | 26 of 30, 14 of 20  | 30 of 30, 20 of 20 (2)                      | same RTL: 29 of 30, 20 of 20 (2)             | sign-off                           |
| Coverage, lines and branches, partition  | 90 %                | 100 % lines, 100 % branches                 | same RTL                                     | sign-off                           |
| Mutants, top (sign-off draw)             | 26 of 30, 14 of 20  | 27 of 30, 18 of 20                          | same RTL                                     | sign-off                           |
| Coverage, lines and branches, top        | 90 %                | 98.4 % lines, 98.0 % branches               | same RTL                                     | sign-off                           |
| Scan shift, every chain                  | all pass            | 4 partition and 20 top chains pass          | 4 partition and 20 top chains pass                                        | `make scan-shift`, `make eco-checks` |
| Protocol models (`make model`)           | no error            | both pass, 2.6 M and 16 k states (commit 440c3d5, not part of the release run) | same RTL | `make model`                  |

(1) Read by hand from the partition instances' boxes in run clean_5's
routed top, which run clean_6 repeated byte for byte; the floorplan sets
7.56 and 10.80 um, and the partitions sit up to 72 nm off that, on the
routing tracks. (2) The partition's frozen sign-off judged mutant 10, the
root clock gate's test enable stuck at 1, `hung` (a time-out, which counts
as caught); the ECO's sign-off of the same RTL found it surviving, as every
earlier run did. It changes only the power, and no port can show it, so 29
of 30 is the figure that stands (`runs/clean_6_release.rst`).

The sources of each figure and the checks behind the budget, loop and
size rows are described in `runs/targets.rst`, and the run in
`runs/clean_6_release.rst`.

## Layout of the repository

| Folder        | Content                                                          |
|---------------|------------------------------------------------------------------|
| `rtl/`        | SystemVerilog RTL, one module per file                           |
| `tb/`         | self-checking testbench, macro and clock-gate models, `pending`  |
| `model/`      | reference model, case generator, Murphi protocol models          |
| `tests/`      | generated cases, four-state bench, planted faults                |
| `constraints/`| SDC of each level, both modes in one file                        |
| `flow/`       | Yosys and OpenROAD scripts, one per stage, and make fragments    |
| `eco/`        | kit update derived at build time, its check and cost estimate    |
| `signoff/`    | sign-off configurations, locked limits, `pending`                |
| `designs/`    | design descriptions of both levels                               |
| `doc/`        | specification, interface, design review, integration notes      |
| `runs/`       | run table, run records and layout pictures                       |
| `scripts/`    | CI steps and the project's own checks                            |

## Tools

The project needs the installed tools of the machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which judges every level. Only
`SIGNOFF PASS` counts as signed off. `rumur` (Debian package) is needed
for `make model` only.

## Test command

```
bash scripts/ci.sh
```

It runs, and counts as tests: the lock check, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the four-state reset check
(`scripts/four_state.sh`), the partition flow to placement with its own
stop checks (`make ci-part`), the floorplan and scan target check of the
placed partition (`scripts/check_floorplan.sh`), `signoff run --early` on
the placed partition, the top's synthesis and `signoff run --early` on its
netlist. Misses stand in `signoff/pending`.

Other entry points: `make part-final` (partition to GDS), `make
part-views`, `make top-pre` (the top to its repair before the detailed
route), `make top-route`, `make top-gds` (the top through its ECO stages
to GDS, the partitions merged), `make model`, the own checks `make
scan-shift idle-power flat-timing clock-tree ir-total level-targets
gate-probe epoch-loop port-budgets`, the instance classes `make sizes`,
`make handoff` (the hand-off views of both levels and both builds, read
back; `make handoff-frozen` and `make handoff-eco` write one build each,
`make handoff-fault` damages copies of them), `make part-eco
part-eco-views top-eco` (the kit-update ECO of each level, with `-check`,
`-timing` and `-fault` targets), `make kit-update
kit-update-check kit-update-estimate` (the updated kit, its comparison with
the installed one and its cost on the signed-off levels; `make
kit-update-fault` plants two faults in copies), `make eco-checks` (the
own checks on the ECO databases, their sign-off outputs and the derived
Liberty, written to `build/eco_checks`; `make eco-checks-fault` puts a
withdrawn flop back into a copy of the ECO partition), and `make signoff`, which runs every level to GDS, both ECOs, all four
sign-off runs, the own checks of both builds and the hand-off
(`scripts/signoff_all.sh`), and takes hours. `make release` is the same
run with every sign-off configuration held to its release bars
(`signoff run --release`, where nothing may stay open).
