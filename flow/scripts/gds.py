import sys

import pya

# Run as: klayout -zz -r flow/scripts/gds.py -rd in_def=... -rd out=... -rd top=... -rd tech=...
#   -rd layer_map=... -rd lefs="..." -rd gds="..."
# The LEF files are given with absolute paths. The technology file's own LEF list counts from
# the DEF's folder, and a DEF streamed without the technology LEF loses its vias with only a
# warning.

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# The cells from LEF are outlines only. Emptied here, they take their layout from the GDS below.
# Vias that the DEF instantiates are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL AND MACRO LAYOUT
for path in gds.split():
    layout.read(path)

# TOP ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty() and "_BITKIT_" not in cell.name:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1

stream.write(out)
print(f"{out}: {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
