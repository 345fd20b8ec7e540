import os
import re
import sys

import pya

lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256")]
cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
allow_empty = re.compile(globals().get("allow_empty", "fake.*"))

# READ
# The technology's LEF paths would count from the DEF's folder, so every LEF
# is given here with its full path.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The abstracts that the DEF reader made are emptied, and the kit's layouts
# fill the cells of the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# CHECK AND WRITE
errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA_"):
        if allow_empty.match(child.name):
            print(f"stream: {child.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {child.name} has no layout")
            errors += 1
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"stream: {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)
