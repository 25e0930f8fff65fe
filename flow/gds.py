import os
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# the reader looks for the layer map beside the DEF unless the path is whole
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the DEF reader makes each cell from its LEF abstract; those are emptied and filled from the layouts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)

for path in cells.split():
    layout.read(path)

missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out_file)
print("gds: %s with %d cells, %d of them from the kit" % (out_file, result.cells(), len(abstracts)))
