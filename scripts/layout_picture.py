# ============================================================================
# layout_picture.py : layout picture of a level's units, by KLayout
# ============================================================================

import math
import os
import sys

import pya


def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


# Units file of layout_units.tcl
path = os.environ.get("UNITS", "")
if not os.path.isfile(path):
    fail("no units file '%s'" % path)

outlines = {}
units = {}
boxes = []
with open(path) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("die", "core"):
                outlines[words[0]] = pya.DBox(*map(float, words[1:5]))
            elif words[0] == "unit":
                units[words[1]] = (int(words[2].lstrip("#"), 16), " ".join(words[3:]))
            elif words[0] in ("cell", "macro"):
                boxes.append((words[0], words[1], pya.DBox(*map(float, words[2:6])), " ".join(words[6:])))
            else:
                raise ValueError(words[0])
        except (ValueError, TypeError, IndexError):
            fail("%s:%d: cannot read '%s'" % (path, number, line.strip()))

if "die" not in outlines or not units or not boxes:
    fail("%s holds no die, units or cells" % path)
unknown = {unit for kind, unit, box, name in boxes} - set(units)
if unknown:
    fail("%s: cells of undeclared units %s" % (path, ", ".join(sorted(unknown))))

# Scale
# KLayout draws its default font at a fixed pixel size whatever the zoom,
# so the legend under the die is laid out in pixels.
width = int(os.environ["WIDTH"])
height = int(os.environ["HEIGHT"])
margin = 12
row = 22
rows = math.ceil(len(units) / 2)
die = outlines["die"]
scale = max(die.width() / (width - 2 * margin),
            die.height() / (height - 3 * margin - rows * row))
left = die.center().x - scale * width / 2
top = die.top + scale * margin
window = pya.DBox(left, top - scale * height, left + scale * width, top)

# Shapes
layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell("picture")
layers = {unit: layout.layer(n + 1, 0) for n, unit in enumerate(units)}
outline = layout.layer(len(units) + 1, 0)
legend = layout.layer(len(units) + 2, 0)

# Macros are outlined, and named where the name fits
for kind, unit, box, name in boxes:
    picture.shapes(layers[unit]).insert(box)
    if kind == "macro":
        picture.shapes(outline).insert(box)
    if kind == "macro" and box.width() > scale * (10 * len(name) + 12):
        picture.shapes(legend).insert(pya.DText(name, box.left + scale * 6, box.top - scale * 20))
for box in outlines.values():
    picture.shapes(outline).insert(box)

# Legend
column = (width - 2 * margin) / 2
for n, (unit, (colour, text)) in enumerate(units.items()):
    x = window.left + scale * (margin + (n // rows) * column)
    y = die.bottom - scale * (2 * margin + (n % rows) * row + 14)
    swatch = pya.DBox(x, y, x + scale * 14, y + scale * 14)
    picture.shapes(layers[unit]).insert(swatch)
    picture.shapes(outline).insert(swatch)
    picture.shapes(legend).insert(pya.DText(text, x + scale * 22, y + scale * 1))

# View
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(layers[unit], colour, colour, 0) for unit, (colour, text) in units.items()]
# Texts take text-color, and a white frame hides their origin marks
styles += [(outline, 0x303030, 0x303030, 1), (legend, 0xffffff, 0xffffff, 1)]
for layer, fill, frame, dither in styles:
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.max_hier()
view.zoom_box(window)
view.save_image(os.environ["OUT"], width, height)
print("layout_picture: %d cells, %d units -> %s" % (len(boxes), len(units), os.environ["OUT"]))
