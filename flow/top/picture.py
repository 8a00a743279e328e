#!/usr/bin/env python3
# ============================================================================
# picture.py : layout picture of the placed top as a small PNG
# ============================================================================
import struct
import sys
import zlib

SCALE = 2.0
COLOURS = {
    "background": (250, 250, 250),
    "die": (40, 40, 40),
    "block": (200, 205, 215),
    "block_edge": (90, 100, 120),
    "cell": (120, 120, 120),
    "west": (214, 39, 40),
    "east": (31, 119, 180),
    "hub": (255, 127, 14),
    "pair_0_7": (44, 160, 44),
    "pair_1_6": (148, 103, 189),
    "pair_2_5": (140, 86, 75),
    "pair_3_4": (227, 119, 194),
    "reg_port": (23, 190, 207),
    "feed": (31, 119, 180),
    "tree": (214, 39, 40),
    "delay": (255, 127, 14),
    "split": (148, 103, 189),
    "gate": (44, 160, 44),
    "eco": (214, 39, 40),
}
# Cells that an ECO changed are drawn this much larger (um) to be seen
ECO_MARGIN = 2.0


def read_dump(path):
    die, rows = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
            else:
                rows.append((words[0], words[1], *map(float, words[2:6])))
    return die, rows


def write_png(path, width, height, palette, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header) + chunk(b"PLTE", colours))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(dump, output):
    (die_width, die_height), rows = read_dump(dump)
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    names = list(COLOURS)
    pixels = [names.index("background")] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        index = names.index(colour)
        left, right = max(0, int(x0 * SCALE)), min(width - 1, int(x1 * SCALE))
        low, high = max(0, int(y0 * SCALE)), min(height - 1, int(y1 * SCALE))
        for y in range(low, high + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[row + x] = index

    for kind, _, x0, y0, x1, y1 in rows:
        if kind == "block":
            fill(x0, y0, x1, y1, "block_edge")
            fill(x0 + 1, y0 + 1, x1 - 1, y1 - 1, "block")
    # Plain cells first, so that marked cells stay visible
    for kind, _, x0, y0, x1, y1 in sorted(rows, key=lambda row: row[0] != "cell"):
        if kind == "eco":
            fill(x0 - ECO_MARGIN, y0 - ECO_MARGIN, x1 + ECO_MARGIN, y1 + ECO_MARGIN, kind)
        elif kind not in ("block", "region"):
            fill(x0, y0, x1, y1, kind if kind in COLOURS else "cell")
    fill(0, 0, die_width, 0.5, "die")
    fill(0, die_height - 0.5, die_width, die_height, "die")
    fill(0, 0, 0.5, die_height, "die")
    fill(die_width - 0.5, 0, die_width, die_height, "die")
    write_png(output, width, height, [COLOURS[name] for name in names], pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
