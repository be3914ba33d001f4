# Count drawn and fill area of the density layers in one window of a GDS
# Usage: python3 flow/density_window.py GDS X0 Y0 X1 Y1 [STRIP_X1]
# Areas are of merged shapes clipped to the window, in um2. With STRIP_X1,
# the share of the strip from X0 to STRIP_X1 is given too, for a window
# that holds a black box at its east side.

import sys

import klayout.db as db

if len(sys.argv) not in (6, 7):
    raise SystemExit("usage: density_window.py GDS X0 Y0 X1 Y1 [STRIP_X1]")
path = sys.argv[1]
x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
strip_x1 = float(sys.argv[6]) if len(sys.argv) == 7 else None

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"density_window: {len(tops)} top cells in {path}")
top = tops[0]
dbu = layout.dbu
window = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
window_area = (x1 - x0) * (y1 - y0)

# Drawn shapes are datatype 0 and fill datatype 22
for name, number in (("Activ", 1), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    areas = []
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is None:
            areas.append(0.0)
            continue
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False))
        region.merge()
        areas.append((region & db.Region(window)).area() * dbu * dbu)
    total = sum(areas)
    line = f"{name}: drawn {areas[0]:.0f} fill {areas[1]:.0f} total {total:.0f} um2, {100 * total / window_area:.1f}% of the window"
    if strip_x1 is not None:
        line += f", {100 * total / ((strip_x1 - x0) * (y1 - y0)):.1f}% of the strip"
    print(line)
