# Run as: klayout -zz -r pin_grid.py -rd gds=GDS -rd top=NAME [-rd layer=8/2]
#         [-rd macros="RM_IHPSG13_*_bm_bist"] [-rd grid=0.005] [-rd faults=PY]
# Every shape of the layer outside the kit's macros lies on the grid. The
# off-grid shapes inside the macros are counted apart, as the kit draws them.
import fnmatch
import pya

layer_text = globals().get("layer", "8/2")
patterns = globals().get("macros", "RM_IHPSG13_*_bm_bist").split()
grid_um = float(globals().get("grid", "0.005"))

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print("FAIL pin grid: no top cell %s in %s" % (top, gds))
    raise SystemExit(1)
number, datatype = (int(value) for value in layer_text.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    print("FAIL pin grid: no layer %s in %s" % (layer_text, gds))
    raise SystemExit(1)
grid = int(round(grid_um / layout.dbu))
if globals().get("faults"):
    exec(open(faults).read())
macros = [cell.cell_index() for cell in layout.each_cell() if any(fnmatch.fnmatch(cell.name, p) for p in patterns)]


def off_grid(iterator):
    count = 0
    shapes = 0
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        shapes += 1
        if any(value % grid for value in (box.left, box.right, box.bottom, box.top)):
            count += 1
        iterator.next()
    return count, shapes


outside = top_cell.begin_shapes_rec(index)
outside.unselect_cells(macros)
count, shapes = off_grid(outside)
inside_count = 0
inside_shapes = 0
for macro in macros:
    if layout.cell(macro).is_top():
        continue
    inside_count_one, inside_shapes_one = off_grid(layout.cell(macro).begin_shapes_rec(index))
    inside_count += inside_count_one
    inside_shapes += inside_shapes_one
names = ", ".join(layout.cell(macro).name for macro in macros) or "none"
verdict = "PASS" if count == 0 and shapes > 0 else "FAIL"
print("%s pin grid %s: %d of %d shapes outside the kit's macros off the %.3f um grid; "
      "inside the macros' own cells (%s) %d of %d" % (
          verdict, layer_text, count, shapes, grid_um, names, inside_count, inside_shapes))
raise SystemExit(0 if verdict == "PASS" else 1)
