#!/usr/bin/env python3
# ============================================================================
# eco_check.py : changed instances and withdrawn cells of an ECO
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def instances(path):
    path = Path(path)
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is missing or unfinished")
    table = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 8:
            name, master, kind, x, y, orient, _ = fields[1:]
            table[name] = (master, kind, (int(x), int(y), orient))
        elif fields[0] != "net":
            raise Failure(f"{path}:{number}: unparsed line")
    return table


def withdrawn_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        cell, _, _, rules = line.split("\t")
        cells[cell] = rules
    if not cells:
        raise Failure(f"{path} lists no withdrawn cell")
    return cells


def flavor(master):
    match = FLAVOR.search(master)
    return match[1] if match else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="instance table of the frozen database")
    parser.add_argument("--eco", required=True, help="instance table of the ECO database")
    parser.add_argument("--withdrawn", required=True, help="withdrawn cells of the kit update")
    parser.add_argument("--limit-pct", type=float, default=6.0)
    args = parser.parse_args()
    try:
        start = instances(args.start)
        eco = instances(args.eco)
        withdrawn = withdrawn_cells(args.withdrawn)
    except (Failure, OSError, ValueError) as error:
        print(f"ECO-CHECK FAIL: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Changed logic instances
    # ------------------------------------------------------------------------
    # Fill, decap, taps and memories are not counted, whether they stay,
    # move or are placed again
    logic_start = {name for name, entry in start.items() if entry[1] == "logic"}
    logic_eco = {name for name, entry in eco.items() if entry[1] == "logic"}
    added = sorted(logic_eco - logic_start)
    removed = sorted(logic_start - logic_eco)
    swapped, resized, moved = [], [], []
    for name in sorted(logic_start & logic_eco):
        before, after = start[name][0], eco[name][0]
        if before != after:
            same_footprint = FLAVOR.sub("", before) == FLAVOR.sub("", after)
            (swapped if same_footprint else resized).append(name)
        if start[name][2] != eco[name][2]:
            moved.append(name)
    changed = len(added) + len(removed) + len(swapped) + len(resized)
    share = 100.0 * changed / len(logic_start)

    transitions = {}
    for name in swapped:
        key = f"{flavor(start[name][0])} to {flavor(eco[name][0])}"
        transitions[key] = transitions.get(key, 0) + 1

    print(f"logic instances: {len(logic_start)} in the start, {len(logic_eco)} after the ECO")
    print(f"  {'added':24s} {len(added):6d}")
    print(f"  {'removed':24s} {len(removed):6d}")
    print(f"  {'resized':24s} {len(resized):6d}")
    print(f"  {'flavor swaps':24s} {len(swapped):6d}" +
          "".join(f", {count} {key}" for key, count in sorted(transitions.items())))
    print(f"  {'changed':24s} {changed:6d}  {share:.3f}% (limit under {args.limit_pct:g}%, "
          f"at most {int((args.limit_pct * len(logic_start) - 1e-9) // 100)})")
    print(f"  {'moved, not counted':24s} {len(moved):6d}")
    for name in resized[:20] + added[:20] + removed[:20]:
        print(f"    {name}: {start.get(name, ('-',))[0]} to {eco.get(name, ('-',))[0]}")

    # ------------------------------------------------------------------------
    # Blocks and memories, which never move
    # ------------------------------------------------------------------------
    blocks_start = {name: entry for name, entry in start.items() if entry[1] == "block"}
    blocks_eco = {name: entry for name, entry in eco.items() if entry[1] == "block"}
    blocks_changed = sorted(name for name in blocks_start.keys() | blocks_eco.keys()
                            if blocks_start.get(name) != blocks_eco.get(name))
    print(f"blocks and memories: {len(blocks_start)} in the start, {len(blocks_changed)} moved, "
          f"swapped, added or removed")
    for name in blocks_changed[:20]:
        print(f"    {name}: {blocks_start.get(name, ('-',))} to {blocks_eco.get(name, ('-',))}")

    # ------------------------------------------------------------------------
    # Withdrawn cells
    # ------------------------------------------------------------------------
    found = sorted((name, entry[0]) for name, entry in eco.items() if entry[0] in withdrawn)
    print(f"withdrawn instances after the ECO: {len(found)}")
    for name, master in found[:20]:
        print(f"    {name}: {master} ({withdrawn[master]})")

    misses = []
    if share >= args.limit_pct:
        misses.append(f"changed instances: {changed} of {len(logic_start)}, {share:.3f}%, not under {args.limit_pct:g}%")
    if blocks_changed:
        misses.append(f"blocks and memories: {len(blocks_changed)} changed, first {blocks_changed[0]}")
    if found:
        misses.append(f"withdrawn cells: {len(found)} instances, first {found[0][0]} ({found[0][1]})")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"ECO-CHECK {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
