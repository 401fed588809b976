import re

import pya

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# LAYERS
# Routing metal from M3 to M6, since the M2 rails hide the rest.
colours = {(30, 0): 0x3060ff, (40, 0): 0xff4040, (50, 0): 0x40c040, (60, 0): 0xe0c020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

# OUTLINES
# The cells named in outline are boxed and labelled with their instance
# names, which the DEF reader stores as property 1. A black-box macro has an
# empty cell in the GDS, so its size comes from its LEF.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outlined = globals().get("outline", "").split()
sizes = {}
for path in globals().get("macro_lef", "").split():
    with open(path) as lef:
        text = lef.read()
    # A property definition also starts with MACRO, so a macro is the word
    # alone on its line.
    for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.DBox(0, 0, float(size_x), float(size_y))

boxes = []
placed = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name not in outlined:
        continue
    name = layout.properties(instance.prop_id)
    name = dict(name).get(1) if name else None
    if name is None:
        raise RuntimeError(f"layout_picture: an instance of {cell.name} has no name")
    if not cell.is_empty():
        box = instance.dbbox()
    elif cell.name in sizes:
        box = instance.dcplx_trans * sizes[cell.name]
    else:
        raise RuntimeError(f"layout_picture: no size for the black box {cell.name}")
    boxes.append((name, box))
    placed.add(cell.name)
missing = [name for name in outlined if name not in placed]
if missing:
    raise RuntimeError(f"layout_picture: no instance of {' '.join(missing)} in the top cell of {gds}")

# SIZE
# A label goes inside its box when it fits. The others are stacked in a
# margin west of the layout, each with a leader to its box, and a leader that
# would cross another box goes to the corner past it.
width = int(globals().get("width", 600))
character = 8
die = top.dbbox()
inside = []
outside = []
scale = width / die.width()
for name, box in boxes:
    (inside if len(name) * character + 12 < box.width() * scale else outside).append((name, box))
margin = 0
if outside:
    longest = max(len(name) for name, box in outside) * character + 16
    scale = (width - longest) / die.width()
    margin = longest / scale
view_box = pya.DBox(die.left - margin, die.bottom, die.right, die.top)


def add_ruler(p1, p2, text, style, outline):
    ruler = pya.Annotation()
    ruler.p1 = p1
    ruler.p2 = p2
    ruler.fmt = text
    ruler.fmt_x = ""
    ruler.fmt_y = ""
    ruler.style = style
    ruler.outline = outline
    ruler.main_position = pya.Annotation.PositionCenter
    ruler.main_xalign = pya.Annotation.AlignLeft
    ruler.main_yalign = pya.Annotation.AlignCenter
    view.insert_annotation(ruler)


view.set_config("ruler-color", "#ffffff")
view.set_config("ruler-halo", "true")
for name, box in inside:
    add_ruler(box.p1, box.p2, "", pya.Annotation.StyleLine, pya.Annotation.OutlineBox)
    start = box.center() - pya.DVector(len(name) * character / 2 / scale, 0)
    add_ruler(start, start, name, pya.Annotation.StyleLine, pya.Annotation.OutlineDiag)

pitch = 18 / scale
taken = []
for name, box in sorted(outside, key=lambda entry: -entry[1].center().y):
    target = pya.DPoint(box.left, box.center().y)
    blocked = any(other.left < box.left and other.bottom < target.y < other.top for other_name, other in boxes)
    if blocked:
        below = min(other.bottom for other_name, other in boxes if other.left < box.left and other.bottom < box.top and other.top > box.bottom)
        target = pya.DPoint(box.left, box.bottom)
        label_y = min(below, box.bottom) - pitch / 2
    else:
        label_y = target.y
    while any(abs(label_y - y) < pitch for y in taken):
        label_y -= pitch / 4
    taken.append(label_y)
    end = pya.DPoint(die.left - 2 / scale, label_y)
    text_width = (len(name) * character) / scale
    add_ruler(box.p1, box.p2, "", pya.Annotation.StyleLine, pya.Annotation.OutlineBox)
    add_ruler(end, target, "", pya.Annotation.StyleLine, pya.Annotation.OutlineDiag)
    start = pya.DPoint(end.x - text_width - 3 / scale, label_y)
    add_ruler(start, start, name, pya.Annotation.StyleLine, pya.Annotation.OutlineDiag)

view.zoom_box(view_box)
view.save_image(png, width, round(width * view_box.height() / view_box.width()))
