#!/usr/bin/env python3
# ============================================================================
# clock_groups.py : clk arrival per register group across both levels
# ============================================================================
import argparse
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Failure(Exception):
    pass


# Unit rules of the top's floorplan, read from the region script itself
def unit_rules():
    text = (ROOT / "flow/top/regions.tcl").read_text()
    block = re.search(r"set unit_rules \{(.*?)\n\}", text, re.S)
    if not block:
        raise Failure("no unit_rules in flow/top/regions.tcl")
    rules = []
    for unit, patterns in re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1)):
        rules.append((unit, [re.compile(pattern) for pattern in patterns.split()]))
    if len(rules) < 8:
        raise Failure(f"{len(rules)} units read from flow/top/regions.tcl")
    return rules


def unit_of(name, rules):
    for unit, patterns in rules:
        if any(pattern.search(name) for pattern in patterns):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of the clock-tree check (SS.tsv, FF.tsv)")
    args = parser.parse_args()
    try:
        rules = unit_rules()
        for corner in ("SS", "FF"):
            path = Path(args.folder) / f"{corner}.tsv"
            if not path.exists():
                raise Failure(f"{path} is missing")
            groups = {}
            for line in path.read_text().splitlines():
                record = line.split("\t")
                if record[0] != "sink":
                    continue
                if len(record) != 6:
                    raise Failure(f"{path}: unparsed sink line: {line}")
                level, late, name = record[1], float(record[4]), record[5]
                if level == "top":
                    key = unit_of(name.replace("\\", ""), rules)
                else:
                    key = f"u_level{level}"
                groups.setdefault(key, []).append(late)
            if not any(key.startswith("u_level") for key in groups) or len(groups) < 9:
                raise Failure(f"{path}: {len(groups)} groups")
            print(f"clk at {corner}, latest rising arrival, ps")
            print(f"  {'group':10s} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}")
            for key in sorted(groups, key=lambda key: (key.startswith("u_level"), key)):
                values = groups[key]
                print(f"  {key:10s} {len(values):6d} {min(values):8.1f} {statistics.mean(values):8.1f} "
                      f"{max(values):8.1f} {max(values) - min(values):8.1f}")
            top = [value for key, values in groups.items() if not key.startswith("u_level") for value in values]
            print(f"  {'top':10s} {len(top):6d} {min(top):8.1f} {statistics.mean(top):8.1f} "
                  f"{max(top):8.1f} {max(top) - min(top):8.1f}")
    except (Failure, ValueError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
