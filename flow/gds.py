import re
import sys

import pya

lef_files = lefs.split()
cell_gds_files = cell_gds.split()
block_gds_files = block_gds.split() if "block_gds" in globals() else []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def def_via_count(path):
    via = re.compile(r"\)\s+([A-Za-z_][\w\[\]\.\-]*)")
    count = 0
    routing = False
    with open(path) as lines:
        for line in lines:
            if line.startswith(("NETS", "SPECIALNETS")):
                routing = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                routing = False
            elif routing:
                count += sum(1 for name in via.findall(line)
                             if name not in ("NEW", "RECT", "MASK", "VIRTUAL"))
    return count


# layer map and reader options from the kit's technology file
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to its own folder, which the
# reader takes from the DEF's folder and then drops every via with only a
# warning. Absolute paths avoid that.
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")
outline = layout.find_layer(235, 0)
if outline is None:
    fail(f"{def_file} gave no outline")
die = top_cell.bbox_per_layer(outline)

# cell layouts, then the blocks, which replace their placeholders
for name in cell_gds_files:
    layout.read(name)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in block_gds_files:
    layout.read(name, block_options)

# The DEF's port shapes land on the pin datatype only, which the DRC and LVS
# decks do not read as metal. Copy them onto the drawing datatype.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or not 19 <= info.layer <= 90:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top_cell.shapes(index)
    copied += shapes.size()
    top_cell.shapes(drawing).insert(shapes)
print(f"{copied} port shapes copied to the drawing datatype")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.select_cell(top_cell.cell_index())
layout.write(gds_file, save_options)

# read back
written = pya.Layout()
written.read(gds_file)
tops = [cell.name for cell in written.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, {top} wanted")
top_cell = written.cell(top)
empty = [cell.name for cell in written.each_cell()
         if cell.is_empty() and cell.child_instances() == 0]
if empty:
    fail(f"{len(empty)} cells without a layout: {' '.join(sorted(empty)[:5])}")
outline = written.find_layer(235, 0)
if outline is None or top_cell.bbox_per_layer(outline) != die:
    fail(f"outline differs from the DEF's {die}")

# A via that the reader can't resolve is dropped with only a warning.
expected_vias = def_via_count(def_file)
vias = sum(1 for instance in top_cell.each_inst()
           if instance.cell.name.startswith(config.via_cellname_prefix))
print(f"{vias} vias in the top cell, {expected_vias} in the DEF")
if vias != expected_vias:
    fail(f"{expected_vias - vias} of the DEF's vias are missing")

# flat shape count of each layer, from the placements of every cell
placements = {top_cell.cell_index(): 1}
for index in written.each_cell_top_down():
    for instance in written.cell(index).each_inst():
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        placements[instance.cell_index] = (placements.get(instance.cell_index, 0)
                                           + placements.get(index, 0) * copies)
counts = {}
for index in written.layer_indexes():
    info = written.get_info(index)
    counts[(info.layer, info.datatype)] = sum(
        copies * written.cell(cell).shapes(index).size() for cell, copies in placements.items())

# every routed layer and via of the level must carry shapes
names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
for layer, name in names.items():
    print(f"{name:3s} {layer:3d}/0 {counts.get((layer, 0), 0):10d} shapes")
missing = [names[layer] for layer in names if counts.get((layer, 0), 0) == 0]
if missing:
    fail(f"no shapes on {' '.join(missing)}")

print(f"pass  {gds_file}: top cell {top}, {written.cells()} cells, "
      f"{len(counts)} layers, outline {die.width() * written.dbu:.3f} by "
      f"{die.height() * written.dbu:.3f} um")
