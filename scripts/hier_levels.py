#!/usr/bin/env python3
# ============================================================================
# hier_levels.py : SLVT share, SLVT flops and routing layers of both levels
# ============================================================================
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
COPIES = 8
SIGNAL_LAYERS = {"part": {f"M{level}" for level in range(1, 7)}, "top": {f"M{level}" for level in range(1, 8)}}
SUPPLY_LAYERS_TOP = {"M8", "M9"}
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Failure(Exception):
    pass


def read(path):
    records = [line.split("\t") for line in Path(path).read_text().splitlines()] if Path(path).exists() else []
    if not records or records[-1] != ["end"]:
        raise Failure(f"{path} is missing or unfinished")
    return records


def flavours(records, level):
    counted = {"SL": 0, "L": 0, "R": 0}
    left_out = 0
    blocks = {}
    unknown = []
    sequential = 0
    slvt_sequential = {}
    for record in records:
        if record[0] != "master":
            continue
        if len(record) != 5 or record[3] not in ("0", "1"):
            raise Failure(f"{level}: cannot read the line {record}")
        _, master, kind, flag, number = record
        number = int(number)
        if flag == "1" and kind != "BLOCK":
            sequential += number
            if master.endswith("_ASAP7_75t_SL"):
                slvt_sequential[master] = number
        if kind == "BLOCK":
            blocks[master] = blocks.get(master, 0) + number
        elif LEFT_OUT.match(master) or kind in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            left_out += number
        elif match := FLAVOUR.search(master):
            counted[match[1]] += number
        else:
            unknown.append(master)
    if unknown:
        raise Failure(f"{level}: masters of no known flavour: {', '.join(sorted(unknown)[:5])}")
    if sequential == 0:
        raise Failure(f"{level}: no instance of a sequential master, so the database carries no Liberty flags")
    return counted, left_out, blocks, slvt_sequential


def share(counted):
    total = sum(counted.values())
    return 100.0 * counted["SL"] / total if total else float("nan")


def main():
    part_file, top_file = sys.argv[1:3]
    problems = []
    try:
        levels = {"part": read(part_file), "top": read(top_file)}
        counts = {}
        print("SLVT share by instance count (taps, fill and decap left out, macros and partitions not counted)")
        print(f"  {'level':10s} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'left out':>9} {'SLVT %':>7}")
        slvt_sequential = {}
        for level in ("part", "top"):
            counted, left_out, blocks, slvt_sequential[level] = flavours(levels[level], level)
            counts[level] = (counted, blocks)
            name = {"part": "acl_part", "top": "acl_top"}[level]
            print(f"  {name:10s} {counted['SL']:7d} {counted['L']:7d} {counted['R']:7d} {left_out:9d} {share(counted):7.2f}")
        copies = counts["top"][1].get("acl_part", 0)
        if copies != COPIES:
            raise Failure(f"the top holds {copies} partitions, not {COPIES}")
        whole = {flavour: counts["top"][0][flavour] + copies * counts["part"][0][flavour] for flavour in ("SL", "L", "R")}
        print(f"  {'whole':10s} {whole['SL']:7d} {whole['L']:7d} {whole['R']:7d} {'':9s} {share(whole):7.2f}   (top + {copies} x partition)")
        for name, counted in (("acl_part", counts["part"][0]), ("acl_top", counts["top"][0]), ("whole block", whole)):
            if not share(counted) <= SLVT_LIMIT_PCT:
                problems.append(f"SLVT share of {name} is {share(counted):.2f}%, over {SLVT_LIMIT_PCT:.0f}%")

        print("\nSLVT flops and latches (the kit update withdraws them)")
        for level in ("part", "top"):
            name = {"part": "acl_part", "top": "acl_top"}[level]
            cells = slvt_sequential[level]
            listed = ", ".join(f"{master} {number}" for master, number in sorted(cells.items()))
            print(f"  {name:10s} {sum(cells.values())}" + (f" ({listed})" if cells else ""))
            if cells:
                problems.append(f"{name} has {sum(cells.values())} SLVT sequential cells")

        print("\nsignal routing layers (nets with wires on each layer)")
        for level in ("part", "top"):
            records = levels[level]
            routed = next((int(record[1]) for record in records if record[0] == "routed_nets"), None)
            if routed is None:
                raise Failure(f"{level}: no count of routed nets")
            used = {record[1]: int(record[2]) for record in records if record[0] == "signal_layer"}
            ports = {record[1]: int(record[2]) for record in records if record[0] == "port_layer"}
            name = {"part": "acl_part", "top": "acl_top"}[level]
            print(f"  {name:10s} {routed} routed nets: " + ", ".join(f"{layer} {used[layer]}" for layer in sorted(used, key=lambda text: int(text[1:]))))
            print(f"  {'':10s} port pins: " + ", ".join(f"{layer} {ports[layer]}" for layer in sorted(ports, key=lambda text: int(text[1:]))))
            if routed == 0:
                problems.append(f"{name} has no routed signal net, so its layers cannot be judged")
                continue
            outside = sorted((set(used) | set(ports)) - SIGNAL_LAYERS[level])
            if outside:
                problems.append(f"{name} has signal wires or pins on {', '.join(outside)}")

        print("\nsupply strap layers of the top")
        supplies = {}
        for record in levels["top"]:
            if record[0] == "supply_layer":
                supplies.setdefault(record[1], set()).add(record[2])
        if not supplies:
            raise Failure("the top has no supply straps")
        for net, layers in sorted(supplies.items()):
            print(f"  {net:10s} {', '.join(sorted(layers, key=lambda text: int(text[1:])))}")
            if missing := SUPPLY_LAYERS_TOP - layers:
                problems.append(f"the top's {net} has no straps on {', '.join(sorted(missing))}")
    except (Failure, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("LEVEL-TARGETS FAIL")
        return 1
    for problem in problems:
        print(f"fail: {problem}")
    print(f"LEVEL-TARGETS {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
