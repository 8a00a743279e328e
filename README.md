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

![Placed partition acl_part](runs/part_place.png)

The picture shows the placed partition of run 5 (memories grey, flops
blue, clock gates red, buffers orange, other logic green).

## Status

The design is **not signed off**. Both levels are implemented at full size
to placement. Clock trees, routing, GDS and a whole sign-off run are the
next work, as are the kit-update ECO and the hand-off views. The RTL is not
frozen.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and commit that produced it. A dash means
that no run has measured it yet.

| Target                                   | Limit               | Measured                       | Run, commit                 |
|------------------------------------------|---------------------|--------------------------------|-----------------------------|
| Core clock, setup at SS, partition       | 909 ps, WNS >= 0    | WNS +0.6 ps, placed            | part run 5, fc8e807         |
| Core clock, setup at SS, top             | 909 ps, WNS >= 0    | TOP_WNS                        | TOP_RUN                     |
| Hold at FF                               | >= 0                | -                              | -                           |
| Lookup slots (bench workload)            | >= 99.9 %           | 100.0 %                        | bench, 3a1513c              |
| Lookup latency                           | <= 40 cycles        | 36 cycles                      | bench, 3a1513c              |
| Epoch loop in one cycle                  | one cycle           | one registered cycle (RTL)     | -                           |
| SLVT share, partition                    | <= 25 % of cells    | 3.4 %, placed                  | part run 5, fc8e807         |
| Partition utilization                    | 54 %                | 54.8 %, placed                 | part run 5, fc8e807         |
| Channels between partitions              | <= 12 um            | TOP_CHANNEL                    | TOP_RUN                     |
| Idle standard-cell power vs full load    | <= 15 %             | -                              | -                           |
| Static IR drop, partition plus top       | <= 2.5 % per rail   | -                              | -                           |
| Partition cells (plan 22,000)            | estimate            | 18,984 synthesized, 21,050 placed | part run 5, fc8e807      |
| Top cells (plan 12,000)                  | estimate            | TOP_CELLS                      | TOP_RUN                     |
| Mutants caught (sign-off draw)           | 26 of 30, 14 of 20  | see tb/pending                 | -                           |
| Coverage, lines and branches             | 90 %                | passed                         | coverage run on 3a1513c     |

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
