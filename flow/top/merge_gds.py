import os
import re
import sys

import pya

# design, def_file, gds_file, technology, lef_files, cell_gds_files,
# block_gds_files, black_boxes and empty_cells come from klayout's -rd options
lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()
block_gds_files = block_gds_files.split()
black_boxes = set(black_boxes.split())
empty_cells = re.compile(empty_cells)

# The LEF list is given with full paths, because the technology file's own
# paths count from the DEF's folder and a miss only drops the vias with a
# warning. Soft placement blockages are no layout and stay out.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_placement_blockages = False


layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# kit cells and blocks
kit_cells = set()
for file in cell_gds_files:
    library = pya.Layout()
    library.read(file)
    kit_cells.update(cell.name for cell in library.each_cell())
blocks = {}
for file in block_gds_files:
    block = pya.Layout()
    block.read(file)
    if len(block.top_cells()) != 1:
        sys.exit(f"{file} has {len(block.top_cells())} top cells")
    blocks[block.top_cells()[0].name] = (file, block)

# The reader draws each library cell, block and macro from its LEF. Those
# shapes are cleared, so that every cell holds exactly its own layout, read
# in after them. Memories and the black boxes stay empty, and via cells keep
# their shapes.
for cell in layout.each_cell():
    name = cell.name
    if name in kit_cells or name in blocks or name in black_boxes or empty_cells.fullmatch(name):
        cell.clear_shapes()
for file in cell_gds_files:
    layout.read(file)

# A block's GDS holds the kit cells that it places. Their shapes are taken
# out of a copy before it is merged, so that each kit cell keeps one set.
for name, (file, block) in blocks.items():
    for cell in block.each_cell():
        if cell.name in kit_cells:
            cell.clear_shapes()
    stripped = f"{gds_file}.{name}.gds"
    block.write(stripped)
    layout.read(stripped)
    os.remove(stripped)
    if layout.cell(name).is_empty():
        sys.exit(f"{file} left {name} empty")

# The reader takes a block's abstract, which names a FOREIGN cell, for a cell
# of no size, so a mirrored block is drawn on the wrong side of its place.
# Each block instance is put back where the DEF has its lower-left corner.
sizes = {}
for file in lef_files:
    text = open(file).read()
    for name in blocks:
        match = re.search(r"MACRO\s+%s\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
        if match:
            sizes[name] = pya.Box(0, 0, round(float(match.group(1)) / layout.dbu), round(float(match.group(2)) / layout.dbu))
places = set()
pattern = re.compile(r"-\s+\S+\s+(%s)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % "|".join(map(re.escape, blocks)))
with open(def_file) as handle:
    for line in handle:
        match = pattern.search(line)
        if match:
            places.add((match.group(1), int(match.group(2)), int(match.group(3))))
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(def_file).read(4096)).group(1))
scale = 1.0 / units / layout.dbu
moved = 0
for inst in list(top.each_inst()):
    name = inst.cell.name
    if name not in blocks:
        continue
    if name not in sizes:
        sys.exit(f"no SIZE for {name} in the LEF files")
    turn = pya.Trans(inst.trans.rot, inst.trans.is_mirror(), 0, 0)
    corner = sizes[name].transformed(turn).p1
    place = inst.trans.disp
    wanted = (name, round(place.x / scale), round(place.y / scale))
    if (name, round((place.x + corner.x) / scale), round((place.y + corner.y) / scale)) in places:
        continue
    if wanted not in places:
        sys.exit(f"{name} at {place} matches no place of the DEF")
    inst.trans = pya.Trans(inst.trans.rot, inst.trans.is_mirror(), place - corner)
    moved += 1
print(f"{moved} block instances put back at their DEF places")

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# only the memories and the black boxes may be empty
used = sorted({layout.cell(index).name for index in top.each_child_cell()})
empty = [name for name in used if layout.cell(name).is_empty()]
missing = [name for name in empty if name not in black_boxes and not empty_cells.fullmatch(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}: {len(used)} cells, blocks {' '.join(sorted(blocks))}, empty {' '.join(empty) or 'none'}")
