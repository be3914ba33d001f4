# Read back the hand-off GDS

import hashlib
import re
import sys

import klayout.db as db

gds_file, flow_gds, def_file = sys.argv[1:4]
failures = []


def log(message):
    print(f"gds: {message}", flush=True)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# Compare with the flow's GDS, which sign-off judged
if digest(gds_file) != digest(flow_gds):
    failures.append(f"{gds_file} differs from {flow_gds}")

# Read the die and the pins of the layout
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
pins = []
for entry in pins_text.split("\n    - ")[1:]:
    name = entry.split()[0]
    for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry):
        layer, x1, y1, x2, y2, x, y, orientation = port.groups()
        if orientation != "N":
            failures.append(f"pin {name} has orientation {orientation}, which this check does not turn")
        pins.append((name, layer, db.Box(int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))))
log(f"{len(pins)} pin shapes in {def_file}")

# Read the GDS
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "uddevalla":
    raise SystemExit(f"gds: FAIL top cells {[cell.name for cell in tops]}, not uddevalla alone")
top = tops[0]
scale = layout.dbu * units
box = top.bbox()
outline = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
if outline != die:
    failures.append(f"outline {outline} against the die {die}")
log(f"top cell {top.name}, outline {box.to_dtype(layout.dbu)}")

# Find the seal ring and the fill
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if seal.is_empty():
    failures.append("no seal ring on 39/0")
fill_cells = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).name.startswith("fill_")]
if not fill_cells:
    failures.append("no fill cells")
log(f"seal ring of {seal.count()} shapes, {len(fill_cells)} fill cells")

# Find every pin's label and shape at its place
# Pins are drawn on the metal's pin datatype 2 and named on datatype 25.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, layer, place in pins:
    if layer not in metals:
        failures.append(f"pin {name} on {layer}, which has no GDS layer here")
        continue
    place = db.Box(*(round(value / scale) for value in (place.left, place.bottom, place.right, place.top)))
    shapes = db.Region(top.shapes(layout.layer(metals[layer], 2)))
    if (db.Region(place) - shapes).area() != 0:
        failures.append(f"pin {name}: no pin shape covers {place.to_dtype(layout.dbu)} on {layer}")
    labels = [shape.text_string for shape in top.shapes(layout.layer(metals[layer], 25)).each_touching(place) if shape.is_text()]
    if name not in labels:
        failures.append(f"pin {name}: no label at {place.to_dtype(layout.dbu)} on {layer}")

for failure in failures:
    log(f"FAIL {failure}")
if failures:
    raise SystemExit(1)
log(f"PASS equal to the flow's GDS, outline as the die, seal ring and fill present, {len(pins)} pins labelled at their places")
