#!/usr/bin/env python3
# ============================================================================
# kit_update.py : updated kit derived from the installed one
# ============================================================================
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
FLAVORS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
CORNERS = ("SS", "TT", "FF")

# Wire capacitance factor of each metal layer; layers not named keep theirs
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The set_wire_rc figures stand for every layer at once, so they take the
# larger factor
WIRE_RC_FACTOR = 1.10

CELL_START = re.compile(r"^  cell \(\s*\"?([A-Za-z0-9_]+)\"?\s*\) \{\s*$", re.M)
FLOP_GROUP = re.compile(r"^\s+ff\s*\(", re.M)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Withdrawal rules
# ----------------------------------------------------------------------------
def withdrawal(name, flavor, block):
    rules = []
    if re.search(r"xp33_ASAP7_75t_", name):
        rules.append("xp33")
    if re.match(r"(AOI|OAI)3\d*x", name):
        rules.append("three-high")
    if flavor == "SL" and FLOP_GROUP.search(block):
        rules.append("SLVT flop")
    return rules


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def source_liberty(kit, family, stamp, vt, corner):
    name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}.lib"
    plain = kit / "lib/NLDM" / name
    packed = kit / "lib/NLDM" / f"{name}.gz"
    if plain.exists():
        return name, plain.read_text()
    if packed.exists():
        with gzip.open(packed, "rt") as handle:
            return name, handle.read()
    raise Failure(f"kit Liberty missing: {plain} (or .gz)")


def split_cells(text, source):
    starts = list(CELL_START.finditer(text))
    if not starts:
        raise Failure(f"{source}: no cell group found")
    closing = text.rstrip().rfind("}")
    ends = [match.start() for match in starts[1:]] + [closing]
    cells = []
    for match, end in zip(starts, ends):
        block = text[match.start():end]
        if block.count("{") != block.count("}"):
            raise Failure(f"{source}: cell {match[1]} does not close before the next group")
        cells.append((match[1], block))
    return text[:starts[0].start()], cells, text[closing:]


def derive_liberty(kit, out, withdrawn, summary):
    for family, stamp in FAMILIES:
        for flavor, vt in FLAVORS:
            lists = {}
            for corner in CORNERS:
                name, text = source_liberty(kit, family, stamp, vt, corner)
                head, cells, tail = split_cells(text, name)
                kept = []
                dropped = []
                for cell, block in cells:
                    rules = withdrawal(cell, flavor, block)
                    if rules:
                        dropped.append(cell)
                        withdrawn.setdefault(cell, (flavor, family, rules))
                    else:
                        kept.append(block)
                header = f"/* Derived by eco/kit_update.py from the installed {name}: {len(dropped)} withdrawn cells left out */\n"
                (out / "lib" / name).write_text(header + head + "".join(kept) + tail)
                lists[corner] = ([cell for cell, _ in cells], dropped)
            first = lists[CORNERS[0]]
            for corner in CORNERS[1:]:
                if lists[corner] != first:
                    raise Failure(f"{family} {vt}: the cells or the withdrawn cells differ between {CORNERS[0]} and {corner}")
            counts = {rule: 0 for rule in ("xp33", "three-high", "SLVT flop")}
            for cell in first[1]:
                for rule in withdrawn[cell][2]:
                    counts[rule] += 1
            summary.append((family, vt, len(first[0]), counts, len(first[1])))


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
def scale(value, factor):
    number = float(value)
    return "0" if number == 0 else f"{number * factor:.9g}"


