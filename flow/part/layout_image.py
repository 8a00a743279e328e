#!/usr/bin/env python3
# ============================================================================
# layout_image.py : placement picture from a DEF
# ============================================================================
"""Draw the placed instances of a DEF as a small PNG, coloured by kind."""

import argparse
import re
import struct
import zlib

# ----------------------------------------------------------------------------
# Colours by master name
# ----------------------------------------------------------------------------
COLOURS = [
    (re.compile(r"^fakeram"), (90, 90, 90)),
    (re.compile(r"^SDF|^DFF"), (40, 90, 200)),
    (re.compile(r"^ICG"), (220, 30, 30)),
    (re.compile(r"^TAPCELL"), (200, 200, 200)),
    (re.compile(r"^(BUF|INV|HB)"), (240, 150, 30)),
]
LOGIC = (60, 170, 80)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def colour_of(master):
    for pattern, colour in COLOURS:
        if pattern.search(master):
            return colour
    return LOGIC


# ----------------------------------------------------------------------------
# LEF sizes and DEF placement
# ----------------------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for match in re.finditer(
            r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        master, x, y, orient = match.groups()
        placed.append((master, float(x) / units, float(y) / units, orient))
    return die, placed


# ----------------------------------------------------------------------------
# Raster and PNG
# ----------------------------------------------------------------------------
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--size", type=int, default=640)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, placed = read_def(args.def_file)
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    # Macros first, standard cells over them
    ordered = sorted(placed, key=lambda item: not item[0].startswith("fakeram"))
    missing = set()
    for master, x, y, orient in ordered:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        fill(x, y, x + w, y + h, colour_of(master))
    if missing:
        raise SystemExit("no LEF size for " + ", ".join(sorted(missing)))

    fill(die[0], die[1], die[2], die[1] + 1 / scale, OUTLINE)
    fill(die[0], die[3] - 1 / scale, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + 1 / scale, die[3], OUTLINE)
    fill(die[2] - 1 / scale, die[1], die[2], die[3], OUTLINE)
    write_png(args.png_file, width, height, pixels)


if __name__ == "__main__":
    main()
