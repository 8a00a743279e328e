#!/usr/bin/env python3
# ============================================================================
# slew_buffer_nets.py : buffered nets of one stage by cause
# ============================================================================
import argparse
import re
import statistics
import sys
from collections import defaultdict

KINDS = {"top_register", "pair_register", "hold_cell", "port_buffer", "repair_buffer",
         "logic", "partition_output", "input_port"}
BINS = [(0, 25), (25, 50), (50, 100), (100, 150), (150, 200), (200, 1e9)]
LAYER_GROUPS = [("M1-M3", {"M1", "M2", "M3"}), ("M4-M5", {"M4", "M5"}), ("M6-M7", {"M6", "M7"})]
FIELDS = 16


class Failure(Exception):
    pass


def read(path):
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != FIELDS or fields[2] not in KINDS:
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()}")
            try:
                layers = {} if fields[15] == "none" else {
                    layer: float(length) for layer, length in
                    (item.split("=") for item in fields[15].split(","))}
                nets.append({
                    "net": fields[0], "buffers": int(fields[1]), "kind": fields[2],
                    "driver": fields[3], "cell": fields[4], "cell_after": fields[5],
                    "hpwl": float(fields[7]), "sp": int(fields[8]), "in": int(fields[9]),
                    "part": int(fields[10]), "cells": int(fields[11]), "ports": int(fields[12]),
                    "partitions": int(fields[13]), "slew": float(fields[14]), "layers": layers})
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse: {line.rstrip()}")
    if not nets:
        raise Failure(f"{path}: no buffered net")
    return nets


# Bus name with its bit and pair indices folded (pair_1_6_cmd_data[3] to
# pair_*_cmd_data), and the tool's own net names in one group each
def family(net):
    name = re.sub(r"\\?\[[0-9]+\\?\]", "", net)
    name = re.sub(r"^pair_[0-9]+_[0-9]+_", "pair_*_", name)
    if re.fullmatch(r"_[0-9]+_", name):
        return "(synthesis net)"
    if re.fullmatch(r"net[0-9]+", name):
        return "(repair net)"
    return name


def loads(net):
    parts = [label for label, key in (("sp", "sp"), ("in", "in"), ("part", "part"),
                                      ("cell", "cells"), ("port", "ports")) if net[key]]
    return "+".join(parts)


def main_group(layers):
    totals = {group: sum(length for layer, length in layers.items() if layer in members)
              for group, members in LAYER_GROUPS}
    return max(totals, key=totals.get) if any(totals.values()) else "none"


def length_bin(hpwl):
    for low, high in BINS:
        if low <= hpwl < high:
            return f"{low:g}-{high:g} um" if high < 1e9 else f"from {low:g} um"
    raise Failure(f"half perimeter {hpwl} in no bin")


def table(title, nets, key, top):
    groups = defaultdict(lambda: [0, 0])
    for net in nets:
        group = groups[key(net)]
        group[0] += 1
        group[1] += net["buffers"]
    total = sum(net["buffers"] for net in nets)
    print(f"\n{title}")
    print(f"  {'':40} {'nets':>6} {'buffers':>8} {'share':>6}")
    rows = sorted(groups.items(), key=lambda item: -item[1][1])
    for label, (count, buffers) in rows[:top]:
        print(f"  {label:40} {count:6d} {buffers:8d} {100 * buffers / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Buffered nets of one stage by cause")
    parser.add_argument("table", help="file written by slew_buffer_nets.tcl")
    parser.add_argument("--top", type=int, default=12, help="rows per table")
    args = parser.parse_args()
    try:
        nets = read(args.table)
        total = sum(net["buffers"] for net in nets)
        print(f"{total} buffers in {len(nets)} nets")
        table("by driver kind", nets, lambda net: net["kind"], args.top)
        table("by driver cell", nets, lambda net: f"{net['kind']} {net['cell']}", args.top)
        table("by driver cell, before and after the stage", nets,
              lambda net: f"{net['cell']} > {net['cell_after']}", args.top)
        table("by net family", nets, lambda net: f"{net['kind']} {family(net['net'])}", args.top)
        table("by loads", nets, lambda net: f"{loads(net)}, {net['partitions']} partitions", args.top)
        table("by half perimeter", nets, lambda net: length_bin(net["hpwl"]), args.top)
        table("by layer group holding most of the route", nets,
              lambda net: main_group(net["layers"]), args.top)
        slews = sorted(net["slew"] for net in nets)
        print(f"\nworst input slew before the stage: median {statistics.median(slews):.1f} ps, "
              f"p90 {slews[int(0.9 * (len(slews) - 1))]:.1f} ps, max {slews[-1]:.1f} ps")
    except (Failure, OSError) as problem:
        sys.exit(f"slew_buffer_nets: {problem}")


if __name__ == "__main__":
    main()
