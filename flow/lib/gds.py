# GDS of the routed block: the DEF's wires and vias with the cells' own layouts

import os
import sys

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The kit's technology file names its LEF relative to the flow's folder, so every LEF is given
# by its full path here, or the DEF would lose the vias that the LEF defines.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
if lefdef.map_file and not os.path.isabs(lefdef.map_file):
    lefdef.map_file = os.path.join(technology.base_path(), lefdef.map_file)

# Cells stay empty from the DEF and take their layout from the kit's GDS below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        used.add(cell.name)

filled = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if cell.name in used and target is not None and cell.name not in filled:
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

missing = sorted(used - filled)
if missing:
    print("gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print("gds: %s, top cell %s, %d cells from %d GDS files" % (out, top.name, len(filled), len(cells.split())))
