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

Both levels have been built to GDS from the committed files in one run
(run top_15, flow commit 7a24de4) and each has passed a whole sign-off run
on that build: `SIGNOFF PASS acl_part` (28 checks passed; the partition
flow repeated run part_16's figures exactly) and `SIGNOFF PASS acl_top`
(30 checks passed, every corner and both modes). The figures of both runs
are in `runs/signoff.csv`. The own checks across the hierarchy ran on the
routed levels and sign-off's parasitics and voltage files: flat timing
passes (setup +5.02 ps at SS, hold +5.18 ps at FF over all eight copies),
the IR drop of top and partition added per rail, the level targets, idle
power and scan shift through every chain pass, and the clock tree across
the hierarchy misses its 158 ps boundary budget on 12 pins at SS (worst
189.5 ps), while flat timing of those paths passes. That miss stands in
`signoff/pending` with its figure. The idle-power check also requires
every clock gate to pass no edge in the idle window, and so catches a
partition root gate held open, which the ratio alone had missed on the
placed partition (`runs/idle_power.rst`).

`make signoff` (every level to GDS, both sign-off runs and the own checks)
ran from a clean clone of commit 9ad59b0 in 4 hours 19 minutes at eight
threads (run clean_1, `runs/clean_1_make_signoff.rst`). Both levels passed
sign-off again (`SIGNOFF PASS acl_part`, 29 checks; `SIGNOFF PASS
acl_top`, 31 checks), every own check passed but the listed clock-tree
miss, and every database came out byte for byte equal to run top_15's.
`make handoff` writes the hand-off views of
both levels (GDS, LEF, Liberty of both modes at three corners, netlist,
SPEF, SDC of both modes) and reads them back; on run top_15's build they
time at the sign-off figures (`runs/handoff.rst`). The read-back found one
clock repeater of the top with no load (`part_clock_east_3`), listed there
as a weakness. The kit-update ECO is not done. `make kit-update` derives
the updated kit into the build folder, and on run top_15's databases the
raised capacitance takes the partition's setup at SS to -13.66 ps on 17
endpoints and three of the top's clock pins to 60.27 ps at TT. The ECO is
estimated at 17 to 233 changed instances on the partition and 6 on the top
(`runs/kit_update_estimate.rst`).

The flavor swaps now keep every flop and latch out of SLVT, and the level
targets fail on any SLVT sequential cell. The top of run top_15 has 5 SLVT
scan flops from its setup swaps, so `make level-targets` fails on it until
the top is rebuilt (listed in `signoff/pending`). The partition's ECO gives
the same database with the rule (*Flow steps shared by both levels*,
section 4).

**RTL freeze.** The RTL is frozen at commit 3f82d9c, the RTL that both
signed-off levels were built from. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Partition
figures are from the whole sign-off run of partition run 16, repeated
exactly by the rebuild of run top_15 (the routed database after its ECO),
with extracted parasitics and the memory's typical-only view derated by
10%. Top figures are from the whole sign-off run of run top_15. A dash
means that no run has measured it.

| Target                                   | Limit               | Measured                                    | Run, commit                    |
|------------------------------------------|---------------------|---------------------------------------------|--------------------------------|
| Setup at SS, partition (909 ps)          | WNS >= 0            | +5.0 ps, routed, sign-off                   | part run 16, 30a7265           |
| Hold at FF, partition                    | >= 0                | +10.1 ps, routed, sign-off                  | part run 16, 30a7265           |
| Setup at SS, top (909 ps)                | WNS >= 0            | +22.2 ps, routed, sign-off                  | top_15, 7a24de4                |
| Hold at FF, top                          | >= 0                | +5.2 ps, routed, sign-off                   | top_15, 7a24de4                |
| Key input budget (360 ps)                | slack >= 0          | +66.6 ps setup at SS, +5.2 ps hold at FF    | top_15, 0898fe8                |
| Result output budget (410 ps)            | slack >= 0          | +254.2 ps setup at SS, +40.9 ps hold at FF  | top_15, 0898fe8                |
| Register port budget (2.0 ns in and out) | slack >= 0          | in +1,666.5 ps setup, +21.0 ps hold; out +1,757.5 ps setup, +71.6 ps hold | top_15, 0898fe8 |
| Lookup slots (bench workload)            | >= 99.9 %           | 100.0 %                                     | partition sign-off, a1e90ec    |
| Lookup latency                           | <= 40 cycles        | 36 cycles                                   | partition sign-off, a1e90ec    |
| Epoch loop in one cycle                  | one cycle           | +310.8 ps setup at SS, worst of 9 loop paths, routed; drain at the last retire 53 times in 12 bench runs, no miss | top_15, 0898fe8 and f4008e4 |
| SLVT share                               | <= 25 % of cells    | 3.2 % partition, 0.6 % top, 3.0 % whole (routed) | top_15, 7a24de4           |
| Partition utilization                    | 52.15 to 54.00 %    | 53.04 % synthesized cells, taps, macros; 54.84 % placed and 57.49 % routed with inserted cells, as figures | top_15, 4f569ff |
| Channels between partitions              | <= 12 um            | 7.56 and 10.80 um                           | top_7, 6b76f0d                 |
| Idle standard-cell power vs full load    | <= 15 %             | 2.86 % partition, 4.85 % block (routed)     | top_15, 7a24de4                |
| Static IR drop, partition                | <= 1.0 % (of 2.5 %) | 0.31 % (2.18 mV)                            | part run 16, 30a7265           |
| Static IR drop, top plus partition       | <= 2.5 % per rail   | 1.38 % VDD, 1.52 % VSS (sign-off voltages)   | top_15, 7a24de4                |
| Partition clock latency and skew (SS)    | -                   | 318 ps, skew 48 ps                          | part run 16, 30a7265           |
| Partition power, workload (TT)           | -                   | 23.2 mW, memories 17.6 mW                   | part run 16, 30a7265           |
| Partition cells (plan 26,200)            | estimate            | 19,090 synthesized, 20,966 placed, 26,158 signed off | top_15, 4f569ff      |
| Top cells (plan 21,500)                  | estimate            | 12,064 synthesized, 13,905 placed, 21,484 signed off | top_15, 4f569ff      |
| Block cells (plan 231,000)               | estimate            | 230,748 signed off, 43,266 of them hold cells | top_15, 4f569ff             |
| Mutants, partition (sign-off draw)       | 26 of 30, 14 of 20  | 29 of 30, 20 of 20                          | CI rehearsal, 023c65d          |
| Coverage, lines and branches, partition  | 90 %                | 100 % lines, 100 % branches                 | CI rehearsal, 023c65d          |
| Mutants, top (sign-off draw)             | 26 of 30, 14 of 20  | 27 of 30, 18 of 20                          | CI rehearsal, 023c65d          |
| Coverage, lines and branches, top        | 90 %                | 98.4 % lines, 98.0 % branches               | CI rehearsal, 023c65d          |
| Scan shift, every chain                  | all pass            | 4 partition and 20 top chains pass, routed  | top_15, 7a24de4                |
| Protocol models (`make model`)           | no error            | both pass, 2.6 M and 16 k states            | 440c3d5                        |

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
`make handoff` (the hand-off views of both levels, read back; `make
handoff-fault` damages copies of them), `make kit-update
kit-update-check kit-update-estimate` (the updated kit, its comparison with
the installed one and its cost on the signed-off levels; `make
kit-update-fault` plants two faults in copies), and `make signoff`, which runs every level to GDS, both sign-off runs and the
own checks (`scripts/signoff_all.sh`), and takes hours.
