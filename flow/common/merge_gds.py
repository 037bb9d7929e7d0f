# Streams a routed DEF to GDS with the cells' and SRAMs' own layouts.
# Run as: klayout -zz -r merge_gds.py -rd def_file=D -rd out=O -rd top=T
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd map=M
import pya

lefs = lefs.split()
layouts = gds.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = layouts
# Every cell must come from a layout: a LEF outline left in place of one
# would pass here and fail the deck's checks.
config.macro_resolution_mode = 2
config.produce_pins = True
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(def_file, options)

empty = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("no top cell " + top)
layout.write(out)
print("gds: %s, %d cells" % (out, layout.cells()))
