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

![Placed top acl_top](runs/top_place.png)

The picture shows the placed top (run top_14; run top_15 placed it
alike): the eight partitions in two
rows around the spine, the west column (red) with the key input, epoch
unit and result register, the east column (blue) with the turn register,
the hub (orange) in the middle of the spine with the four pair stages
beside it, and the register port (cyan) on the south edge. The placed
partition is in `runs/part_place.png`.

## Status

**Frozen build.** The partition was signed off in run top_15 (`SIGNOFF
PASS acl_part`, 30 checks) and repeated byte for byte from clean clones in
runs clean_1, clean_2 and clean_3. The top was rebuilt in run top_16 with
register trees built from the floorplan (specification section 11.1) and
a slew stage after the flavor swaps, and signed off: `SIGNOFF PASS acl_top`
(29 checks, setup +30.4 ps at SS, hold +10.1 ps at FF, clock slew 32.2 ps
at TT), its figures recorded in `runs/signoff.csv`
(`runs/top_16_clock_tree.rst`). On run top_16 the own checks pass: the
clock tree across the hierarchy (worst 141.9 ps at SS and 108.2 ps at FF
against 158 ps), flat timing (setup +5.02 ps, hold +8.99 ps across
boundaries), IR drop per rail (1.38% VDD, 1.52% VSS), level targets (no
SLVT flop), scan shift, the epoch loop (+300.0 ps at SS), the port budgets,
the sizes and idle power (2.86% partition, 4.87% block). Run clean_3, `make signoff` from a clean clone of
commit 305a116, passed every step and exited 0 (21 steps, 4 h 25 min,
`runs/clean_3_make_signoff.rst`): `SIGNOFF PASS acl_part` (30 checks),
`SIGNOFF PASS acl_top` (31 checks, record within tolerance of run top_16,
setup +29.5 ps at SS, hold +10.5 ps at FF), every own check, and the
partition's ECO with `SIGNOFF PASS acl_part_eco` (31 checks). Its
partition repeated run top_15's byte for byte. Its top did not repeat run
top_16's: the mirroring step after the tree's repair (`optimize_mirroring`)
mirrored 2,203 cells where run top_16 mirrored 2,202, and the two tops
differ from there on, within the sign-off record's tolerance. That step
repeats within one environment: the clean environment of `make signoff`
gave run clean_3's top again in run clean_5, and the development shell
gives run top_16's (`runs/clean_5_make_release.rst`). Later
commits change the ECO, hand-off and own-check scripts and the documents,
and no stage of the frozen flow.

**Kit-update ECO build.** Both levels are closed on the updated kit by ECO
(specification section 16), each from its frozen database. A clean
checkout rebuilds the frozen top as run clean_3 built it (run clean_5
repeated it byte for byte), not as run top_16, so the top's ECO is judged
on run clean_3's top, with the scripts of commit 183c8b3:

| Level      | Run        | Changed instances        | Setup at SS | Hold at FF | Sign-off                       |
|------------|------------|--------------------------|-------------|------------|--------------------------------|
| `acl_part` | part_eco_1 | 213 flavor swaps, 0.814% | +7.20 ps    | +10.30 ps  | `SIGNOFF PASS acl_part_eco`, 30 checks (also with `--release`) |
| `acl_top`  | top_eco_3  | 54 (49 flavor swaps, 1 sized in place, 4 added), 0.253% | +17.20 ps | +14.76 ps | `SIGNOFF PASS acl_top_eco`, 30 checks, recorded |

Neither level held a withdrawn instance. At the top, three long nets to
the turn register broke the slew limit on the raised capacitance: one
driver was sized where it stands, and two kept their masters with a new
drive buffer beside each, since sign-off holds every signed-off cell in
place. One clock buffer holds the key input registers within sign-off's
port skew (37.4 ps at FF against 45.45 ps), and hold is repaired to the
frozen flow's 15 ps margin, because the partition views' hold arcs were
12.4 ps kinder than flat timing on the thinnest boundary path of run
top_eco_2 (`runs/top_eco_3.rst`). The ECO route places its new cells
itself and stops on a moved signed-off cell, an unplaced new cell or an
unrouted touched net; each stop was seen on a planted fault or a failed
attempt. Runs top_eco_1 and top_eco_2 (`runs/top_eco.rst`) were the
earlier scripts on run top_16's top. `make eco-checks` passed the seven own checks
on this ECO build (run eco_checks_3): four-state, flat timing (setup
+7.20 ps at SS, hold +3.70 ps at FF across a boundary), the clock tree
across the hierarchy (141.3 ps at SS, 114.3 ps at FF), IR drop per rail
(1.379% VDD, 1.529% VSS), level targets, idle power and scan shift. `make handoff-eco` wrote and read back this ECO build's views
(`build/handoff_eco`, HANDOFF PASS, 24 files).

