import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# Absolute LEF paths: the technology file's own are relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with only a warning.
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are outlines only, and take their layouts from the kit's GDS. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Macros that the kit ships with an abstract alone (its fakeram SRAMs) stay empty cells, by name pattern.
allowed_empty = [re.compile(pattern) for pattern in globals().get("allow_empty", "").split()]

errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        if any(pattern.fullmatch(cell.name) for pattern in allowed_empty):
            print(f"stream: cell {cell.name} has no layout in the kit, left empty")
            continue
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"stream: {out}, {result.cells()} cells")
