# ----------------------------------------------------------------------------
# gds.py: stream the final DEF with the cells' layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/gds.py -rd def_path=... -rd lyt=... -rd top=...
#         -rd gds_files="..." -rd out=...
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# The DEF reader makes an empty cell for every LEF macro; the layouts
# replace them. Vias and the design itself stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# SRAM macros ship no layout, so they stay black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fake", cell.name):
        print(f"gds: {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is an orphan")
        errors += 1

result.write(out)
print(f"gds: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