**Release 1.0 is not declared.** It needs one clean-checkout `make
release` (`make signoff` with `signoff run --release` on all four
configurations) of the current scripts, with every own script passing.
Rehearsal run clean_5 (commit 0f98a64, `runs/clean_5_make_release.rst`)
passed `--release` on `acl_part`, `acl_part_eco` and `acl_top`, and the
own checks of the frozen build but two, and failed the top's ECO; both
causes are fixed since (commits c517887, 183c8b3 and 205a295), as is
the Makefile's order that kept `make handoff-eco` from starting, and the
fixes were run on run clean_3's top (run top_eco_3), not yet from a clean
clone. `signoff/pending` is empty.

**RTL freeze.** The RTL is frozen at commit 3f82d9c, the RTL that both
signed-off levels were built from. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Partition
figures are from the whole sign-off run of partition run 16, repeated
exactly by the rebuild of run top_15 (the routed database after its ECO),
with extracted parasitics and the memory's typical-only view derated by
10%. Top figures are from the whole sign-off run of run top_16 where the run column says so, else of run top_15. A dash
means that no run has measured it. The ECO column gives the kit-update
ECO build on the updated kit, from the runs that it names (scripts of
commit 183c8b3; the top's from run top_eco_3 on run clean_3's top). "same RTL" marks a figure of the RTL and bench, which the
ECO does not change.

