#!/usr/bin/env python3
# ============================================================================
# idle_power_judge.py : idle power figures, causes and verdict
# ============================================================================
import argparse
import collections
import csv
import re
import sys

CLOCK_GHZ = 1.0 / 0.909


def fail(reason):
    print(f"IDLE POWER FAIL: {reason}")
    sys.exit(1)


def load(out, level, run, unannotated_limit_pct):
    log = open(f"{out}/{level}/{run}.log").read()
    counts = {}
    for key in ("PINS", "CLOCK_PINS", "UNANNOTATED", "MACROS"):
        found = re.search(rf"^{key} (\d+)$", log, re.M)
        if not found:
            fail(f"{level} {run}: no {key} line in {out}/{level}/{run}.log")
        counts[key] = int(found[1])
    missing = re.search(r"^NO_LIBERTY (\d+)(.*)$", log, re.M)
    if not missing or int(missing[1]):
        fail(f"{level} {run}: cells without Liberty at TT{missing[2] if missing else ''}")
    if re.search(r"^\[ERROR|^Error", log, re.M):
        fail(f"{level} {run}: tool error in {out}/{level}/{run}.log")
    if counts["PINS"] == 0:
        fail(f"{level} {run}: no standard-cell pin")
    share = 100.0 * counts["UNANNOTATED"] / counts["PINS"]
    if share > unannotated_limit_pct:
        fail(f"{level} {run}: {share:.2f}% of {counts['PINS']} pins have no simulated activity "
             f"(limit {unannotated_limit_pct}%), see {out}/{level}/{run}.unannotated")
    rows = list(csv.DictReader(open(f"{out}/{level}/{run}.tsv"), delimiter="\t"))
    if not rows:
        fail(f"{level} {run}: empty instance table")
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_density"):
            row[key] = float(row[key])
    return {"rows": rows, "pins": counts["PINS"], "unannotated": share, "macros": counts["MACROS"],
            "clock_pins": counts["CLOCK_PINS"]}


def idle_gates(out, level):
    """Clock gates of a level whose gated clock has edges in the idle window."""
    try:
        gates = [line.split() for line in open(f"{out}/{level}/gates.txt") if line.strip()]
    except OSError:
        fail(f"{level}: no clock gate list {out}/{level}/gates.txt")
    if not gates or any(len(words) != 2 for words in gates):
        fail(f"{level}: empty or unreadable clock gate list {out}/{level}/gates.txt")
    activity = {}
    pattern = re.compile(r"^set \{activity\((.*)\)\} \{(\S+) (\S+)\}$")
    for line in open(f"{out}/{level}/idle.activity.tcl"):
        if line.startswith("#") or not line.strip():
            continue
        found = pattern.match(line.rstrip("\n"))
        if not found:
            fail(f"{level}: unparsed activity line {line.strip()!r}")
        activity[found[1]] = (float(found[2]), float(found[3]))
    open_gates = []
    for instance, net in gates:
        if net not in activity:
            fail(f"{level}: no idle activity for {net}, the gated clock of {instance}")
        if activity[net][0] > 0:
            open_gates.append((instance, net, activity[net][0]))
    return len(gates), open_gates


def total(data, key="total_w", group=None):
    return sum(row[key] for row in data["rows"] if group is None or row["group"] == group)


