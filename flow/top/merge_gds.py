import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()

# The DEF reader looks for a relative LEF path in the DEF's folder and
# skips a file that it cannot find with only a warning. Its macros then
# become cells of no size, and mirrored copies land in the wrong place.
for path in options.lefdef_config.lef_files:
    if not os.path.isabs(path) or not os.path.isfile(path):
        print("LEF file %s must exist and be given with its full path" % path)
        sys.exit(1)

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(os.environ["GDS_TOP"])

# CELL LAYOUTS
# The DEF reader builds every cell from its LEF abstract. Those cells are
# emptied, except the vias that the DEF itself defines, and the cells' own
# GDS files are read into the same layout, where cells merge by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)

# TOP CELL ALONE
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)

allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
faults = []
for cell in output.each_cell():
    if cell.is_empty() and not (allowed and re.fullmatch(allowed, cell.name)):
        faults.append("cell %s has no layout" % cell.name)
    if cell.name != top.name and cell.parent_cells() == 0:
        faults.append("cell %s is placed nowhere" % cell.name)
if faults:
    print("\n".join(faults))
    sys.exit(1)

output.write(os.environ["GDS_OUT"])
print("wrote %s, %d cells" % (os.environ["GDS_OUT"], output.cells()))
