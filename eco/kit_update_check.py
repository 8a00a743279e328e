#!/usr/bin/env python3
# ============================================================================
# kit_update_check.py : derived kit against the installed one
# ============================================================================
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARIES = [(family, stamp, vt, corner)
             for family, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"),
                                   ("SIMPLE", "211120"))
             for vt in ("LVT", "RVT", "SLVT") for corner in ("SS", "TT", "FF")]
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<drive>[0-9p]+[A-Za-z]*)_ASAP7_75t_(?P<flavor>SL|L|R)$")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
WIRE_RC_FACTOR = 1.10
TOLERANCE = 1e-6


def cap_factor(layer):
    return 1.10 if layer <= 3 else 1.06 if layer <= 7 else 1.00


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        if len(self.misses) < 40:
            print(f"MISS  {text}")
        self.misses.append(text)


# ----------------------------------------------------------------------------
# Liberty, cell by cell
# ----------------------------------------------------------------------------
def withdrawn_by_rule(name, block):
    match = CELL_NAME.match(name)
    if not match:
        return False
    function, drive, flavor = match["function"], match["drive"], match["flavor"]
    three_high = re.fullmatch(r"(AOI|OAI)\d+", function) and function[3] == "3"
    flop = flavor == "SL" and re.search(r"\bff\s*\(", block)
    return drive == "p33" or bool(three_high) or bool(flop)