def milliwatts(watts):
    return f"{watts * 1e3:9.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--unannotated-limit-pct", type=float, required=True)
    parser.add_argument("--part-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--fault", default="")
    parser.add_argument("--level", type=int, required=True)
    parser.add_argument("--idle-window", nargs=2, type=float, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    args = parser.parse_args()

    data = {(level, run): load(args.out, level, run, args.unannotated_limit_pct)
            for level in ("part", "top") for run in ("workload", "idle")}
    part_full, part_idle = total(data["part", "workload"]), total(data["part", "idle"])
    top_full, top_idle = total(data["top", "workload"]), total(data["top", "idle"])
    for (level, run), item in data.items():
        if total(item) <= 0:
            fail(f"{level} {run}: no power")
    block_full = top_full + 8 * part_full
    block_idle = top_idle + 8 * part_idle
    ratios = {"part": 100 * part_idle / part_full, "top": 100 * top_idle / top_full,
              "block": 100 * block_idle / block_full}

    lines = []
    say = lines.append
    say("Standard-cell power at TT (0.7 V, 25 C), macros left out of both figures")
    say(f"  partition database {args.part_odb} (sha1), instance u_level{args.level}")
    say(f"  top database       {args.top_odb} (sha1), the top's own cells")
    if args.fault:
        say(f"  planted fault      {args.fault}")
    say(f"  idle window        {args.idle_window[0]:.3f} to {args.idle_window[1]:.3f} ns of the idle run")
    say("")
    say(f"{'':22s}{'full load mW':>14s}{'idle mW':>11s}{'ratio':>9s}")
    say(f"{f'partition (level {args.level})':22s}{milliwatts(part_full):>14s}{milliwatts(part_idle):>11s}{ratios['part']:8.2f}%")
    say(f"{'top own cells':22s}{milliwatts(top_full):>14s}{milliwatts(top_idle):>11s}{ratios['top']:8.2f}%")
    say(f"{'block, top + 8 levels':22s}{milliwatts(block_full):>14s}{milliwatts(block_idle):>11s}{ratios['block']:8.2f}%")
    say("")
    say("Activity from simulation, share of standard-cell pins annotated:")
    for (level, run), item in data.items():
        say(f"  {level:5s} {run:9s} {100 - item['unannotated']:7.2f}% of {item['pins']} pins "
            f"({item['clock_pins']} on the clock ports at the SDC's period), {item['macros']} macros left out")

    # Where the idle power goes
    for level in ("part", "top"):
        idle = data[level, "idle"]
        full = data[level, "workload"]
        say("")
        say(f"Idle breakdown, {'partition' if level == 'part' else 'top'} (mW, share of its idle power):")
        idle_total = total(idle)
        for kind in ("internal_w", "switching_w", "leakage_w"):
            say(f"  {kind[:-2]:14s}{milliwatts(total(idle, kind))}  {100 * total(idle, kind) / idle_total:5.1f}%")
        for group in ("sequential", "gate", "clock", "combinational"):
            watts = total(idle, group=group)
            count = sum(1 for row in idle["rows"] if row["group"] == group)
            say(f"  {group:14s}{milliwatts(watts)}  {100 * watts / idle_total:5.1f}%  {count} cells, "
                f"full load {milliwatts(total(full, group=group)).strip()} mW")
        flops = [row for row in idle["rows"] if row["group"] == "sequential"]
        clocked = [row for row in flops if row["clock_density"] > 0.5 * CLOCK_GHZ * 1e9]
        say(f"  flops clocked on every idle edge: {len(clocked)} of {len(flops)}, "
            f"{milliwatts(sum(row['total_w'] for row in clocked)).strip()} mW")
        say("  largest idle cells:")
        for row in sorted(idle["rows"], key=lambda row: -row["total_w"])[:8]:
            say(f"    {row['instance']:44s} {row['cell']:24s} {row['total_w'] * 1e6:8.2f} uW")

    # Every clock gate closed: a root gate held open costs less than the
    # limit while the stage gates below it work, so the ratio alone misses it
    say("")
    say("Clock gates passing edges in the idle window (each must pass none):")
    open_count = {}
    for level in ("part", "top"):
        count, open_gates = idle_gates(args.out, level)
        open_count[level] = len(open_gates)
        say(f"  {'partition' if level == 'part' else 'top':10s}{len(open_gates)} of {count}")
        for instance, net, density in open_gates:
            say(f"    {instance:44s} {net:24s} {density / 1e6:9.1f} edges/us")

    passed = (ratios["part"] <= args.limit_pct and ratios["block"] <= args.limit_pct
              and not open_count["part"] and not open_count["top"])
    say("")
    say(f"The other levels were simulated as RTL; the block figure counts level {args.level} eight times.")
    say(f"Time taken: {args.seconds} s")
    say(f"Limit: idle at most {args.limit_pct:g}% of full load, for the partition and the block; "
        f"no clock gate open in idle")
    say(f"IDLE POWER {'PASS' if passed else 'FAIL'}: partition {ratios['part']:.2f}%, "
        f"block {ratios['block']:.2f}% (top alone {ratios['top']:.2f}%), "
        f"gates open in idle {open_count['part']} partition, {open_count['top']} top")
    text = "\n".join(lines)
    print(text)
    open(f"{args.out}/summary.txt", "w").write(text + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
