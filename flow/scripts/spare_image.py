import csv

import pya

# Run as: klayout -zz -r flow/scripts/spare_image.py -rd cells=... -rd out=...

COLORS = [0xE41A1C, 0x377EB8, 0x4DAF4A, 0x984EA3, 0xFF7F00, 0xA65628]
MACRO_COLOR = 0xD0D0D0
OUTLINE_COLOR = 0x202020
MARK = 12.0                                   # um, each spare cell drawn as a square this wide

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_cells")
macro_layer = layout.layer(10, 0)
outline_layer = layout.layer(20, 0)
text_layer = layout.layer(30, 0)
group_layers = {}

# CELLS
counts = {}
with open(cells) as table:
    for row in csv.DictReader(table):
        box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
        if row["kind"] == "die":
            die = box
            top.shapes(outline_layer).insert(box)
        elif row["kind"] == "macro":
            top.shapes(macro_layer).insert(box)
            top.shapes(outline_layer).insert(box)
        else:
            group = row["group"]
            if group not in group_layers:
                group_layers[group] = layout.layer(len(group_layers) + 1, 0)
            centre = box.center()
            top.shapes(group_layers[group]).insert(pya.DBox(centre.x - MARK / 2, centre.y - MARK / 2, centre.x + MARK / 2, centre.y + MARK / 2))
            counts[group] = counts.get(group, 0) + 1

# LEGEND
size = die.height() / 14
x = die.right + size
y = die.top
top.shapes(text_layer).insert(pya.DText("spare cells", pya.DTrans(x, y - 0.3 * size), 0.4 * size, 0))
for group, layer in group_layers.items():
    y -= 1.6 * size
    top.shapes(layer).insert(pya.DBox(x, y, x + size, y + size))
    top.shapes(text_layer).insert(pya.DText("%s (%d)" % (group, counts[group]), pya.DTrans(x + 1.4 * size, y + 0.5 * size), 0.4 * size, 0))
legend = pya.DBox(die.left, die.bottom, x + 6 * size, die.top)
for group in group_layers:
    print("%-10s %4d spare cells" % (group, counts[group]))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")


def show(layer, fill, frame, width, solid):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (layout.get_info(layer).layer, layout.get_info(layer).datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)


show(macro_layer, MACRO_COLOR, MACRO_COLOR, 0, True)
for index, layer in enumerate(group_layers.values()):
    show(layer, COLORS[index % len(COLORS)], COLORS[index % len(COLORS)], 0, True)
show(outline_layer, OUTLINE_COLOR, OUTLINE_COLOR, 2, False)
show(text_layer, 0xFFFFFF, 0xFFFFFF, 1, False)

view.max_hier()
view.zoom_box(legend.enlarged(size / 2, size / 2))
view.save_image(out, 960, 640)