def cells(path):
    """Head text, {cell: text} and the text after the cells of one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        lines = handle.readlines()
    found = {}
    head, between, groups = [], [], []
    depth = 0
    name = None
    for line in lines:
        match = LIBERTY_CELL.match(line) if depth == 1 else None
        if match:
            name = match[1]
            found[name] = []
            if "".join(between).strip():
                groups.append("".join(between))
            between = []
        if name is not None:
            found[name].append(line)
        elif found:
            between.append(line)
        else:
            head.append(line)
        depth += line.count("{") - line.count("}")
        if name is not None and depth == 1:
            name = None
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    groups.append("".join(between))
    return "".join(head), {cell: "".join(text) for cell, text in found.items()}, groups


def check_liberty(kit, derived, report):
    counted = {"kept": 0, "withdrawn": 0}
    withdrawn_names = set()
    for family, stamp, vt, corner in LIBRARIES:
        name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}.lib"
        installed_path = kit / "lib/NLDM" / name
        if not installed_path.exists():
            installed_path = installed_path.with_name(name + ".gz")
        derived_path = derived / "lib" / name
        if not derived_path.exists():
            report.miss(f"{name}: no derived file")
            continue
        head, installed, tail = cells(installed_path)
        derived_head, derived_cells, derived_tail = cells(derived_path)
        if re.sub(r"\A/\* Derived by [^\n]*\*/\n", "", derived_head) != head or derived_tail != tail:
            report.miss(f"{name}: the library header or its end differs")
        for cell, text in installed.items():
            if withdrawn_by_rule(cell, text):
                withdrawn_names.add(cell)
                counted["withdrawn"] += 1
                if cell in derived_cells:
                    report.miss(f"{name}: withdrawn cell {cell} left in")
            elif cell not in derived_cells:
                report.miss(f"{name}: cell {cell} lost")
            else:
                counted["kept"] += 1
                if derived_cells[cell] != text:
                    report.miss(f"{name}: cell {cell} differs from the installed one")
        for cell in derived_cells:
            if cell not in installed:
                report.miss(f"{name}: cell {cell} is not in the installed file")
    print(f"Liberty: {len(LIBRARIES)} files, {counted['kept']} cells kept unchanged and {counted['withdrawn']} withdrawn "
          f"over all corners ({len(withdrawn_names)} cell names)")
    return withdrawn_names


# ----------------------------------------------------------------------------
# Extraction rules, row by row
# ----------------------------------------------------------------------------
def ratio(derived, installed):
    if installed == 0:
        return 1.0 if derived == 0 else float("inf")
    return derived / installed


def tables(text):
    """Each table of the rules as (its heading, its rows), and the text after the last."""
    blocks = text.split("END DIST")
    found = []
    for block in blocks[:-1]:
        head, _, body = block.partition("DIST count")
        lines = body.splitlines()
        found.append((head + "DIST count" + lines[0], [line.split() for line in lines[1:] if line.strip()]))
    return found, blocks[-1]


def check_rules(kit, derived, report):
    derived_path = derived / "rcx_patterns.rules"
    if not derived_path.exists():
        report.miss("rcx_patterns.rules: no derived file")
        return
    installed, installed_end = tables((kit / "rcx_patterns.rules").read_text())
    changed, changed_end = tables(derived_path.read_text())
    if len(installed) != len(changed) or installed_end != changed_end:
        report.miss(f"rcx_patterns.rules: {len(changed)} tables, the installed file has {len(installed)}")
        return
    layers = {}
    for (heading, rows), (new_heading, new_rows) in zip(installed, changed):
        names = re.findall(r"^Metal (\d+) (\w+).*$", heading, re.M)
        title = re.findall(r"^Metal .*$", heading, re.M)[-1] if names else "?"
        if heading != new_heading or not names or len(rows) != len(new_rows):
            report.miss(f"rcx_patterns.rules: table {title} differs outside its rows")
            continue
        layer, kind = int(names[-1][0]), names[-1][1]
        expected = 1.0 if kind == "RESOVER" else cap_factor(layer)
        entry = layers.setdefault(layer, {"rows": 0, "low": float("inf"), "high": 0.0, "res": 0})
        for index, (old, new) in enumerate(zip(rows, new_rows), 1):
            where = f"rcx_patterns.rules: {title}, row {index}"
            try:
                old_values, new_values = [float(field) for field in old], [float(field) for field in new]
            except ValueError:
                report.miss(f"{where}: cannot parse {' '.join(new)}")
                continue
            if len(old_values) != 4 or len(new_values) != 4:
                report.miss(f"{where}: not four fields")
                continue
            entry["rows"] += 1
            if old_values[0] != new_values[0] or old_values[3] != new_values[3]:
                entry["res"] += 1
                report.miss(f"{where}: spacing or resistance changed on M{layer}")
            # RESOVER rows hold widths and spacings, not capacitance
            if kind == "RESOVER":
                if old_values != new_values:
                    report.miss(f"{where}: M{layer} RESOVER row changed")
                continue
            for column in (1, 2):
                if old_values[column] == 0 and new_values[column] == 0:
                    continue
                value = ratio(new_values[column], old_values[column])
                entry["low"], entry["high"] = min(entry["low"], value), max(entry["high"], value)
                if abs(value - expected) > TOLERANCE:
                    report.miss(f"{where}: M{layer} capacitance x{value:.6f}, not x{expected:.2f}")
    print("extraction rules, capacitance of the derived over the installed rows")
    print(f"  {'layer':5s} {'rows':>5} {'expected':>9} {'lowest':>9} {'highest':>9} {'R changed':>10}")
    for layer in sorted(layers):
        entry = layers[layer]
        low, high = (f"{entry['low']:9.6f}", f"{entry['high']:9.6f}") if entry["high"] else ("-", "-")
        print(f"  M{layer:<4d} {entry['rows']:5d} {cap_factor(layer):9.4f} {low:>9} {high:>9} {entry['res']:10d}")
    for layer in range(1, 8):
        if layers.get(layer, {}).get("high", 0) == 0:
            report.miss(f"rcx_patterns.rules: no capacitance row compared on M{layer}")


# ----------------------------------------------------------------------------
# set_layer_rc and set_wire_rc, layer by layer
# ----------------------------------------------------------------------------
def rc_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else dict(zip(words[2::2], words[3::2]))
        key = options.get("-layer") or options.get("-via") if words[0] == "set_layer_rc" else words[1]
        settings[key] = (float(options["-resistance"]), float(options.get("-capacitance", 0)))
    return settings


def check_rc(kit, derived, report):
    if not (derived / "setRC.tcl").exists():
        report.miss("setRC.tcl: no derived file")
        return
    installed = rc_settings(kit / "setRC.tcl")
    changed = rc_settings(derived / "setRC.tcl")
    if set(installed) != set(changed):
        report.miss(f"setRC.tcl: layers {sorted(changed)} against {sorted(installed)}")
    print("estimate settings (setRC.tcl)")
    print(f"  {'layer':8s} {'expected':>9} {'capacitance':>12} {'R changed':>10}")
    for key in sorted(installed):
        if key not in changed:
            continue
        (old_res, old_cap), (new_res, new_cap) = installed[key], changed[key]
        if key.startswith("-"):
            expected = WIRE_RC_FACTOR
        elif key.startswith("M"):
            expected = cap_factor(int(key[1:]))
        else:
            expected = 1.0
        value = ratio(new_cap, old_cap)
        resistance_changed = old_res != new_res
        print(f"  {key.lstrip('-'):8s} {expected:9.4f} {value:12.6f} {'yes' if resistance_changed else 'no':>10}")
        if abs(value - expected) > TOLERANCE:
            report.miss(f"setRC.tcl: {key} capacitance x{value:.6f}, not x{expected:.2f}")
        if resistance_changed:
            report.miss(f"setRC.tcl: {key} resistance changed")


# ----------------------------------------------------------------------------
# Dont-use list
# ----------------------------------------------------------------------------
def check_dont_use(derived, withdrawn, report):
    script = "source flow/common/kit.tcl\nputs [join $dont_use_cells \\n]\n"
    stock = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT).stdout.split()
    path = derived / "dont_use.tcl"
    if not stock or not path.exists():
        report.miss("dont_use.tcl: the stock list or the derived file cannot be read")
        return
    listed = subprocess.run(["tclsh"], input=f"source {path.resolve()}\nputs [join $dont_use_cells \\n]\n", text=True,
                            capture_output=True).stdout.split()
    if listed[:len(stock)] != stock:
        report.miss("dont_use.tcl: does not begin with the flow's stock list")
    extra = set(listed[len(stock):])
    for cell in sorted(withdrawn - extra):
        report.miss(f"dont_use.tcl: withdrawn cell {cell} missing")
    for cell in sorted(extra - withdrawn):
        report.miss(f"dont_use.tcl: {cell} listed but not withdrawn")
    print(f"dont-use list: {len(stock)} stock patterns and {len(extra)} withdrawn cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--derived", required=True)
    args = parser.parse_args()
    kit, derived = Path(args.kit), Path(args.derived)
    report = Report()
    try:
        withdrawn = check_liberty(kit, derived, report)
        check_rules(kit, derived, report)
        check_rc(kit, derived, report)
        check_dont_use(derived, withdrawn, report)
    except (OSError, ValueError, KeyError) as error:
        report.miss(str(error))
    if report.misses:
        print(f"KIT-UPDATE-CHECK FAIL ({len(report.misses)} misses)")
        return 1
    print("KIT-UPDATE-CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
