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

The picture shows the placed top of run top_7: the eight partitions in two
rows around the spine, the west column (red) with the key input, epoch
unit and result register, the east column (blue) with the turn register,
the hub (orange) in the middle of the spine with the four pair stages
beside it, and the register port (cyan) on the south edge. The placed
partition is in `runs/part_place.png`.

## Status

The design is **not signed off**. Both levels are implemented at full size
and placed at 909 ps with positive setup slack at SS. Clock trees, routing,
GDS and a whole sign-off run are the next work, as are the kit-update ECO
and the hand-off views. The RTL is not frozen. No item is listed in
`signoff/pending` or `tb/pending`, because every check that CI runs passes;
the checks that have not run yet are named under the table below.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Timing figures
are from placement with ideal clocks and placement parasitics, and rest on
the memory's typical-only view with its 10% derate, so they are estimates
until the routed sign-off run. A dash means that no run has measured it.

| Target                                   | Limit               | Measured                              | Run, commit              |
|------------------------------------------|---------------------|---------------------------------------|--------------------------|
| Setup at SS, partition (909 ps)          | WNS >= 0            | +2.3 ps, TNS 0, placed                | part run 11, 440c3d5     |
| Setup at SS, top (909 ps)                | WNS >= 0            | +14.1 ps, TNS 0, placed               | top_7, 6b76f0d           |
| Hold at FF                               | >= 0                | - (SS, ideal clocks: +8.3 and +9.8 ps) | part run 11, top_7      |
| Lookup slots (bench workload)            | >= 99.9 %           | 100.0 %                               | bench, 6330e03           |
| Lookup latency                           | <= 40 cycles        | 36 cycles                             | bench, 6330e03           |
| Epoch loop in one cycle                  | one cycle           | one registered cycle in the RTL       | -                        |
| SLVT share                               | <= 25 % of cells    | 3.4 % partition, 0.0 % top            | part run 11, top_7       |
| Partition utilization                    | 54 %                | 54.9 %, placed                        | part run 11, 440c3d5     |
| Channels between partitions              | <= 12 um            | 7.56 and 10.80 um                     | top_7, 6b76f0d           |
| Idle standard-cell power vs full load    | <= 15 %             | -                                     | -                        |
| Static IR drop, partition plus top       | <= 2.5 % per rail   | -                                     | -                        |
| Partition cells (plan 22,000)            | estimate            | 18,984 synthesized, 21,034 placed     | part run 11, 440c3d5     |
| Top cells (plan 12,000)                  | estimate            | 12,072 synthesized, 13,904 placed     | top_7, 6b76f0d           |
| Mutants, top (sign-off draw)             | 26 of 30, 14 of 20  | 27 of 30, 17 of 20                    | CI rehearsal, 6330e03    |
| Mutants, partition (sign-off draw)       | 26 of 30, 14 of 20  | 30 of 30, 20 of 20                    | CI rehearsal, 6330e03    |
| Coverage, lines and branches, top        | 90 %                | 98.4 % lines, 98.0 % branches         | coverage run, 6330e03    |
| Coverage, lines and branches, partition  | 90 %                | 100 % lines, 100 % branches           | coverage run, 6330e03    |
| Protocol models (`make model`)           | no error            | both pass, 2.6 M and 16 k states      | 440c3d5                  |

CI draws the mutants again on every landing. Routing, the clock trees,
hold at FF, power, IR drop, DRC, LVS and the hand-off views have not been
run.

## Layout of the repository

| Folder        | Content                                                          |
|---------------|------------------------------------------------------------------|
| `rtl/`        | SystemVerilog RTL, one module per file                           |
| `tb/`         | self-checking testbench, macro and clock-gate models, `pending`  |
| `model/`      | reference model, case generator, Murphi protocol models          |
| `tests/`      | generated cases, four-state bench, planted faults                |
| `constraints/`| SDC of each level, both modes in one file                        |
| `flow/`       | Yosys and OpenROAD scripts, one per stage, and make fragments    |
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
lock,design,bench,mutants` on both levels, the four-state reset check
(`scripts/four_state.sh`), the partition flow to placement with its own
stop checks (`make ci-part`), the floorplan and scan target check of the
placed partition (`scripts/check_floorplan.sh`), `signoff run --early` on
the placed partition, the top's synthesis and `signoff run --early` on its
netlist. Misses stand in `signoff/pending` and `tb/pending`.

Other entry points: `make part-place`, `make top-place`, `make model`.
