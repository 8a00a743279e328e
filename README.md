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

![Top acl_top after the kit-update ECO](runs/clean_8_eco.png)

The picture shows the top after its kit-update ECO (`make
top-eco-picture` on run clean_8's build): the eight partitions in two rows
around the spine (boxes), the top's standard cells (grey) and the
240 cells that the ECO added or gave another master (red): flavor swaps
and a clock buffer at the key input block on the west edge, swaps along
the spine at the hub and at the east turn, and swaps of the register
port in the south channel between levels 5 and 6. The placed
top is in `runs/top_place.png`, the routed top's clock cells in
`runs/clean_8_clock.png`, and the placed partition in
`runs/part_place.png`.

## Status

The design at commit f35a51e is signed off as the requirements define it.
Run clean_8 cloned that commit into an empty folder, with the locked
limits beside the checkout and an empty home, and ran `SIGNOFF_RECORD=1
make signoff` at eight threads (`runs/clean_8_make_signoff.rst`). It
rebuilt every level to GDS, both kit-update ECOs included, ran the four
sign-off configurations, the project's own checks of both builds and both
hand-offs, and every step passed (26 of 26; 3 h 11 min, from 07:04 to 10:15 UTC on 27 December 2026,
and make exited 0):

```
SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
SIGNOFF PASS acl_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
SIGNOFF PASS acl_top_eco: 31 passed; not applicable: antenna, rebuilt, record
```

The commits after f35a51e change documents, run records and the
project's own tests outside sign-off (commit f68ed86 adds the
register-port reset bench), and commit 845cbe2 writes two lines of the
slew stage more plainly; the slew stage run again on that code gave the
same database byte for byte (run core_reset_5).

Release 1.1 is commit 2721043 (run clean_7, `make release`,
`runs/clean_7_release.rst`). The RTL changed once after it, at commit
93295e8, for a core reset that meets a register access (interface
document, section 2.1). No release has been declared on the current RTL:
`make release`, which holds each configuration to its release bars and
compares its figures with `runs/signoff.csv`, has not run on it.

## Targets and results

The table gives each target of the specification, and the project's two
goals of release 1.1, against the figures of run clean_8 (commit
f35a51e), on the frozen build and on the ECO build, with the step that
measured it. Timing is sign-off's, with extracted parasitics and the
memory's typical-only view derated by 10%; the ECO build is timed on the
updated kit's Liberty and its raised wire capacitance. "same RTL" marks a
figure of the RTL and bench, which the ECO does not change.

