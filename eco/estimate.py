#!/usr/bin/env python3
# ============================================================================
# estimate.py : cost of the kit update on the signed-off levels
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = {"part": ("acl_part", "constraints/acl_part.sdc"), "top": ("acl_top", "constraints/acl_top.sdc")}
CLOCK_SLEW_PS = 60.0
CHANGE_LIMIT_PCT = 6.0

# Timed states: the signed-off one, the raised capacitance alone, and the
# raised capacitance with the withdrawn instances swapped
STATES = (("signed-off", "stock", "stock", "signed"),
          ("raised", "raised", "stock", "signed"),
          ("swapped", "raised", "update", "swapped"))


class Failure(Exception):
    pass


def openroad(script, log, **variables):
    threads = os.environ.get("NUM_THREADS", "3")
    env = dict(os.environ, NUM_THREADS=threads, **variables)
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", str(ROOT / script)],
                              cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3600).returncode
    text = Path(log).read_text()
    error = re.search(r"^(\[ERROR.*|Error.*)$", text, re.M)
    if code != 0 or error:
        raise Failure(f"{script}: {error[1] if error else f'exit code {code}'} (see {log})")
    return time.time() - start


def records(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines()] if Path(path).exists() else []
    if not lines or lines[-1] != ["end"]:
        raise Failure(f"{path} is missing or unfinished")
    return lines[:-1]


# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
def liberty(out, update):
    """Per corner, the stock and the updated Liberty; the SEQ files with the
    clock gates' falling-only arcs made unconditional, as sign-off reads them."""
    libs = {}
    for source in ("stock", "update"):
        folder = out / "lib" / source
        folder.mkdir(parents=True, exist_ok=True)
        for corner in CORNERS:
            files = []
            for vt in ("RVT", "LVT", "SLVT"):
                for family, stamp in FAMILIES:
                    name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}.lib"
                    path = (KIT / "lib/NLDM" / name) if source == "stock" else (update / "lib" / name)
                    if source == "stock" and family != "SEQ":
                        path = path.with_name(name + ".gz")
                    if not path.exists():
                        raise Failure(f"Liberty missing: {path}")
                    if family == "SEQ":
                        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                              path.read_text())
                        if count == 0:
                            raise Failure(f"no clock-gate condition found in {path}")
                        path = folder / name
                        path.write_text(text)
                    files.append(path)
            files.append(KIT / "lib/NLDM/fakeram_256x128.lib")
            libs[source, corner] = files
    return libs


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------
def spef_totals(path):
    """Total capacitance and resistance of every net."""
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()
                nets[net] = [float(cap), 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    return nets


def compare_spef(stock, raised):
    before, after = spef_totals(stock), spef_totals(raised)
    if set(before) != set(after):
        raise Failure(f"{raised} and {stock} hold different nets")
    changed = [net for net in before if abs(after[net][1] - before[net][1]) > 1e-6 * max(1.0, before[net][1])]
    if changed:
        raise Failure(f"{raised}: resistance differs from {stock} on {len(changed)} nets, first {changed[0]}")
    ratios = [after[net][0] / before[net][0] for net in before if before[net][0] > 0]
    cap_before = sum(value[0] for value in before.values())
    cap_after = sum(value[0] for value in after.values())
    # A short net can gain more than 10% where the raised extraction lists a
    # coupling that the stock one leaves out, but none may gain less than 6%
    if min(ratios) < 1.06 - 1e-4 or not 1.06 <= cap_after / cap_before <= 1.10:
        raise Failure(f"{raised}: capacitance x{cap_after / cap_before:.4f} in all, x{min(ratios):.4f} on some net")
    above = sum(1 for ratio in ratios if ratio > 1.10 + 1e-4)
    return len(before), cap_before, cap_after, min(ratios), max(ratios), above


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="signed-off partition database")
    parser.add_argument("--top", required=True, help="signed-off top database")
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--kit-update", required=True, help="folder of the derived kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    update = Path(args.kit_update)
    databases = {"part": Path(args.part), "top": Path(args.top)}
    times = {}
    try:
        for path in list(databases.values()) + [update / "withdrawn.tsv", update / "rcx_patterns.rules"] + \
                [Path(args.views) / f"acl_part_{view}.lib" for view in VIEWS.values()]:
            if not path.exists():
                raise Failure(f"missing input: {path}")
        if out.exists():
            shutil.rmtree(out)
        for level in LEVELS:
            (out / level).mkdir(parents=True)

        start = time.time()
        libs = liberty(out, update)
        times["Liberty copies"] = time.time() - start

        # Parasitics with both rules, swaps in a scratch copy
        jobs = []
        for level in LEVELS:
            for rules, path in (("stock", KIT / "rcx_patterns.rules"), ("raised", update / "rcx_patterns.rules")):
                jobs.append((f"extract {level} {rules}", "eco/extract.tcl", out / level / f"extract_{rules}.log",
                             dict(ECO_EXTRACT_DB=str(databases[level]), ECO_EXTRACT_RULES=str(path),
                                  ECO_EXTRACT_SPEF=str(out / level / f"{rules}.spef"))))
            jobs.append((f"swap {level}", "eco/estimate_swap.tcl", out / level / "swap.log",
                         dict(ECO_SWAP_DB=str(databases[level]), ECO_SWAP_OUT=str(out / level / "swapped.odb"),
                              ECO_SWAP_RESULT=str(out / level / "swap.tsv"), ECO_WITHDRAWN=str(update / "withdrawn.tsv"))))
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {name: pool.submit(openroad, script, log, **variables) for name, script, log, variables in jobs}
            for name, future in futures.items():
                times[name] = future.result()

        spef = {level: compare_spef(out / level / "stock.spef", out / level / "raised.spef") for level in LEVELS}
        swaps = {level: records(out / level / "swap.tsv") for level in LEVELS}

        # One session a level, state, corner and mode, two at a time
        sessions = []
        for level, (design, sdc) in LEVELS.items():
            for state, rules, source, database in STATES:
                for corner in CORNERS:
                    files = list(libs[source, corner])
                    if level == "top":
                        files.append(Path(args.views) / f"acl_part_{VIEWS[corner]}.lib")
                    for mode in MODES:
                        key = (level, state, corner, mode)
                        result = out / level / f"{state}_{corner}_{mode}.tsv"
                        sessions.append((key, out / level / f"{state}_{corner}_{mode}.log", result, dict(
                            ECO_LIBS=" ".join(str(file) for file in files),
                            ECO_DB=str(databases[level] if database == "signed" else out / level / "swapped.odb"),
                            ECO_SPEF=str(out / level / f"{rules}.spef"), ECO_MODE=mode, ECO_CORNER=corner,
                            ECO_SDC=sdc, ECO_RESULT=str(result), ECO_CLOCK_SLEW_PS=str(CLOCK_SLEW_PS))))
        start = time.time()
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = [(key, result, pool.submit(openroad, "eco/estimate.tcl", log, **variables))
                       for key, log, result, variables in sessions]
            figures = {}
            for key, result, future in futures:
                future.result()
                figures[key] = {}
                for record in records(result):
                    figures[key].setdefault(record[0], []).append(record[1:])
        times["timing sessions"] = time.time() - start
    except (Failure, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"ESTIMATE FAIL: {error}")
        return 1

    report(databases, spef, swaps, figures, times)
    return 0


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def first(row, name, field=0):
    return row[name][0][field]


