import re
import sys

import pya

# klayout -zz -rd tech=LYT -rd lefs=... -rd layout_def=DEF -rd cells=... -rd empty=REGEX -rd out=GDS -r stream.py
top_name = "flit_dll"

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the technology names its LEF relative to the DEF's folder, so the full list is given here
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top_name).cell_index()

# cells take their drawn layout from the kit, in place of the LEF abstract
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# macros without a drawn layout stay black boxes; any other empty cell is an error
allowed = re.compile(empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

merged.write(out)
print(f"wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
