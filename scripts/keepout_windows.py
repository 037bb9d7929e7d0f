import sys

import klayout.db as db

# LAYERS
# Drawn and filler datatypes, as the kit's density rules count them
LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
}

# WINDOWS
# The 800 um windows at a 400 um step that overlap the monitor keep-out in
# the south-west corner
WINDOW = 800.0
ORIGINS = [(0, 0), (0, 400), (400, 0), (400, 400), (800, 0), (800, 400)]


def coverage(layout, top, pairs, x, y):
    box = db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(layout.dbu)
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)))
    region.merge()
    area = (region & db.Region(box)).area() * layout.dbu ** 2
    return 100.0 * area / WINDOW ** 2


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    for name, pairs in LAYERS.items():
        values = [coverage(layout, top, pairs, x, y) for x, y in ORIGINS]
        listed = " ".join(f"{value:.1f}" for value in values)
        print(f"{name}: {listed} (min {min(values):.1f}, max {max(values):.1f}) %")


main()
