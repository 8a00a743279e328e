#!/usr/bin/env python3
# ============================================================================
# timing.py : one level timed on the updated kit, every corner and mode
# ============================================================================
import argparse
import sys
import time
from pathlib import Path

from estimate import CLOCK_SLEW_PS, CORNERS, MODES, Failure, liberty, openroad, records

SDCS = {"part": "constraints/acl_part.sdc", "top": "constraints/acl_top.sdc"}
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
FIELDS = ("setup_wns", "setup_tns", "hold_wns", "setup_failing", "hold_failing", "slew_violations",
          "cap_violations", "clock_slew", "clock_slew_drivers", "unannotated")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="extracted with the raised rules")
    parser.add_argument("--kit-update", required=True, help="folder of the derived kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", choices=sorted(SDCS), default="part")
    parser.add_argument("--views", help="the top's partition views, acl_part_{slow,typical,fast}.lib")
    parser.add_argument("--judge", action="store_true", help="fail on any miss")
    args = parser.parse_args()
    out = Path(args.out)
    if (args.level == "top") != bool(args.views):
        parser.error("--views is given with --level top, and only then")
    out.mkdir(parents=True, exist_ok=True)

    # One session a corner and mode, one after the other, each read as
    # sign-off reads it
    start = time.time()
    rows = {}
    try:
        views = {corner: [Path(args.views) / f"acl_part_{VIEWS[corner]}.lib"] if args.views else []
                 for corner in CORNERS}
        for path in [Path(args.db), Path(args.spef)] + sum(views.values(), []):
            if not path.exists():
                raise Failure(f"missing input: {path}")
        libs = liberty(out, Path(args.kit_update))
        for corner in CORNERS:
            for mode in MODES:
                result = out / f"{corner}_{mode}.tsv"
                result.unlink(missing_ok=True)
                openroad("eco/estimate.tcl", out / f"{corner}_{mode}.log",
                         ECO_LIBS=" ".join(str(file) for file in libs["update", corner] + views[corner]),
                         ECO_DB=args.db, ECO_SPEF=args.spef, ECO_MODE=mode, ECO_CORNER=corner,
                         ECO_SDC=SDCS[args.level],
                         ECO_RESULT=str(result), ECO_CLOCK_SLEW_PS=str(CLOCK_SLEW_PS))
                figures = {}
                for record in records(result):
                    figures.setdefault(record[0], record[1:])
                rows[corner, mode] = [figures[field][0] for field in FIELDS]
    except (Failure, OSError, KeyError, IndexError) as error:
        print(f"TIMING FAIL: {error}")
        return 1

    header = ("corner", "mode") + FIELDS
    lines = ["\t".join(header)] + ["\t".join((corner, mode, *values)) for (corner, mode), values in rows.items()]
    (out / "summary.tsv").write_text("\n".join(lines) + "\n")
    print(f"{args.db} with {args.spef}, {time.time() - start:.0f} s")
    print(f"  {'corner':6s} {'mode':5s} {'setup':>8} {'TNS':>8} {'hold':>8} {'fail S':>6} {'fail H':>6} "
          f"{'slew':>5} {'cap':>5} {'clk slew':>8} {'clk>60':>6} {'unannot':>7}")
    for (corner, mode), values in rows.items():
        print(f"  {corner:6s} {mode:5s} " + " ".join(f"{value:>{width}}" for value, width in
                                                     zip(values, (8, 8, 8, 6, 6, 5, 5, 8, 6, 7))))

    misses = []
    for (corner, mode), values in rows.items():
        figures = dict(zip(FIELDS, values))
        if float(figures["setup_wns"]) < 0 or float(figures["hold_wns"]) < 0:
            misses.append(f"{corner} {mode}: setup {figures['setup_wns']} ps, hold {figures['hold_wns']} ps")
        # Unannotated drivers are listed but not judged: the tree builder's
        # dummy loads (clkload*) have no output net, 38 of them here
        if int(figures["slew_violations"]) or int(figures["cap_violations"]):
            misses.append(f"{corner} {mode}: {figures['slew_violations']} slew and {figures['cap_violations']} "
                          f"capacitance violations")
        if corner == "TT" and int(figures["clock_slew_drivers"]):
            misses.append(f"{corner} {mode}: clock slew {figures['clock_slew']} ps over {CLOCK_SLEW_PS:g} ps")
    for miss in misses:
        print(f"MISS  {miss}")
    if args.judge:
        print(f"TIMING {'FAIL' if misses else 'PASS'}")
        return 1 if misses else 0
    print("TIMING DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