def derive_rules(kit, out):
    source = kit / "rcx_patterns.rules"
    section = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    layer, kind = None, None
    in_table = False
    scaled = {}
    lines = []
    for number, line in enumerate(source.read_text().splitlines(), 1):
        match = section.match(line)
        if match:
            layer, kind = int(match[1]), match[2]
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table:
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{source}:{number}: a table row of {len(fields)} fields")
            factor = CAP_FACTORS.get(layer, 1.0)
            # RESOVER rows hold neighbour width, spacing and resistance only
            if kind != "RESOVER" and factor != 1.0:
                fields[1] = scale(fields[1], factor)
                fields[2] = scale(fields[2], factor)
                scaled[layer] = scaled.get(layer, 0) + 1
                line = " ".join(fields)
        lines.append(line)
    missing = [layer for layer in CAP_FACTORS if not scaled.get(layer)]
    if missing:
        raise Failure(f"{source}: no capacitance row found for M{', M'.join(map(str, missing))}")
    (out / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")
    return scaled


# ----------------------------------------------------------------------------
# Estimate settings (set_layer_rc, set_wire_rc)
# ----------------------------------------------------------------------------
def derive_rc(kit, out):
    source = kit / "setRC.tcl"
    lines = ["# Derived by eco/kit_update.py from the installed setRC.tcl: wire capacitance raised"]
    layers = set()
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            factor = CAP_FACTORS.get(int(layer[1:]), 1.0)
            layers.add(layer)
        elif words[:1] == ["set_wire_rc"]:
            factor = WIRE_RC_FACTOR
        elif words[:1] == ["set_layer_rc"] and "-via" in words:
            factor = None
        elif not words or words[0].startswith("#"):
            factor = None
        else:
            raise Failure(f"{source}:{number}: unknown line: {line}")
        if factor is not None:
            if "-capacitance" not in words:
                raise Failure(f"{source}:{number}: no capacitance: {line}")
            at = words.index("-capacitance") + 1
            words[at] = scale(words[at], factor)
            line = " ".join(words)
        lines.append(line)
    expected = {f"M{layer}" for layer in CAP_FACTORS}
    if layers != expected:
        raise Failure(f"{source}: set_layer_rc covers {sorted(layers)}, not {sorted(expected)}")
    (out / "setRC.tcl").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Dont-use list of the ECO flow
# ----------------------------------------------------------------------------
def stock_dont_use(root):
    script = "source flow/common/kit.tcl\nputs [join $dont_use_cells \\n]\n"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=root)
    if result.returncode != 0 or not result.stdout.strip():
        raise Failure(f"cannot read the stock dont-use list from flow/common/kit.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def write_dont_use(root, out, withdrawn):
    stock = stock_dont_use(root)
    lines = ["# Derived by eco/kit_update.py: the flow's dont-use list, then the withdrawn cells",
             "set dont_use_cells {"]
    lines += [f"  {pattern}" for pattern in stock]
    lines += [f"  {cell}" for cell in sorted(withdrawn)]
    lines.append("}")
    (out / "dont_use.tcl").write_text("\n".join(lines) + "\n")
    return len(stock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder of the derived kit")
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    root = Path(__file__).resolve().parent.parent
    (out / "lib").mkdir(parents=True, exist_ok=True)

    try:
        withdrawn = {}
        summary = []
        derive_liberty(kit, out, withdrawn, summary)
        scaled = derive_rules(kit, out)
        derive_rc(kit, out)
        stock = write_dont_use(root, out, withdrawn)
    except Failure as error:
        print(f"KIT-UPDATE FAIL: {error}")
        return 1

    print("withdrawn cells per family and flavor (each corner the same)")
    print(f"  {'family':8s} {'flavor':6s} {'cells':>6} {'xp33':>6} {'3-high':>7} {'flops':>6} {'withdrawn':>10} {'kept':>6}")
    for family, vt, cells, counts, dropped in summary:
        print(f"  {family:8s} {vt:6s} {cells:6d} {counts['xp33']:6d} {counts['three-high']:7d} {counts['SLVT flop']:6d} "
              f"{dropped:10d} {cells - dropped:6d}")
    print(f"  {'total':15s} {sum(row[2] for row in summary):6d} {'':22s} {len(withdrawn):10d}")
    print("capacitance rows scaled per layer: " + ", ".join(f"M{layer} {count} (x{CAP_FACTORS[layer]:.2f})"
                                                            for layer, count in sorted(scaled.items())))
    print(f"dont-use list: {stock} stock patterns and {len(withdrawn)} withdrawn cells")

    # Written last: the make target
    with open(out / "withdrawn.tsv", "w") as handle:
        for cell in sorted(withdrawn):
            flavor, family, rules = withdrawn[cell]
            handle.write(f"{cell}\t{flavor}\t{family}\t{','.join(rules)}\n")
    print("KIT-UPDATE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
