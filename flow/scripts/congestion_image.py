import csv

import pya

# Run as: klayout -zz -r flow/scripts/congestion_image.py -rd gcells=... -rd outlines=... -rd out=...

# Usage bins, each above the bound before it: upper bound, label and colour
BINS = [
    (0.50, "under 50 %", 0xE0F3DB),
    (0.70, "50 to 70 %", 0xA8DDB5),
    (0.85, "70 to 85 %", 0xFDD49E),
    (1.00, "85 to 100 %", 0xFC8D59),
    (float("inf"), "over 100 %", 0xB30000),
]
BLOCKED_COLOR = 0xD0D0D0
OUTLINE_COLOR = 0x202020

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(number + 1, 0) for number in range(len(BINS))]
blocked_layer = layout.layer(10, 0)
outline_layer = layout.layer(20, 0)
text_layer = layout.layer(30, 0)

# GCELLS
# A GCell takes the higher of its horizontal and vertical usage, each over the tracks of its
# direction that the macros, straps and layer adjustments leave. A GCell without any is blocked.
counts = [0] * len(BINS)
blocked = 0
with open(gcells) as table:
    for row in csv.DictReader(table):
        box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
        ratios = [
            int(row[direction + "_usage"]) / int(row[direction + "_capacity"])
            for direction in ("horizontal", "vertical")
            if int(row[direction + "_capacity"]) > 0
        ]
        if not ratios:
            top.shapes(blocked_layer).insert(box)
            blocked += 1
            continue
        index = next(number for number, (bound, _, _) in enumerate(BINS) if max(ratios) <= bound)
        top.shapes(bin_layers[index]).insert(box)
        counts[index] += 1

# DIE AND MACROS
with open(outlines) as table:
    for row in csv.DictReader(table):
        box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
        top.shapes(outline_layer).insert(box)
        if row["kind"] == "die":
            die = box

# LEGEND
size = die.height() / 14
x = die.right + size
y = die.top
top.shapes(text_layer).insert(pya.DText("GCell usage", pya.DTrans(x, y - 0.3 * size), 0.4 * size, 0))
entries = [(layer, label) for layer, (_, label, _) in zip(bin_layers, BINS)] + [(blocked_layer, "blocked")]
for layer, label in entries:
    y -= 1.6 * size
    top.shapes(layer).insert(pya.DBox(x, y, x + size, y + size))
    top.shapes(text_layer).insert(pya.DText(label, pya.DTrans(x + 1.4 * size, y + 0.5 * size), 0.4 * size, 0))
legend = pya.DBox(die.left, die.bottom, x + 6 * size, die.top)

for (_, label, _), count in zip(BINS, counts):
    print("%-12s %6d GCells" % (label, count))
print("%-12s %6d GCells" % ("blocked", blocked))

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


for layer, (_, _, color) in zip(bin_layers, BINS):
    show(layer, color, color, 0, True)
show(blocked_layer, BLOCKED_COLOR, BLOCKED_COLOR, 0, True)
show(outline_layer, OUTLINE_COLOR, OUTLINE_COLOR, 2, False)
# Labels are drawn in the text colour. A white frame hides the dot at each label's origin.
show(text_layer, 0xFFFFFF, 0xFFFFFF, 1, False)

view.max_hier()
view.zoom_box(legend.enlarged(size / 2, size / 2))
view.save_image(out, 960, 640)
