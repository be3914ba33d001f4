# Chip fill

import multiprocessing
import os
import sys
import time

import klayout.db as db

input_file, output_file = sys.argv[1], sys.argv[2]
workers = int(os.environ.get("FILL_THREADS", "4"))
start = time.time()


def log(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


layout = db.Layout()
layout.read(input_file)
top = layout.top_cells()[0]
dbu = layout.dbu
log(f"read {input_file}: top {top.name}")


def units(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Fill patterns
# Each fill cell has a fill box of one pitch. Its shapes keep an inset from
# the box, so that any two boxes keep the filler space rules, and the
# keep-out around drawn shapes is the rule's distance less the inset.
# Activ and GatPoly share one cell, with the bar beside the square and never
# over it, so that no transistor is formed (AFil.a, AFil.b, GFil.a to GFil.c).
patterns = {
    "feol": {"pitch": (6.0, 5.0), "shapes": {(1, 22): (0.25, 0.25, 4.25, 4.75), (5, 22): (4.55, 0.45, 5.85, 4.55)}},
}
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
top_metals = {"TopMetal1": 126, "TopMetal2": 134}

# Metal fill (MFil.a1, MFil.a2, MFil.b)
# Metal1 and Metal2 get a denser large square, because their routing is
# sparse. Small Metal1 fill is 2.4 um tall to fit between the rails of the
# filler cells.
for name, number in metals.items():
    side = 4.2 if name in ("Metal1", "Metal2") else 3.6
    inset = (4.8 - side) / 2
    patterns[f"{name}_large"] = {"pitch": (4.8, 4.8), "shapes": {(number, 22): (inset, inset, inset + side, inset + side)}}
    if name == "Metal1":
        patterns[f"{name}_small"] = {"pitch": (1.6, 2.9), "shapes": {(number, 22): (0.25, 0.25, 1.35, 2.65)}}
    else:
        patterns[f"{name}_small"] = {"pitch": (1.6, 1.6), "shapes": {(number, 22): (0.25, 0.25, 1.35, 1.35)}}

# Top metal filler is 5 to 10 um wide and 3 um apart (TM1Fil, TM2Fil)
for name, number in top_metals.items():
    patterns[f"{name}_large"] = {"pitch": (10.0, 10.0), "shapes": {(number, 22): (1.6, 1.6, 8.4, 8.4)}}
    patterns[f"{name}_small"] = {"pitch": (8.0, 8.0), "shapes": {(number, 22): (1.5, 1.5, 6.5, 6.5)}}

for pattern in patterns.values():
    width, height = pattern["pitch"]
    pattern["inset"] = min(min(x1, y1, width - x2, height - y2) for x1, y1, x2, y2 in pattern["shapes"].values())

# Keep-out rules
# Distances are the kit's filler rules (MFil.c, MFil.d, TM1Fil.c, TM2Fil.c).
# Activ and GatPoly fill take the largest front-end one (AFil.i, 1.5 um)
# from every layer that AFil and GFil name.
front_end_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
groups = {
    "feol": {"patterns": ["feol"], "layers": [1, 5], "drawn": front_end_layers, "distance": 1.5,
             "keep": [((1, 23), 0.0), ((5, 23), 0.0)]},
}
for name, number in metals.items():
    groups[name] = {
        "patterns": [f"{name}_large", f"{name}_small"],
        "layers": [number],
        "drawn": [(number, 0), (number, 2)],
        "distance": 0.42,
        "keep": [((26, 0), 1.0), ((number, 23), 0.0), ((number, 24), 0.0), ((160, 0), 0.0)],
    }
for name, number in top_metals.items():
    groups[name] = {
        "patterns": [f"{name}_large", f"{name}_small"],
        "layers": [number],
        "drawn": [(number, 0), (number, 2)],
        "distance": 3.0,
        "keep": [((26, 0), 4.9), ((number, 23), 0.0), ((number, 24), 0.0)],
    }
search_margin = units(6.0)

# Take the cells as solid boxes
# Each cell in the top cell is cleared as the box of what it draws on a
# group's layers, so that no tile flattens a memory or a row of cells.
# Filler cells keep their shapes on the metals, since Metal1 fill fits
# between their rails. The boxes go on scratch layers, deleted before writing.
for number, datatype in front_end_layers:
    if not top.shapes(layer(number, datatype)).is_empty():
        raise SystemExit(f"fill: front-end shapes on {number}/{datatype} in the top cell")
for group_name, group in groups.items():
    boxes = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.bbox_per_layer(layer(39, 0)).empty():
            continue
        if group_name != "feol" and cell.name.startswith("sg13g2_fill_"):
            continue
        box = db.Box()
        for spec in group["drawn"]:
            box += cell.bbox_per_layer(layer(*spec))
        if not box.empty():
            boxes[index] = box
    group["boxed"] = list(boxes)
    group["box_layer"] = layout.insert_layer(db.LayerInfo())
    for index, box in boxes.items():
        layout.cell(index).shapes(group["box_layer"]).insert(box)

# Find the area inside the seal ring
# Fill keeps 6 um clear of the ring's inner edge, beyond every seal ring rule.
seal = db.Region(top.begin_shapes_rec(layer(39, 0))).merged()
if seal.is_empty():
    raise SystemExit("fill: no seal ring (39/0) in the layout")
fill_area = seal.holes().sized(-units(6.0))
die = top.bbox()
log(f"fill area inside the seal ring: {fill_area.bbox().to_dtype(dbu)}")

# Keep fill off the pads and memories
# Pads are cleared on every layer. A memory or a filler of the pad ring is
# cleared on the layers that it draws, so that Metal5 and the top metals are
# still filled over a memory, and Metal2 in the ring's gaps.
fill_layers = sorted({number for group in groups.values() for number in group["layers"]})
blocked = {number: db.Region() for number in fill_layers}
counts = {"pad": 0, "memory": 0, "ring filler": 0}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad_")):
        kind = "pad"
    elif cell.name.startswith("RM_IHPSG13_"):
        kind = "memory"
    elif cell.name.startswith("sg13g2_Filler"):
        kind = "ring filler"
    else:
        continue
    counts[kind] += instance.size()
    drawn = {layout.get_info(index).layer for index in layout.layer_indexes()
             if layout.get_info(index).datatype == 0 and not cell.bbox_per_layer(index).empty()}
    for member in instance.cell_inst.each_trans():
        box = cell.bbox().transformed(member)
        for number in fill_layers:
            if kind == "pad" or number in drawn:
                blocked[number].insert(box)
log(f"{counts['pad']} pads, {counts['ring filler']} ring fillers and {counts['memory']} memories kept clear")


def shapes(box, spec, skipped=()):
    found = db.RecursiveShapeIterator(layout, top, layer(*spec), box, False)
    found.unselect_cells(list(skipped))
    return db.Region(found)


def cell_boxes(box, group):
    found = db.RecursiveShapeIterator(layout, top, group["box_layer"], box, False)
    found.max_depth = 1
    return db.Region(found)


# Fill one tile
# The arrays that fill_region places in a scratch layout are handed back by
# position. Each free polygon gets its own grid origin, which the insets allow.
def fill_tile(box):
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_top = scratch.create_cell("tile")
    cells = {}
    for name, pattern in patterns.items():
        cell = scratch.create_cell(name)
        for (number, datatype), (x1, y1, x2, y2) in pattern["shapes"].items():
            cell.shapes(scratch.layer(number, datatype)).insert(db.DBox(x1, y1, x2, y2))
        cells[name] = cell.cell_index()

    tile = db.Region(box)
    search = box.enlarged(db.Vector(search_margin, search_margin))
    area = fill_area & tile
    fills = []
    for group in groups.values():
        # Collect the shapes to clear
        found = {group["distance"]: cell_boxes(search, group)}
        for spec in group["drawn"]:
            found[group["distance"]].insert(shapes(search, spec, group["boxed"]))
        for spec, distance in group["keep"]:
            found.setdefault(distance, db.Region()).insert(shapes(search, spec))

        region = area.dup()
        for number in group["layers"]:
            region -= blocked[number]

        # Fill the large pattern first, then the small one in what is left
        remaining = None
        for pattern_name in group["patterns"]:
            pattern = patterns[pattern_name]
            target = region.dup()
            for distance, found_shapes in found.items():
                clearance = units(max(distance - pattern["inset"], 0.0))
                target -= found_shapes.sized(clearance) if clearance > 0 else found_shapes
            if remaining is not None:
                target &= remaining
            if target.is_empty():
                break
            # Add the polygons that took no fill, which come back apart
            remaining = db.Region()
            unfilled = db.Region()
            width, height = (units(value) for value in pattern["pitch"])
            scratch_top.fill_region(target, cells[pattern_name], db.Box(0, 0, width, height),
                                    None, remaining, db.Vector(0, 0), unfilled)
            remaining += unfilled
            for instance in scratch_top.each_inst():
                array = instance.cell_inst
                fills.append((pattern_name, array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y,
                              array.b.x, array.b.y, max(array.na, 1), max(array.nb, 1)))
            scratch_top.clear_insts()
    return fills


# Fill every tile in parallel
# The workers are forked after the layout is read and share it read-only.
tile_size = units(240.0)
tiles = [db.Box(x, y, x + tile_size, y + tile_size)
         for x in range(die.left, die.right, tile_size)
         for y in range(die.bottom, die.top, tile_size)]
log(f"filling {len(tiles)} tiles of {tile_size * dbu:.0f} um on {workers} workers")
placed = []
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for done, fills in enumerate(pool.imap_unordered(fill_tile, tiles), 1):
        placed += fills
        if done % 20 == 0 or done == len(tiles):
            log(f"{done} of {len(tiles)} tiles done")

# Place the fill cells
# Each group's arrays go into a cell of their own, so that a group can be
# placed again without touching the cells of the design.
fill_cells = {}
for name, pattern in patterns.items():
    cell = layout.create_cell(f"fill_{name}")
    for (number, datatype), (x1, y1, x2, y2) in pattern["shapes"].items():
        cell.shapes(layer(number, datatype)).insert(db.DBox(x1, y1, x2, y2))
    fill_cells[name] = cell
holders = {}
for group_name, group in groups.items():
    holder = layout.create_cell(f"fill_{group_name}_arrays")
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    for name in group["patterns"]:
        holders[name] = holder
fill_count = {name: 0 for name in patterns}
fill_boxes = {name: cell.bbox() for name, cell in fill_cells.items()}


def place_arrays(names, avoided=()):
    # Arrays that reach into an avoided box are placed member by member
    for name, x, y, ax, ay, bx, by, na, nb in placed:
        if name not in names:
            continue
        cell_box = fill_boxes[name]
        first = cell_box.moved(db.Vector(x, y))
        last = first.moved(db.Vector(ax * (na - 1) + bx * (nb - 1), ay * (na - 1) + by * (nb - 1)))
        if not any((first + last).overlaps(box) for box in avoided):
            holders[name].insert(db.CellInstArray(fill_cells[name].cell_index(), db.Trans(db.Vector(x, y)),
                                                  db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            fill_count[name] += na * nb
            continue
        for i in range(na):
            for j in range(nb):
                offset = db.Vector(x + i * ax + j * bx, y + i * ay + j * by)
                if not any(cell_box.moved(offset).overlaps(box) for box in avoided):
                    holders[name].insert(db.CellInstArray(fill_cells[name].cell_index(), db.Trans(offset)))
                    fill_count[name] += 1


place_arrays(set(patterns))

# Density windows of the kit's deck
# The deck steps an 800 um window by 400 um from the die's lower left, and
# adds a last row and column that end on the die's top and right edges.
window_size = units(800.0)
window_step = units(400.0)


def window_starts(low, high):
    starts = list(range(low, high - window_size + 1, window_step))
    if starts[-1] + window_size < high:
        starts.append(high - window_size)
    return starts


x_starts = window_starts(die.left, die.right)
y_starts = window_starts(die.bottom, die.top)
windows = [db.Box(x, y, x + window_size, y + window_size) for x in x_starts for y in y_starts]
x_cuts = sorted({edge for x in x_starts for edge in range(x, x + window_size + 1, window_step)})
y_cuts = sorted({edge for y in y_starts for edge in range(y, y + window_size + 1, window_step)})
pieces_of_die = [db.Box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1])
                 for i in range(len(x_cuts) - 1) for j in range(len(y_cuts) - 1)]
window_layers = {"Activ": {"number": 1, "counted": [(1, 0), (1, 20), (1, 22)], "removed": [], "group": "feol"}}
for name, number in metals.items():
    window_layers[name] = {"number": number, "counted": [(number, 0), (number, 22)], "removed": [(number, 24)], "group": name}


def counted_area(spec, box):
    region = db.Region()
    for counted in spec["counted"]:
        region.insert(shapes(box, counted))
    region.merge()
    for removed in spec["removed"]:
        region -= shapes(box, removed)
    return (region & db.Region(box)).area()


def piece_areas(box):
    return box, {name: counted_area(spec, box) for name, spec in window_layers.items()}


def window_densities():
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        areas = dict(pool.map(piece_areas, pieces_of_die))
    result = {}
    for box in windows:
        inside = [piece for piece in areas if box.contains(piece.p1) and box.contains(piece.p2)]
        result[box] = {name: sum(areas[piece][name] for piece in inside) / box.area() for name in window_layers}
    return result


def corner(box):
    point = box.p1.to_dtype(dbu)
    return f"({point.x:.2f}, {point.y:.2f})"


# Find the windows that the patterns leave short
# A window counts as short under 26%, one point over the deck's minimum,
# so that a window the patterns leave just over 25% still gets the dense
# fill. The point covers the change from one layout to the next.
density_minimum = 0.25
density_aim = 0.26
before = window_densities()
short = {name: [box for box in windows if before[box][name] < density_aim] for name in window_layers}
for name, boxes in short.items():
    for box in boxes:
        log(f"{name}: window at {corner(box)} at {100 * before[box][name]:.1f}% after the patterns")

# Fill the short windows densely
# Beside a PHY black box the patterns leave too little, because their pitch
# wastes the gaps between wires and cells. A layer's short windows are taken
# as one area, which loses its patterns and is filled once, so that windows
# that overlap never fill the same ground twice. Its free area is cut on a
# grid into squares of at most 5 um, 0.45 um apart, so that no two pieces
# merge past the maximum filler width (MFil.a2, AFil.a), and each piece is
# opened by 1 um (MFil.a1, AFil.a1). An opening can still leave two lobes
# joined by a neck narrower than 1 um on the diagonal, or a notch narrower
# than the filler space, so every piece that the width and space checks of
# the filler rules flag is dropped. Where Activ is short, its pattern goes
# with the GatPoly bars that it carries, since GatPoly has only a limit on
# the whole die.
grid_pitch = units(5.45)
grid_side = units(5.0)
half_width = units(0.5)
filler_space = 0.42
filler_width = 1.0
dense_tile = 44 * grid_pitch
dense_cell = layout.create_cell("fill_dense")
top.insert(db.CellInstArray(dense_cell.cell_index(), db.Trans()))


def grid_squares(box):
    squares = db.Region()
    for x in range(box.left, box.right, grid_pitch):
        for y in range(box.bottom, box.top, grid_pitch):
            squares.insert(db.Box(x, y, x + grid_side, y + grid_side))
    return squares


def flagged(pieces, others):
    # Pieces that the filler width or space check flags, with the layer's
    # other fill around them
    merged = (pieces + others).merged()
    markers = db.Region()
    for pairs in (merged.width_check(units(filler_width)), merged.space_check(units(filler_space))):
        markers += pairs.polygons(1)
    return pieces.interacting(markers)


def dense_pieces(task):
    # One tile of one layer's short area; every square of the tile's grid
    # lies inside the tile
    name, box = task
    spec = window_layers[name]
    number = spec["number"]
    group = groups[spec["group"]]
    search = box.enlarged(db.Vector(search_margin, search_margin))
    found = cell_boxes(search, group).sized(units(group["distance"]))
    for drawn_spec in group["drawn"]:
        found += shapes(search, drawn_spec, group["boxed"]).sized(units(group["distance"]))
    for keep_spec, distance in group["keep"]:
        keep_shapes = shapes(search, keep_spec)
        found += keep_shapes.sized(units(distance)) if distance > 0 else keep_shapes
    for fill_spec in ([(1, 22), (5, 22)] if name == "Activ" else [(number, 22)]):
        found += shapes(search, fill_spec).sized(units(filler_space))
    free = (fill_area & short_area[name] & db.Region(box)) - blocked[number] - found
    if free.is_empty():
        return name, [], 0
    pieces = (free & grid_squares(box)).sized(-half_width).sized(half_width)
    others = db.Region()
    for fill_spec in ([(1, 22)] if name == "Activ" else [(number, 22)]):
        others += shapes(search, fill_spec)
    dropped = flagged(pieces, others)
    pieces -= dropped
    if not flagged(pieces, others).is_empty():
        raise SystemExit(f"fill: {name} pieces in tile {box} still break the filler rules")
    return name, [str(polygon) for polygon in pieces.each()], dropped.count()

short_area = {}
dense_tasks = []
for name, boxes in short.items():
    if not boxes:
        continue
    spec = window_layers[name]
    group = groups[spec["group"]]

    # Take the patterns out of the short windows
    holders[group["patterns"][0]].clear_insts()
    placed_before = sum(fill_count[pattern_name] for pattern_name in group["patterns"])
    for pattern_name in group["patterns"]:
        fill_count[pattern_name] = 0
    place_arrays(set(group["patterns"]), boxes)
    removed = placed_before - sum(fill_count[pattern_name] for pattern_name in group["patterns"])
    log(f"{name}: {removed} pattern shapes taken out of {len(boxes)} short windows")

    # Tiles on the grid of the pieces over the short area
    short_area[name] = db.Region()
    for box in boxes:
        short_area[name].insert(box)
    short_area[name].merge()
    extent = short_area[name].bbox()
    first_x = die.left + (extent.left - die.left) // dense_tile * dense_tile
    first_y = die.bottom + (extent.bottom - die.bottom) // dense_tile * dense_tile
    for x in range(first_x, extent.right, dense_tile):
        for y in range(first_y, extent.top, dense_tile):
            tile = db.Box(x, y, x + dense_tile, y + dense_tile)
            if short_area[name].interacting(db.Region(tile)).count():
                dense_tasks.append((name, tile))

# The workers are forked once every layer's patterns are out
log(f"filling {len(dense_tasks)} tiles of short area densely")
dense_count = {name: 0 for name in short_area}
dense_dropped = {name: 0 for name in short_area}
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for name, pieces, dropped in pool.imap_unordered(dense_pieces, dense_tasks):
        number = window_layers[name]["number"]
        target_shapes = dense_cell.shapes(layer(number, 22))
        for text in pieces:
            target_shapes.insert(db.Polygon.from_s(text))
        dense_count[name] += len(pieces)
        dense_dropped[name] += dropped
for name, count in dense_count.items():
    log(f"{name}: {count} dense pieces in its short area, {dense_dropped[name]} dropped by the filler width and space checks")

# Give every short window's figures before and after
after = window_densities()
for name, boxes in short.items():
    for box in boxes:
        verdict = ", still short" if after[box][name] < density_minimum else ", under the aim" if after[box][name] < density_aim else ""
        log(f"{name}: window at {corner(box)} from {100 * before[box][name]:.1f}% to {100 * after[box][name]:.1f}%{verdict}")
for name in window_layers:
    for box in windows:
        if after[box][name] > (0.65 if name == "Activ" else 0.75):
            log(f"{name}: window at {corner(box)} over its maximum at {100 * after[box][name]:.1f}%")

for group in groups.values():
    layout.delete_layer(group["box_layer"])

# Report the fill density that each layer gains
names = {1: "Activ", 5: "GatPoly", **{number: name for name, number in {**metals, **top_metals}.items()}}
for number in fill_layers:
    added = 0.0
    cells = 0
    for name, count in fill_count.items():
        for (shape_layer, _), (x1, y1, x2, y2) in patterns[name]["shapes"].items():
            if shape_layer == number:
                added += count * units(x2 - x1) * units(y2 - y1)
                cells += count
    dense = db.Region(dense_cell.shapes(layer(number, 22)))
    added += dense.area()
    cells += dense.count()
    log(f"{names[number]}: {cells} fill shapes, {100 * added / die.area():.1f}% of the die")

layout.write(output_file)
log(f"wrote {output_file}")
