# Chip GDS

import os
import subprocess
import sys

import klayout.db as db

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
black_boxes = ["usb_phy", "sata_phy"]
def_file, out_file = sys.argv[1], sys.argv[2]
work = out_file[: -len(".gds")]


def log(message):
    print(f"finish: {message}", flush=True)


# Read the routed DEF over the abstracts
# Every cell is first drawn from its LEF, so that the PHYs keep their pins,
# and the cells that have a layout are then replaced by it.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in memories] + [
    os.path.join(root, "views", f"{name}.lef") for name in black_boxes
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
used = {layout.cell(index).name for index in top.called_cells()}
log(f"read {def_file}: top {top.name}, {len(used)} cells used")

# Merge the layouts of the kit's cells, pads and memories
gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", f"{name}.gds") for name in memories]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
log(f"merged {len(gds_files)} layouts")

# Stop on a cell that has no layout
# Vias of the DEF are generated cells and need none.
missing = sorted(name for name in used - drawn - set(black_boxes) if "via" not in name.lower())
if missing:
    raise SystemExit(f"finish: cells without layout: {' '.join(missing)}")

# Drop the cells that nothing uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Keep only the pins of the PHYs, and keep fill off them
# The PHYs are black boxes with no layout. Their obstructions go, and each
# keeps its pin shapes and labels, so that the checks find the nets there.
# Their outline is marked as no-fill on every fill layer, because their own
# metal is unknown here.
# GatPoly gets no marker of its own: the kit limits a GatPoly no-fill area to
# 400 um a side (GFil.i), and the Activ marker keeps the fill's poly off anyway.
fill_layers = [1, 8, 10, 30, 50, 67, 126, 134]
for name in black_boxes:
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"finish: no cell {name}")
    outline = db.Box()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).datatype == 4:
            outline += cell.bbox_per_layer(layer_index)
            cell.shapes(layer_index).clear()
    if outline.empty():
        raise SystemExit(f"finish: {name} has no outline")
    for number in fill_layers:
        cell.shapes(layout.layer(number, 23)).insert(outline)
    log(f"{name}: pins kept, no fill over {outline.width() * layout.dbu:.1f} x {outline.height() * layout.dbu:.1f} um")

# Copy pin shapes onto the drawn metal
# The checks trace drawn metal, and a pin shape that only stands on the pin
# datatype would be left open.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
copied = 0
for name, number in metals.items():
    pin = layout.layer(number, 2)
    drawing = layout.layer(number, 0)
    for cell in [top] + [layout.cell(name) for name in black_boxes]:
        extra = db.Region(cell.shapes(pin)) - db.Region(cell.shapes(drawing))
        if not extra.is_empty():
            cell.shapes(drawing).insert(extra)
            copied += extra.count()
log(f"{copied} pin shapes copied to drawn metal")

merged_file = f"{work}_merged.gds"
layout.write(merged_file)
log(f"wrote {merged_file}")

# Add the kit's seal ring around the die
# The pad ring leaves the outer 70 um of each side to it.
boundary = db.Region(top.shapes(layout.layer(189, 4)))
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
scripts = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts")
sealed_file = f"{work}_sealed.gds"
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
     "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
     "-rd", f"offset_x={die.left * layout.dbu}", "-rd", f"offset_y={die.bottom * layout.dbu}",
     "-rd", f"input={merged_file}", "-rd", f"output={sealed_file}"],
    env=environment, check=True)
log(f"wrote {sealed_file}")

# Fill every layer inside the seal ring
subprocess.run([sys.executable, os.path.join(root, "flow", "fill.py"), sealed_file, out_file], check=True)
log(f"wrote {out_file}")
