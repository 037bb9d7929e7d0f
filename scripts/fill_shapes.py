# Run as: klayout -zz -r fill_shapes.py -rd gds=FILL.gds -rd map=MAP -rd layers=LYP -rd out=RECTS
import re
import pya

# LAYERS
# Routing layers by the FILL rows of the flow's stream map; every other
# filler layer of the kit is named from its layer table.
routing = {}
for line in open(map):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "FILL":
        routing[(int(fields[2]), int(fields[3]))] = fields[0]
fillers = {}
for name, number, datatype in re.findall(r"<name>(\S+\.filler)</name>\s*<source>(\d+)/(\d+)", open(layers).read()):
    fillers[(int(number), int(datatype))] = name
if not routing:
    raise RuntimeError("no FILL rows in " + map)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("%s has %d top cells, one expected" % (gds, len(tops)))
top = tops[0]

# RECTANGLES
# Shapes of the whole hierarchy, in microns of the top cell. A polygon is
# cut into rectangles; a fill shape that is not Manhattan cannot be placed.
placed = {}
skipped = {}
unknown = []
lines = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    region = pya.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        continue
    key = (info.layer, info.datatype)
    if key not in routing:
        if key in fillers:
            skipped[fillers[key]] = (region.count(), region.area() * layout.dbu ** 2)
        else:
            unknown.append("%d/%d (%d shapes)" % (info.layer, info.datatype, region.count()))
        continue
    name = routing[key]
    count = 0
    for polygon in region.each():
        pieces = [polygon.bbox()] if polygon.is_box() else [piece.bbox() for piece in polygon.decompose_trapezoids() if piece.is_box()]
        if not polygon.is_box() and sum(piece.area() for piece in pieces) != polygon.area():
            raise RuntimeError("%s: a fill shape at %s is not Manhattan" % (name, polygon.bbox().to_dtype(layout.dbu)))
        for box in pieces:
            box = box.to_dtype(layout.dbu)
            lines.append("%s %.4f %.4f %.4f %.4f\n" % (name, box.left, box.bottom, box.right, box.top))
            count += 1
    placed[name] = (count, region.area() * layout.dbu ** 2)
if unknown:
    raise RuntimeError("shapes on layers that are not fill: " + ", ".join(unknown))
if not placed:
    raise RuntimeError("no fill shape on a routing layer in " + gds)

with open(out, "w") as rects:
    rects.writelines(lines)
for name in sorted(placed):
    print("fill %s: %d rectangles, %.0f um2" % (name, placed[name][0], placed[name][1]))
for name in sorted(skipped):
    print("fill %s: %d shapes, %.0f um2, not in the extraction's layers" % (name, skipped[name][0], skipped[name][1]))
print("fill shapes: %s from cell %s of %s" % (out, top.name, gds))