| Target | Limit | Frozen build (installed kit) | ECO build (updated kit) | Measured by |
|--------|-------|------------------------------|-------------------------|-------------|
| Setup at SS, partition (909 ps) | WNS >= 0 | +5.56 ps | +6.49 ps | sign-off |
| Hold at FF, partition | >= 0 | +0.25 ps | +0.98 ps | sign-off |
| Setup at SS, top (909 ps) | WNS >= 0 | +10.69 ps | +10.78 ps | sign-off |
| Hold at FF, top | >= 0 | +4.57 ps | +15.02 ps | sign-off |
| Flat timing across the hierarchy | >= 0 | setup +5.56 ps (+82.81 ps across a boundary), hold +0.25 ps (+5.57 ps across a boundary) | setup +6.49 ps (+67.55 ps across a boundary), hold +0.98 ps (+8.56 ps across a boundary) | `make flat-timing`, `make eco-checks` |
| Clock arrival between levels | <= 158 ps | 143.4 ps at SS, 90.9 ps at FF | 131.7 ps at SS, 95.2 ps at FF | `make clock-tree`, `make eco-checks` |
| Hold-side clock term between levels, at SS / FF (7 boundary types) | per type (specification 11.1) | all within; closest: to_top 102.2 / 45.6 ps (114 / 89), turn 48.2 / 19.6 ps (57 / 34), spine 34.8 / 37.8 ps (67 / 42), east-west 17.8 / 12.3 ps (30 / 15) | all within; closest: spine 37.9 / 40.8 ps (67 / 42), to_top 91.0 / 44.8 ps (114 / 89), turn 44.7 / 17.9 ps (57 / 34), east-west 18.4 / 12.7 ps (30 / 15) | `make clock-tree`, `make eco-checks` |
| Clock-pin slew at TT, top | <= 60 ps | 21.7 ps | 22.4 ps | sign-off |
| Port skew of `clk` port registers | <= 45.45 ps | 25.7 ps at SS, 19.9 ps at TT, 26.3 ps at FF | 23.8 ps at SS, 14.0 ps at TT, 22.7 ps at FF | sign-off |
| Key input budget (360 ps) | slack >= 0 | +72.8 ps setup at SS, +4.6 ps hold at FF | +20.5 ps setup at SS, +20.4 ps hold at FF | `make port-budgets`, `make eco-checks` |
| Result output budget (410 ps) | slack >= 0 | `res_*` +254.9 ps setup at SS, +49.9 ps hold at FF; `key_ready` +193.2 ps and +99.0 ps | `res_*` +248.1 ps setup at SS, +43.7 ps hold at FF; `key_ready` +186.0 ps and +101.1 ps | `make port-budgets`, `make eco-checks` |
| Register port budget (2.0 ns in and out) | slack >= 0 | in +1,658.8 ps setup, +7.4 ps hold; out +1,765.1 ps setup, +69.4 ps hold | in +1,628.4 ps setup, +15.3 ps hold; out +1,759.8 ps setup, +71.2 ps hold | `make port-budgets`, `make eco-checks` |
| Lookup slots (bench workload) | >= 99.9 % | 100.0 % | 100.0 % | sign-off bench |
| Lookup latency | <= 40 cycles | 36 cycles | 36 cycles | sign-off bench |
| Epoch loop in one cycle | one cycle | +254.6 ps setup at SS, worst of 9 loop paths; drain at the last retire 53 times in 12 bench runs, no miss | not measured by `make epoch-loop`; sign-off's setup passes | `make epoch-loop`, `make gate-probe` |
| SLVT share | <= 25 % of cells | 3.55 % partition, 0.49 % top, 3.22 % whole; no SLVT flop or latch | 3.80 % partition, 0.54 % top, 3.45 % whole; no SLVT flop or latch | `make level-targets`, `make eco-checks` |
| Partition utilization | 52.15 to 54.00 % | 53.04 % synthesized cells, taps, macros; 55.78 % routed with inserted cells, as a figure | unchanged outline; 55.79 % routed with the ECO's 7 buffers | partition floorplan check |
| Channels between partitions | <= 12 um | 7.49 to 7.63 um and 10.80 um | unchanged | partition boxes of the routed top (1) |
| Idle standard-cell power vs full load | <= 15 % | 3.11 % partition, 5.00 % block; no clock gate open in idle | 3.10 % partition, 5.01 % block; no clock gate open in idle | `make idle-power`, `make eco-checks` |
| Static IR drop, partition | <= 1.0 % (of 2.5 %) | 0.32 % (2.21 mV) | 0.32 % (2.21 mV) | sign-off |
| Static IR drop, top | <= 1.5 % (of 2.5 %) | 1.22 % (8.53 mV) | 1.22 % (8.55 mV) | sign-off |
| Static IR drop, top plus partition | <= 2.5 % per rail | 1.356 % VDD, 1.505 % VSS | 1.360 % VDD, 1.509 % VSS | `make ir-total`, `make eco-checks` |
| Partition clock latency and skew (SS) | - | 316 ps, skew 45 ps | 321 ps, skew 48 ps | sign-off |
| Partition power, workload (TT) | - | 22.7 mW, memories 17.6 mW | 22.8 mW, memories 17.6 mW | sign-off |
| Top power, workload (TT) | - | 189.0 mW, memories and partitions 181.9 mW | 189.7 mW, memories and partitions 182.4 mW | sign-off |
| Standard-cell power, workload (TT) | reported | 5.1 mW a partition, 7.2 mW top (sign-off's power less memories and partitions) | 5.2 mW a partition, 7.3 mW top | sign-off |
| Changed instances (kit-update ECO) | < 6 % a level | - | 202 of 22,468 partition (0.899 %), 240 of 22,155 top (1.083 %) | sign-off |
| Hold delay cells, block (8 partitions and the top) | at most 16,000 (project goal) | 14,893 (1,186 a partition, 5,405 top) | not counted | `make sizes` |
| Slew and repair buffers, top | at most 2,650 (project goal) | **3,434, missed** (below) | not counted | `make sizes` |
| Partition cells (plan 22,500) | estimate | 19,090 synthesized, 20,966 placed, 22,468 signed off | 22,475 (7 added) | `make sizes`, sign-off |
| Top cells (plan 22,000) | estimate | 12,006 synthesized, 13,825 placed, 22,155 signed off | 22,157 (2 added) | `make sizes`, sign-off |
| Block cells (plan 202,000) | estimate | 201,899 signed off | 201,957 (the levels' counts, 8 x 22,475 + 22,157) | `make sizes`, sign-off |
| Mutants, partition (sign-off draw) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same RTL: 29 of 30, 20 of 20 | sign-off |
| Coverage, lines and branches, partition | 90 % | 100 % lines, 100 % branches | same RTL | sign-off |
| Mutants, top (sign-off draw) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | same RTL | sign-off |
| Coverage, lines and branches, top | 90 % | 98.0 % lines, 97.6 % branches | same RTL | sign-off |
| Scan shift, every chain | all pass | 4 partition and 20 top chains pass | 4 partition and 20 top chains pass | `make scan-shift`, `make eco-checks` |
| Protocol models (`make model`) | no error | both pass, 2.6 M and 16 k states (commit 440c3d5, not part of `make signoff`) | same RTL | `make model` |

(1) The partition instances' boxes in the routed top, as the picture
session of `make top-eco-picture` wrote them on run clean_8's build: the
floorplan sets 7.56 and 10.80 um, and the partitions sit up to 72 nm off
that, on the routing tracks.

The sources of each figure and the checks behind the budget, loop and
size rows are described in `runs/targets.rst`, and the run in
`runs/clean_8_make_signoff.rst`.

## Closed and open

**Closed.**
- The project's own checks pass on both builds (run clean_8): the
  four-state reset, the gate probe, the kit comparison, the partition's
  floorplan targets, scan shift of all 24 chains, idle power, flat timing
  and the clock tree across the hierarchy, clock groups, IR drop added per
  rail, level targets, the epoch loop, port budgets, instance classes, the
  ECO estimate, the ECO build's checks, and both hand-offs. Every
  hold-side clock term is within its limit on both builds (table above).
- A core reset that meets a register access no longer repeats it or
  corrupts the core's state (`make reset-access`; `make
  reset-access-fault` shows the hub before the mend failing).
- A RETIRE or second COMMIT withheld behind a commit and abandoned by a
  register-port reset runs in full or not at all, and leaves the hub idle
  for the next access (`make port-reset`; `make port-reset-fault` shows
  its tests failing on hubs that keep the withheld request,
  `runs/port_reset_1.rst`).
- The kit-update ECO changed 202 of 22,468 partition instances (0.899%:
  195 flavor swaps, 7 drive buffers) and 240 of 22,155 top instances
  (1.083%: 238 flavor swaps, a hold buffer and a clock buffer), against
  a limit of under 6%, and left no withdrawn cell; outlines, pins and
  every signed-off cell stayed where they were.
- Hand-off views of both builds are written and read back (`HANDOFF
  PASS`; `doc/integration.rst`), with the mean clock arrival that the port
  budgets count from given in the integration notes (section 4).

**Open.**
- The top's slew and repair buffers miss the project's goal of at most
  2,650 (3,434 on run clean_8; row `sizes` in `signoff/pending`).
  Most come from the spine's command drivers: each bit leaves its pair
  register by an `INVx1` or `INVx2` that drives the spine pins of two
  partitions 68 to 158 um apart. A slew target by net length added
  buffers (run top_slew_1). Sizing those drivers before the pre-route
  repair (run top_slew_2) or at placement (run top_27) cut the buffers,
  but left a pin of the clock trunk over the slew limit after the route
  and moved the partition feed off balance, so neither is in the flow
  (`runs/top_27_spine_drivers.rst`).
- No release has been declared on the current RTL (above).
- The slew stage holds the registers that capture a partition output to
  12 ps after the register mean at SS, from a reading of their hold-side
  clock term as that offset plus 96 ps, measured on run core_reset_3. A
  layout whose partition reference moves against the top's mean needs that
  figure measured again; the clock tree check judges the result either
  way.
- The final stage's own report of both levels times the layout without
  its extraction (`runs/core_reset_3.rst`, section 8); sign-off and the
  ECO stages time the layout, this report does not.
- The slew stage's first route stops on DRT-1231 on every run of this
  layout (`pair_0_7_rsp_data[225]/SE`), and its second attempt routes;
  the cause of the missing access point is not known. The retry repeats
  the pattern of the ECO's route (`eco/route.tcl`) instead of sharing a
  procedure with it.
- The slew guard on hold flavor swaps sits in the top ECO's repair, not in
  the flavor swap procedure that both levels share, which would rebuild
  both levels (`runs/top_25_clock_terms.rst`).
- The IR-drop check feeds the grid from bump positions that the project
  assumed (one bump per rail on a 43.2 um grid); the chip's bump plan is
  not stated.
- The node memory has a typical timing view only, so every timing figure
  carries a 10% derate on it and is an estimate.
- On the ECO build the epoch loop is not measured by the project's own
  scripts; sign-off's slack check passed there.
- The top's mirroring step after the tree follows the text of the scripts
  that the stage sources (run mirror_1): a change to such a script can
  change the rebuilt top, which then needs its own sign-off and ECO run.
  The stage repeats byte for byte on unchanged scripts.
- The make files ask for six threads on the command line of the top's
  slew and final stages, but the common session script sets the thread
  count from `NUM_THREADS` (eight in runs clean_7 and clean_8), so the pin has
  no effect.
- The register-port reset bench runs on the RTL only, with `clk` at 1.2
  and 1.5 ns. At 909 ps none of its trials dropped a withheld request,
  and the sign-off testbench abandons none (`runs/port_reset_1.rst`).
- Never seen failing: the slew stage's stop on router markers (FLW-0122),
  the floorplan's partition-instance stop (FLW-0020) and the port
  budgets' stop on a clock without an arrival.
- Release 1.1's top, built on this machine, has a `4_cts.odb` other than
  run top_26's (run r11_grt_1), and run core_reset_1's partition differed
  from run part_18's with every sign-off figure equal; run clean_8's
  partition equals run part_18's byte for byte. The cause is not known.
- Mutants that survive: 1 of 30 at the partition, and 3 of 30 and 2 of 20
  control mutants at the top; each is argued in `runs/bench_1_mutants.rst`
  to change no port.

**RTL freeze.** The RTL was frozen at commit 3f82d9c, the RTL that both
releases were made from, and changed once since, at commit 93295e8, for
the core reset that `make reset-access-fault` shows. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit.

## Layout of the repository

| Folder        | Content                                                          |
|---------------|------------------------------------------------------------------|
| `rtl/`        | SystemVerilog RTL, one module per file                           |
| `tb/`         | self-checking testbench, macro and clock-gate models, `pending`  |
| `model/`      | reference model, case generator, Murphi protocol models          |
| `tests/`      | generated cases, own benches, planted faults                     |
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
(`scripts/four_state.sh`), the core reset swept over register accesses
and its run on the hub before the mend (`make reset-access`, `make
reset-access-fault`), the register-port reset over withheld requests and
its runs on three faulty hubs (`make port-reset`, `make
port-reset-fault`), the gate probe, the kit comparison, the partition
flow to placement with its own stop checks (`make ci-part`), the floorplan and scan target check of the
placed partition (`scripts/check_floorplan.sh`), `signoff run --early` on
the placed partition, the top's synthesis and `signoff run --early` on its
netlist. Misses stand in `signoff/pending`.

`make release` runs every level to GDS, both ECOs, all four sign-off runs
with their release bars, the own checks of both builds and the hand-off
(`scripts/signoff_all.sh`); `make signoff` is the same without the release
bars. Each takes about three and a half hours at eight threads (3 h 27 min
in run clean_7, 3 h 11 min in run clean_8). After a change that moves the
figures, `SIGNOFF_RECORD=1 make signoff` renews `runs/signoff.csv`, which
a release run then compares with. `make help` lists the other entry
points: each level's stages, the ECOs, the own checks and their planted
faults.
