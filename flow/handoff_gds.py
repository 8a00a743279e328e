# ============================================================================
# handoff_gds.py : read a hand-off GDS back and name its top cell
# ============================================================================
# Fails unless the file reads, has exactly one top cell, the level's name,
# and that cell holds shapes in its hierarchy. Cells left empty are listed:
# the memories' placeholders are empty by the kit's design.
import argparse
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("design")
args = parser.parse_args()

layout = pya.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"HANDOFF GDS FAIL: {args.gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    sys.exit(f"HANDOFF GDS FAIL: {args.gds} has top cells {tops}, not [{args.design}]")
# Shapes are counted in the cell definitions, not per placement, which
# would be slow on the top
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
own = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
if own == 0:
    sys.exit(f"HANDOFF GDS FAIL: {args.gds} holds no shape")
print(f"HANDOFF {args.design} GDS: top cell {args.design}, {layout.cells()} cells, {own} shapes in cell "
      f"definitions, {len(empty)} empty cells {' '.join(empty[:4])}")
