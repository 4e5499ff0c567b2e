import sys

import pya

# Run as: klayout -zz -r scripts/eco/mask_diff.py -rd before=A.gds -rd after=B.gds -rd layer_map=MAP -rd report=OUT
# Compares two streams of one block layer by layer. The cells and macros below the top must be
# placed alike. The top's own shapes and its via cells are merged per layer and compared by XOR.

names = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
        key = (int(fields[2]), int(fields[3]))
        names.setdefault(key, f"{fields[0]} {fields[1]}")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            found.append((name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


def region(layout, top, layer_index):
    merged = pya.Region(top.shapes(layer_index))
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_"):
            merged.insert(pya.Region(cell.begin_shapes_rec(layer_index)).transformed(instance.cplx_trans))
    return merged.merged()


before_layout, before_top = load(before)
after_layout, after_top = load(after)
lines = []
status = 0
if placements(before_layout, before_top) != placements(after_layout, after_top):
    lines.append("cells: the placed cells and macros differ")
    status = 1

keys = set()
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
changed = []
for key in sorted(keys):
    regions = []
    for layout, top in ((before_layout, before_top), (after_layout, after_top)):
        index = layout.find_layer(key[0], key[1])
        regions.append(region(layout, top, index) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() * before_layout.dbu ** 2
    name = names.get(key, "")
    lines.append(f"{key[0]:4d}/{key[1]:<3d} {name:32} {'changed' if area else 'same':8} {area:12.3f} um2 differ")
    if area:
        changed.append(name.split()[0] if name else f"{key[0]}/{key[1]}")
lines.append("changed masks: " + (" ".join(dict.fromkeys(changed)) if changed else "none"))
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(status)
