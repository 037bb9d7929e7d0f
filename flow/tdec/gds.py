import os
import pya

# Run as: klayout -zz -r gds.py -rd tech=LYT -rd def_file=DEF -rd lefs="A B"
#         -rd layouts="C D" -rd top=NAME -rd out=GDS

# DEF WITH ITS LEF VIEWS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# The layer map is named relative to the technology file.
if not os.path.isabs(options.lefdef_config.map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
layout = pya.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("top cell %s not found" % top)
placed = set()
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA") and "_VIA" not in name:
        placed.add(name)

# CELL LAYOUTS
# Each layout file replaces the abstract of every cell it holds, the
# partition's with its own cells and banks.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in layouts.split():
    names = pya.Layout()
    names.read(path)
    found.update(cell.name for cell in names.each_cell())
    layout.read(path, replace)

missing = sorted(name for name in placed if name not in found)
if missing:
    raise RuntimeError("placed cells without a layout: " + " ".join(missing))

for cell in layout.top_cells():
    if cell.name != top:
        cell.delete()
layout.write(out)
print("gds: %s, %d placed cells from %d layout files" % (out, len(placed), len(layouts.split())))