def report(databases, spef, swaps, figures, times):
    for level, (design, _) in LEVELS.items():
        nets, before, after, low, high, above = spef[level]
        counts = {record[1]: int(record[2]) for record in swaps[level] if record[0] == "instances"}
        rules = {record[1]: int(record[2]) for record in swaps[level] if record[0] == "rule"}
        withdrawn = [record for record in swaps[level] if record[0] == "withdrawn"]
        swapped = [record for record in swaps[level] if record[0] == "swap"]
        print(f"\n{design}: {databases[level]}")
        print(f"  instances: {counts['logic']} logic (counted), {counts['physical']} fill, decap and taps, "
              f"{counts['block']} macros and partitions")
        print(f"  wire capacitance: {before:.3f} pF stock, {after:.3f} pF raised (x{after / before:.4f}, per net "
              f"x{low:.4f} to x{high:.4f}, {above} nets over x1.10), resistance equal on all {nets} nets")
        print("  withdrawn instances by rule: " + ", ".join(f"{rule} {number}" for rule, number in rules.items()))
        print(f"  withdrawn instances swapped: {len(swapped)}"
              + "".join(f", {record[4]} {record[1]} ({record[2]})" for record in withdrawn))

        print(f"  {'state':10s} {'corner':6s} {'mode':5s} {'setup':>8} {'TNS':>8} {'hold':>8} {'fail S':>6} {'fail H':>6} "
              f"{'slew':>5} {'cap':>5} {'clk slew':>8} {'clk>60':>6} {'cells':>6} {'drivers':>7} {'unannot':>7}")
        for state, *_ in STATES:
            for corner in CORNERS:
                for mode in MODES:
                    row = figures[level, state, corner, mode]
                    print(f"  {state:10s} {corner:6s} {mode:5s} {float(first(row, 'setup_wns')):8.2f} "
                          f"{float(first(row, 'setup_tns')):8.2f} {float(first(row, 'hold_wns')):8.2f} "
                          f"{first(row, 'setup_failing'):>6} {first(row, 'hold_failing'):>6} {first(row, 'slew_violations'):>5} "
                          f"{first(row, 'cap_violations'):>5} {float(first(row, 'clock_slew')):8.2f} "
                          f"{first(row, 'clock_slew_drivers', 1):>6} {first(row, 'setup_path_cells'):>6} "
                          f"{first(row, 'electrical_drivers'):>7} {first(row, 'unannotated'):>7}")

        after_swaps = {(corner, mode): figures[level, "swapped", corner, mode] for corner in CORNERS for mode in MODES}
        for (corner, mode), row in after_swaps.items():
            ends = sorted(row.get("setup_end", []), key=lambda end: float(end[0]))
            if ends:
                print(f"  setup-failing endpoints after the swaps, {corner} {mode}: {len(ends)}, worst "
                      + ", ".join(f"{end[1]} {float(end[0]):.2f}" for end in ends[:5]))
        for mode in MODES:
            for driver, pins in figures[level, "swapped", "TT", mode].get("clock_slew_driver", []):
                print(f"  clock pins over {CLOCK_SLEW_PS:.0f} ps at TT {mode}: {pins} on the net of {driver}")

        # Changes the ECO needs after the swaps. Setup: at least one cell on
        # each failing endpoint's path, at most every cell on those paths.
        # Hold: a delay cell at each failing endpoint. A repair at each
        # driver over a slew or capacitance limit, and a larger clock driver
        # for each clock net over the clock slew limit at TT.
        def worst(name, corners=CORNERS):
            return max(int(first(after_swaps[corner, mode], name)) for corner in corners for mode in MODES)
        fixed = len(swapped) + worst("hold_failing") + worst("electrical_drivers") + worst("clock_slew_drivers", ("TT",))
        least = fixed + worst("setup_failing")
        most = fixed + worst("setup_path_cells")
        print(f"  ECO estimate: {len(swapped)} swaps, setup {worst('setup_failing')} to {worst('setup_path_cells')} cells, "
              f"{worst('hold_failing')} hold endpoints, {worst('electrical_drivers')} slew or capacitance drivers, "
              f"{worst('clock_slew_drivers', ('TT',))} clock drivers: {least} to {most} changed instances, "
              f"{100.0 * least / counts['logic']:.3f}% to {100.0 * most / counts['logic']:.3f}% of {counts['logic']} "
              f"(limit under {CHANGE_LIMIT_PCT:.0f}%)")
        print(f"ESTIMATE {design} {least} {most} {counts['logic']}")

    print("\nrun times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    print("ESTIMATE DONE")


if __name__ == "__main__":
    sys.exit(main())
