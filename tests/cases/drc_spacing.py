import argparse
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0
M5 = (50, 0)
WIDTH_UM, LENGTH_UM, GAP_UM = 0.024, 1.0, 0.020
CLEARANCE_UM = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", required=True, help="COLUMN,LINE")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
box = top.dbbox()
columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
column, line = (int(number) for number in arguments.window.split(","))
width, height = box.width() / columns, box.height() / lines
window = db.DBox(box.left + column * width, box.bottom + line * height,
                 box.left + (column + 1) * width, box.bottom + (line + 1) * height)

# FREE SPOT
# The bars go where no M5 lies within a micron, so that M5.S.1 is their only fault.
metal = db.Region(top.begin_shapes_rec(layout.layer(*M5)))
spot = None
for step_x in range(1, 9):
    for step_y in range(1, 9):
        left, bottom = window.left + step_x, window.bottom + step_y
        bars = db.DBox(left, bottom, left + 2 * WIDTH_UM + GAP_UM, bottom + LENGTH_UM)
        if bars.right < window.right and bars.top < window.top and \
                metal.interacting(db.Region(bars.enlarged(CLEARANCE_UM, CLEARANCE_UM).to_itype(layout.dbu))).is_empty():
            spot = bars
            break
    if spot:
        break
if spot is None:
    print(f"no free spot for the bars in window {arguments.window}")
    sys.exit(1)

shapes = top.shapes(layout.layer(*M5))
shapes.insert(db.DBox(spot.left, spot.bottom, spot.left + WIDTH_UM, spot.top))
shapes.insert(db.DBox(spot.right - WIDTH_UM, spot.bottom, spot.right, spot.top))
layout.write(arguments.out)
print(f"planted two M5 bars {GAP_UM * 1000:.0f} nm apart at {spot} in window {arguments.window}")
