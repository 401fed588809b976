import re
import sys

import pya

# LEF AND DEF
# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so they are replaced by absolute ones, without which
# the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: the DEF has no cell {design}")

# CELL LAYOUTS
# The cells that KLayout built from the LEF are cleared and filled from the
# kit's GDS. Vias keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS brings its own via cells, whose names can match the top's
# with other shapes. They are renamed after the block before it is read.
block_cells = set()
for path in globals().get("block_gds", "").split():
    block = pya.Layout()
    block.read(path)
    prefix = block.top_cell().name
    block_cells.add(prefix)
    for cell in block.each_cell():
        if cell.name.startswith("VIA_") or cell.name.startswith("via"):
            cell.name = f"{prefix}_{cell.name}"
    renamed = pya.SaveLayoutOptions()
    copy = f"{gds_file}.{prefix}.gds"
    block.write(copy, renamed)
    layout.read(copy)

# MIRRORED BLOCKS
# The DEF places a mirrored (FN) block by the lower-left corner of its box,
# and KLayout puts the mirror's axis there instead, one width to the west.
# Each such block whose box ends on its DEF location is moved east by its
# width.
def_units = 1000
flipped = set()
with open(def_file) as text:
    for line in text:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            def_units = int(units.group(1))
        place = re.match(r"\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+FN\b", line)
        if place and place.group(1) in block_cells:
            flipped.add((round(int(place.group(2)) / def_units / layout.dbu), round(int(place.group(3)) / def_units / layout.dbu)))
for instance in list(top.each_inst()):
    box = instance.bbox()
    if instance.cell.name in block_cells and instance.trans.is_mirror() and (box.right, box.bottom) in flipped:
        instance.transform(pya.Trans(box.width(), 0))
        print(f"stream: mirrored {instance.cell.name} moved to {instance.bbox().to_dtype(layout.dbu)}")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# CHECKS
# Every cell but the SRAM macros must have found its layout, and no cell may
# be left without a parent.
black_boxes = set(empty_cells.split())
errors = []
for cell in streamed.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and cell.name not in black_boxes:
        errors.append(f"{cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is an orphan")
for name in sorted(black_boxes):
    print(f"stream: {name} is a black box without layout")
if errors:
    sys.exit("stream: " + "; ".join(errors[:10]))

streamed.write(gds_file)
print(f"stream: {gds_file} with {streamed.cells()} cells")