| Target                                   | Limit               | Frozen build                                | ECO build (updated kit)                          | Run, commit                    |
|------------------------------------------|---------------------|---------------------------------------------|--------------------------------------------------|--------------------------------|
| Setup at SS, partition (909 ps)          | WNS >= 0            | +5.0 ps, routed, sign-off                   | +7.20 ps, sign-off (part_eco_1)                  | part run 16, 30a7265           |
| Hold at FF, partition                    | >= 0                | +10.1 ps, routed, sign-off                  | +10.30 ps, sign-off (part_eco_1)                 | part run 16, 30a7265           |
| Setup at SS, top (909 ps)                | WNS >= 0            | +30.4 ps, routed, sign-off                  | +17.20 ps, sign-off (top_eco_3)                  | top_16, 8a36598                |
| Hold at FF, top                          | >= 0                | +10.1 ps, routed, sign-off                  | +14.76 ps, sign-off (top_eco_3)                  | top_16, 8a36598                |
| Clock arrival between levels             | <= 158 ps           | 141.9 ps at SS, 108.2 ps at FF (clock tree check) | 141.3 ps at SS, 114.3 ps at FF (eco_checks_3)    | top_16, 8a36598          |
| Clock-pin slew at TT, top                | <= 60 ps            | 32.2 ps (was 57.9 ps in top_15)             | 33.1 ps (top_eco_3, `make top-eco-timing`)       | top_16, 8a36598                |
| Key input budget (360 ps)                | slack >= 0          | +59.4 ps setup at SS, +20.2 ps hold at FF   | not measured                                     | top_16, 8a36598                |
| Result output budget (410 ps)            | slack >= 0          | +277.3 ps setup at SS, +36.8 ps hold at FF  | not measured                                     | top_16, 8a36598                |
| Register port budget (2.0 ns in and out) | slack >= 0          | in +1,663.0 ps setup, +18.6 ps hold; out +1,755.9 ps setup, +69.8 ps hold | not measured                                     | top_16, 8a36598 |
| Lookup slots (bench workload)            | >= 99.9 %           | 100.0 %                                     | 100.0 % (top_eco_3 sign-off bench)               | partition sign-off, a1e90ec    |
| Lookup latency                           | <= 40 cycles        | 36 cycles                                   | 36 cycles (top_eco_3 sign-off bench)             | partition sign-off, a1e90ec    |
| Epoch loop in one cycle                  | one cycle           | +300.0 ps setup at SS, worst of 9 loop paths, routed; drain at the last retire 53 times in 12 bench runs, no miss | not measured                                     | top_16, 8a36598 and f4008e4 |
| SLVT share                               | <= 25 % of cells    | 3.2 % partition, 0.6 % top, 3.0 % whole (routed); no SLVT flop or latch | 3.34 % partition, 0.59 % top, 3.09 % whole; no SLVT flop (eco_checks_3)| top_16, 8a36598 |
| Partition utilization                    | 52.15 to 54.00 %    | 53.04 % synthesized cells, taps, macros; 54.84 % placed and 57.49 % routed with inserted cells, as figures | unchanged (213 flavor swaps)                     | top_15, 4f569ff |
| Channels between partitions              | <= 12 um            | 7.56 and 10.80 um                           | unchanged                                        | top_7, 6b76f0d                 |
| Idle standard-cell power vs full load    | <= 15 %             | 2.86 % partition, 4.85 % block (routed)     | 2.84 % partition, 4.86 % block (eco_checks_3)    | top_15, 7a24de4                |
| Static IR drop, partition                | <= 1.0 % (of 2.5 %) | 0.31 % (2.18 mV)                            | 0.31 % (2.19 mV), sign-off (part_eco_1)          | part run 16, 30a7265           |
| Static IR drop, top plus partition       | <= 2.5 % per rail   | 1.38 % VDD, 1.52 % VSS (sign-off voltages)   | 1.379 % VDD, 1.529 % VSS (top_eco_3, part_eco_1) | top_16, 8a36598                |
| Partition clock latency and skew (SS)    | -                   | 318 ps, skew 48 ps                          | not measured                                     | part run 16, 30a7265           |
| Partition power, workload (TT)           | -                   | 23.2 mW, memories 17.6 mW                   | 23.3 mW, memories 17.6 mW (part_eco_1)           | part run 16, 30a7265           |
| Partition cells (plan 26,200)            | estimate            | 19,090 synthesized, 20,966 placed, 26,158 signed off | 26,158 (no cell added)                           | top_15, 4f569ff      |
| Top cells (plan 21,500)                  | estimate            | 12,064 synthesized, 13,905 placed, 21,339 signed off | 21,340 (4 added to run clean_3's 21,336)         | top_16, 8a36598      |
| Block cells (plan 231,000)               | estimate            | 230,603 signed off (top_15: 230,748)        | not counted                                      | top_16, 8a36598                |
| Mutants, partition (sign-off draw)       | 26 of 30, 14 of 20  | 29 of 30, 20 of 20                          | same RTL                                         | CI rehearsal, 023c65d          |
| Coverage, lines and branches, partition  | 90 %                | 100 % lines, 100 % branches                 | same RTL                                         | CI rehearsal, 023c65d          |
| Mutants, top (sign-off draw)             | 26 of 30, 14 of 20  | 27 of 30, 18 of 20                          | same RTL                                         | CI rehearsal, 023c65d          |
| Coverage, lines and branches, top        | 90 %                | 98.4 % lines, 98.0 % branches               | same RTL                                         | CI rehearsal, 023c65d          |
| Scan shift, every chain                  | all pass            | 4 partition and 20 top chains pass, routed  | 4 partition and 20 top chains pass (eco_checks_3)| top_15, 7a24de4                |
| Protocol models (`make model`)           | no error            | both pass, 2.6 M and 16 k states            | same RTL                                         | 440c3d5                        |

The mutant and coverage figures are from the CI rehearsal of 023c65d on a
clean clone. The survivors and why five of them cannot show at the ports
are in `runs/bench_1_mutants.rst`. `make gate-probe` checks the invariants
behind that reasoning over every bench run.

Sign-off's port check finds the SDC's budgets no easier than the
specification's and gives no figure. Its slack items name only the worst
output (`key_ready`, +147.7 ps at SS) and the worst hold (`key_valid`,
+5.2 ps at FF). The budget rows therefore come from `make port-budgets`,
which times each port group of run top_15's top on sign-off's parasitics
in sign-off's session order. Its worst slacks equal sign-off's, and every
group's figure equals the worst of sign-off's own endpoint table for that
group. The loop slack comes from `make epoch-loop` in the same session,
and the drain count from the epoch-loop invariant that `make gate-probe`
binds into every bench run. The utilization row holds the cells that
synthesis made, the taps and the macros to the band that the floorplan's
rounding sets on the locked outline. The size rows come from `make sizes`.
`runs/targets.rst` gives these figures and their faults.

Flat timing, the clock tree across the hierarchy, the IR drop added per rail and the level targets (`make
flat-timing clock-tree ir-total level-targets`) ran on run top_15's routed
databases and sign-off outputs; `runs/hier_checks.rst` gives their figures.
The run records in `runs/` give the details.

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
