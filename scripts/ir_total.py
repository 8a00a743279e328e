#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static IR drop of both levels added per rail
# ============================================================================
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = Path(os.environ.get("HIER_LIB_DIR") or KIT)
CONFIGS = os.environ.get("IR_TOTAL_CONFIGS") or "signoff/acl_top.toml signoff/acl_part.toml"
LIMIT_PCT = 2.5
PARTITION = re.compile(r"^u_level(\d+)$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Supply voltage of the power corner
# ----------------------------------------------------------------------------
def power_corner():
    """The [power] corner of the top's configuration; sign-off's default is the typical one."""
    corner = "TT"
    for name in CONFIGS.split():
        settings = tomllib.loads((ROOT / name).read_text())
        given = settings.get("power", {}).get("corner")
        if given:
            corner = given
    return corner


def liberty_volts(corner):
    library = LIBERTY / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    if not library.exists():
        raise Failure(f"no Liberty for the power corner {corner} ({library})")
    match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", library.read_text())
    if not match:
        raise Failure(f"{library} states no nom_voltage")
    return float(match[1])


def report_volts(folder):
    """The supply that sign-off judged against, from its own drop in mV and in percent."""
    report = Path(folder) / "report.json"
    if not report.exists():
        raise Failure(f"{report} is missing")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{report} has no ir result (status {check.get('status') if check else 'absent'})")
    # A check's own figures are objects with a "value" (sign-off 1.6d); the
    # report's top-level figures are plain numbers
    figures = dict(data.get("figures", {}))
    for name, figure in check.get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    if "ir_drop_mv" not in figures or "ir_drop_pct" not in figures:
        raise Failure(f"{report} has no ir_drop_mv and ir_drop_pct figures")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    return 0.1 * float(figures["ir_drop_mv"]) / float(figures["ir_drop_pct"]), float(figures["ir_drop_mv"]), items


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------
def rows(path):
    if not path.exists():
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path} has the columns {reader.fieldnames}, not {sorted(needed)}")
        found = []
        for number, row in enumerate(reader, 2):
            try:
                found.append((row["Instance"].replace("\\", ""), float(row["Voltage"]), row["X location"], row["Y location"]))
            except (TypeError, ValueError):
                raise Failure(f"{path} line {number} cannot be read")
    if not found:
        raise Failure(f"{path} holds no voltages")
    return found


def drop(volts, supply, power):
    return supply - volts if power else volts


def rails(folder):
    files = sorted((Path(folder) / "ir").glob("*.voltage.csv"))
    if not files:
        raise Failure(f"{folder}/ir holds no voltage file")
    return {path.name.removesuffix(".voltage.csv"): path for path in files}


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} PART_OUT TOP_OUT")
        print("IR-TOTAL FAIL")
        return 1
    part, top = sys.argv[1:3]
    problems = []
    try:
        corner = power_corner()
        supply = liberty_volts(corner)
        limit_mv = LIMIT_PCT * supply * 10
        print(f"supply {supply:.3f} V at the power corner {corner} (Liberty nom_voltage), limit {LIMIT_PCT}% = {limit_mv:.2f} mV a rail")
        for name, folder in (("partition", part), ("top", top)):
            judged, worst_mv, items = report_volts(folder)
            print(f"  {name} sign-off: {worst_mv:.3f} mV worst, judged against {judged:.3f} V; " +
                  "; ".join(f"{key}: {text}" for key, text in sorted(items.items())))
            if abs(judged - supply) > 0.005 * supply:
                problems.append(f"the {name}'s sign-off judged its drop against {judged:.3f} V, not {supply:.3f} V")

        part_rails, top_rails = rails(part), rails(top)
        if set(part_rails) != set(top_rails):
            raise Failure(f"the levels have different rails: partition {sorted(part_rails)}, top {sorted(top_rails)}")
        kinds = set()
        print(f"\n  {'rail':5s} {'top at partition pins':>22} {'partition own':>14} {'total':>9} {'of supply':>10}")
        for rail in sorted(top_rails):
            top_rows = rows(top_rails[rail])
            part_rows = rows(part_rails[rail])
            power = max(volts for _, volts, _, _ in top_rows) > supply / 2
            kinds.add(power)
            at_pins = {}
            for instance, volts, x, y in top_rows:
                match = PARTITION.match(instance)
                if match:
                    value = drop(volts, supply, power)
                    if value > at_pins.get(instance, (-1,))[0]:
                        at_pins[instance] = (value, x, y)
            if sorted(at_pins) != [f"u_level{level}" for level in range(8)]:
                raise Failure(f"{top_rails[rail]} has supply pins of {sorted(at_pins)}, not of u_level0 to u_level7")
            own = max((drop(volts, supply, power), instance, x, y) for instance, volts, x, y in part_rows if instance)
            worst_instance = max(at_pins, key=lambda name: at_pins[name][0])
            top_mv = 1e3 * at_pins[worst_instance][0]
            own_mv = 1e3 * own[0]
            total_mv = top_mv + own_mv
            verdict = "PASS" if total_mv <= limit_mv else "FAIL"
            print(f"  {rail:5s} {top_mv:16.3f} mV {own_mv:11.3f} mV {total_mv:6.3f} mV {100 * total_mv / (1e3 * supply):8.3f} %  {verdict}")
            print(f"        top worst at {worst_instance} ({at_pins[worst_instance][1]}, {at_pins[worst_instance][2]}); "
                  f"partition worst at {own[1]} ({own[2]}, {own[3]})")
            print("        each copy: " + ", ".join(f"{name} {1e3 * at_pins[name][0] + own_mv:.3f}" for name in sorted(at_pins)))
            if verdict == "FAIL":
                problems.append(f"{rail} drops {total_mv:.3f} mV in all, over {limit_mv:.2f} mV")
        if kinds != {True, False}:
            raise Failure("the rails are not one power and one ground at least")
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("IR-TOTAL FAIL")
        return 1
    for problem in problems:
        print(f"fail: {problem}")
    print(f"IR-TOTAL {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
