#!/usr/bin/env python3
# ============================================================================
# size_classes.py : instance classes of both levels, per stage
# ============================================================================
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIES = 8
CLASSES = [
    ("logic", "logic"),
    ("flop", "flops"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers and inverters"),
    ("hold", "hold delay cells"),
    ("port_buffer", "port buffers"),
    ("repair_buffer", "slew and repair buffers"),
    ("tie", "ties"),
]
CELLS = [key for key, _ in CLASSES]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# One session a database
# ----------------------------------------------------------------------------
def measure(odb, out):
    if not odb.exists():
        raise Failure(f"{odb} is missing")
    result = out / f"{odb.parent.name}.{odb.stem}.tsv"
    log = result.with_suffix(".log")
    result.unlink(missing_ok=True)
    env = dict(os.environ, SIZES_ODB=str(odb), SIZES_RESULT=str(result))
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(ROOT / "scripts/size_classes.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if code != 0 or "[ERROR" in text or "Error:" in text:
        raise Failure(f"openroad stopped on {odb} (exit {code}, see {log})")
    records = [line.split("\t") for line in result.read_text().splitlines()] if result.exists() else []
    if not records or records[-1] != ["end"]:
        raise Failure(f"unfinished result for {odb} ({result})")

    counts, areas, steps, total = {}, {}, {}, None
    for record in records:
        if record[0] == "class":
            counts[record[1]] = int(record[2])
            areas[record[1]] = float(record[3])
        elif record[0] == "step":
            steps[(record[1], record[2])] = int(record[3])
        elif record[0] == "instances":
            total = int(record[1])
    if total is None or sum(counts.values()) != total:
        raise Failure(f"{odb}: the classes hold {sum(counts.values())} of {total} instances")
    if counts.get("unknown"):
        names = [step for (kind, step) in steps if kind == "unknown"]
        raise Failure(f"{odb}: {counts['unknown']} instances of no known class, for example {', '.join(names[:5])}")
    return {"counts": counts, "areas": areas, "steps": steps, "file": odb}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def cells(data):
    return sum(data["counts"].get(key, 0) for key in CELLS)


def table(results, levels, stages):
    columns = [(level, stage) for level in levels for stage in stages]
    block = stages if levels == ["part", "top"] else []
    header = ["class"] + [f"{level} {stage}" for level, stage in columns] + [f"block {stage}" for stage in block]
    rows = []
    for key, label in CLASSES + [("macro", "macros"), ("physical", "taps, fill and other physical")]:
        row = [label]
        for level, stage in columns:
            row.append(results[level, stage]["counts"].get(key, 0))
        for stage in block:
            part = results["part", stage]["counts"].get(key, 0)
            top = results["top", stage]["counts"].get(key, 0)
            # The top's macros are the partitions themselves
            row.append(COPIES * part + (0 if key == "macro" else top))
        rows.append(row)
    total = ["standard cells without taps and fill"]
    total += [cells(results[column]) for column in columns]
    total += [COPIES * cells(results["part", stage]) + cells(results["top", stage]) for stage in block]
    rows.append(total)

    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if index == 0 else f"{cell:,}".rjust(widths[index])
                       if isinstance(cell, int) else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    return lines


def breakdown(results, levels, stages):
    lines = []
    for level in levels:
        for stage in stages:
            steps = results[level, stage]["steps"]
            text = ", ".join(f"{step} {number:,}" for (kind, step), number in sorted(steps.items())
                             if kind != "physical")
            lines.append(f"  {level} {stage}: {text}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", help="build folder of the partition")
    parser.add_argument("top", help="build folder of the top")
    parser.add_argument("--stages", nargs="+", default=["3_place", "6_final"])
    parser.add_argument("--levels", nargs="+", choices=["part", "top"], default=["part", "top"])
    parser.add_argument("--out", default=str(ROOT / "build/sizes"))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        jobs = {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            for level, folder in (("part", args.part), ("top", args.top)):
                if level not in args.levels:
                    continue
                for stage in args.stages:
                    jobs[level, stage] = pool.submit(measure, Path(folder).resolve() / f"{stage}.odb", out)
        results = {key: job.result() for key, job in jobs.items()}
    except Failure as problem:
        print(f"SIZES FAIL: {problem}")
        return 1

    for key in sorted(results):
        print(f"{key[0]} {key[1]}: {results[key]['file']}")
    print()
    lines = table(results, [level for level in ("part", "top") if level in args.levels], args.stages)
    print("\n".join(lines))
    print()
    print("Inserted cells by the step that named them:")
    print("\n".join(breakdown(results, [level for level in ("part", "top") if level in args.levels], args.stages)))
    (out / "sizes.txt").write_text("\n".join(lines) + "\n")
    print()
    print(f"SIZES DONE: {len(results)} databases, table in {out / 'sizes.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
