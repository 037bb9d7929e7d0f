import re
import time
import pya

# Run as: klayout -zz -r fill.py -rd gds=IN -rd def_file=DEF -rd top=NAME
#         -rd layers="Activ GatPoly Metal1 ..." -rd out=GDS -rd fill_out=GDS
#         [-rd edge="UM" or "WEST SOUTH EAST NORTH"] [-rd bounded="TopMetal1"]
#         [-rd device_from=GDS]

# FILL RULES
# The free area of each layer is cut into pieces by a grid of slots: a
# piece is at most cell wide and tall, at least width wide, and keeps slot
# from its neighbours and clear from every drawn shape of the layer (for
# the device layers, from every cell). Values from the kit's fill rules:
#   Activ    AFil.a 5.0 max, AFil.a1 1.0 min width, AFil.c 1.1 to Cont and
#            GatPoly (above AFil.c1, d, e); 4.9 pieces and a 1.2 slot
#            hold open areas to 65%, the AFil.g3 maximum in 800 um
#   GatPoly  GFil.a 5.0 max, GFil.b 0.7 min width, GFil.c 0.8 space,
#            GFil.d and e 1.1
#   Metal    MFil.a2 5.0 max, MFil.a1 1.0 min width, MFil.c 0.42; a 1.0 slot
#            holds open areas to 69%, under MnFil.k (75%)
#   TopMetal TM*Fil.a1 10.0 max, TM*Fil.a 5.0 min width, TM*Fil.b 3.0
#            space, and the flow platform's 4.9 to drawn shapes
# The platform's 1.0 from drawn metal left the partition's Metal2 near 22%,
# far under Mn.j (35%), so metal keeps 0.6, over the 0.42 of MFil.c.
RULES = {
    "Activ":     dict(number=1,   device=True,  width=1.0, cell=4.9,  slot=1.2, clear=1.1),
    "GatPoly":   dict(number=5,   device=True,  width=0.7, cell=4.6,  slot=1.0, clear=1.1),
    "Metal1":    dict(number=8,   device=False, width=1.0, cell=5.0,  slot=1.0, clear=0.6),
    "Metal2":    dict(number=10,  device=False, width=1.0, cell=5.0,  slot=1.0, clear=0.6),
    "Metal3":    dict(number=30,  device=False, width=1.0, cell=5.0,  slot=1.0, clear=0.6),
    "Metal4":    dict(number=50,  device=False, width=1.0, cell=5.0,  slot=1.0, clear=0.6),
    "Metal5":    dict(number=67,  device=False, width=1.0, cell=5.0,  slot=1.0, clear=0.6),
    "TopMetal1": dict(number=126, device=False, width=5.0, cell=10.0, slot=3.0, clear=4.9),
    "TopMetal2": dict(number=134, device=False, width=5.0, cell=10.0, slot=3.0, clear=4.9),
}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TRANS = 26
# Device fill keeps its clearance from these layers too, where the level's
# own top cell draws them: Activ, GatPoly, Cont, nSD, pSD, SalBlock, NWell,
# nBuLay, PWell.
DEVICE_LAYERS = (1, 5, 6, 7, 14, 28, 31, 32, 46)
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
# Macros and partitions are told from standard cells and vias by area.
MACRO_AREA = 1000.0

started = time.time()
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("no top cell " + top)
dbu = layout.dbu
# Metal fill keeps this far inside the outline, on every side or on each
edge = [float(value) for value in str(globals().get("edge", "0")).split()]
edge = edge * 4 if len(edge) == 1 else edge
if len(edge) != 4:
    raise RuntimeError("edge takes one value or four")
bounded = globals().get("bounded", "").split()
fill_layers = layers.split()
for name in fill_layers + bounded:
    if name not in RULES:
        raise RuntimeError("no fill rule for layer " + name)


def units(value):
    return int(round(value / dbu))


def indexes(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


# OUTLINE AND KEEP-OUT
# The outline is the DEF's die area. The keep-out is the area that the DEF
# blocks on every routing layer.
definition = open(def_file).read()
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition, re.M)
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M).group(1))
scale = 1.0 / (def_units * dbu)
outline = pya.Box(*[int(round(int(value) * scale)) for value in die.groups()])
if not outline.contains(top_cell.bbox().p1) or not outline.contains(top_cell.bbox().p2):
    raise RuntimeError("layout %s lies outside the die area %s" % (top_cell.dbbox(), outline.to_dtype(dbu)))

blocked = {}
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", definition, re.M | re.S)
for statement in (section.group(1).split(";") if section else []):
    layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
    if not layer or layer.group(1) not in ROUTING:
        continue
    shape = re.search(r"(RECT|POLYGON)(.*)", statement, re.S)
    numbers = [int(round(int(value) * scale)) for value in re.findall(r"-?\d+", shape.group(2))]
    points = [pya.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)]
    blocked.setdefault(layer.group(1), pya.Region()).insert(
        pya.Box(points[0], points[1]) if shape.group(1) == "RECT" else pya.Polygon(points))
keepout = pya.Region()
if all(name in blocked for name in ROUTING):
    keepout = blocked[ROUTING[0]].merged()
    for name in ROUTING[1:]:
        keepout &= blocked[name]
del definition

# INSTANCES
# Device fill keeps clear of every instance, vias included; a cell proper,
# for the check below, is one that draws a device layer.
cells = pya.Region()
device_cells = pya.Region()
draws_devices = {}
macros = []
for instance in top_cell.each_inst():
    cells.insert(instance.bbox())
    index = instance.cell.cell_index()
    if index not in draws_devices:
        draws_devices[index] = any(not instance.cell.bbox(layer).empty() for layer in layout.layer_indexes()
                                   if layout.get_info(layer).layer in DEVICE_LAYERS)
    if draws_devices[index]:
        device_cells.insert(instance.bbox())
    box = instance.cell.bbox()
    if box.width() * dbu * box.height() * dbu >= MACRO_AREA:
        macros.append(instance)
cells.merge()
macro_cells = sorted(set(instance.cell.cell_index() for instance in macros))
print("fill: %s, %d instances, macros %s, keep-out %s" % (
    top, top_cell.child_instances(),
    ", ".join("%s x%d" % (layout.cell(index).name, sum(1 for m in macros if m.cell.cell_index() == index))
              for index in macro_cells) or "none",
    keepout.bbox().to_dtype(dbu) if not keepout.is_empty() else "none"))


def drawn(number):
    region = pya.Region()
    for index in indexes(number):
        iterator = top_cell.begin_shapes_rec(index)
        iterator.unselect_cells(macro_cells)
        region.insert(iterator)
    return region


def draws(cell, number):
    return any(not cell.bbox(index).empty() for index in indexes(number))


# SLOTS
# Lines of the grid, from the outline's lower left corner.
def slots(rule):
    pitch = units(rule["cell"] + rule["slot"])
    cell = units(rule["cell"])
    lines = pya.Region()
    for x in range(outline.left + cell, outline.right, pitch):
        lines.insert(pya.Box(x, outline.bottom, x + pitch - cell, outline.top))
    for y in range(outline.bottom + cell, outline.top, pitch):
        lines.insert(pya.Box(outline.left, y, outline.right, y + pitch - cell))
    return lines


def opened(region, width):
    half = units(width / 2)
    return region.sized(-half).sized(half) & region


# RECTANGLES
# A piece with a neck under the minimum width, or a notch or neighbour
# closer than the slot, is cut into rectangles. In each cell of the grid
# they are kept largest first, each slot from those before it.
def clipped(box, taken, width):
    if not box.overlaps(taken):
        return box
    sides = [pya.Box(box.left, box.bottom, taken.left, box.top), pya.Box(taken.right, box.bottom, box.right, box.top),
             pya.Box(box.left, box.bottom, box.right, taken.bottom), pya.Box(box.left, taken.top, box.right, box.top)]
    sides = [side & box for side in sides]
    sides = [side for side in sides if not side.empty() and side.width() >= width and side.height() >= width]
    return max(sides, key=lambda side: (side.area(), side.left, side.bottom)) if sides else None


def rectangles(region, rule):
    width = units(rule["width"])
    slot = units(rule["slot"])
    pitch = units(rule["cell"] + rule["slot"])
    cells_of_grid = {}
    for polygon in region.each():
        parts = [polygon.bbox()] if polygon.is_box() else [part.bbox() for part in polygon.decompose_convex()]
        for box in parts:
            key = ((box.left - outline.left) // pitch, (box.bottom - outline.bottom) // pitch)
            cells_of_grid.setdefault(key, []).append(box)
    result = pya.Region()
    for key in sorted(cells_of_grid):
        kept = []
        for box in sorted(cells_of_grid[key], key=lambda box: (-box.area(), box.left, box.bottom)):
            for other in kept:
                box = clipped(box, other.enlarged(slot, slot), width)
                if box is None:
                    break
            if box is not None and box.width() >= width and box.height() >= width:
                kept.append(box)
        for box in kept:
            result.insert(box)
    return result


# GATE STRIPES
# The Activ fill leaves too little room for poly fill to reach the global
# GatPoly density, so poly fill also crosses each rectangle of Activ fill,
# as the kit's own fill pattern does: stripes 1.0 um wide and 0.8 apart
# (GFil.c), 0.3 inside the rectangle's lower and upper edges, with end caps
# of 0.2 (GFil.j asks 0.18), so that the slot between Activ rectangles
# must be 1.2 or more. A stripe whose
# ends come within the device clearance of a cell or drawn shape, or within
# 0.8 of other poly fill, is left out.
STRIPE = dict(width=1.0, space=0.8, inside=0.3, cap=0.2)


def gate_stripes(activ_fill, obstacles, poly_fill):
    width, space, inside, cap = (units(STRIPE[key]) for key in ("width", "space", "inside", "cap"))
    candidates = pya.Region()
    for polygon in activ_fill.each():
        if not polygon.is_box():
            continue
        box = polygon.bbox()
        count = (box.height() - 2 * inside + space) // (width + space)
        if count < 1:
            continue
        total = count * width + (count - 1) * space
        bottom = box.bottom + (box.height() - total) // 2 // units(0.005) * units(0.005)
        for stripe in range(count):
            y = bottom + stripe * (width + space)
            candidates.insert(pya.Box(box.left - cap, y, box.right + cap, y + width))
    blocked = obstacles.sized(units(RULES["GatPoly"]["clear"])) + poly_fill.sized(space)
    return candidates.not_interacting(blocked)


# FILL BY LAYER
fill_shapes = {}
device_fill = pya.Region()
# A metal-only change keeps the device fill of the layout it changes:
# with device_from, the Activ and GatPoly fill are that file's, as they
# stand, and only the metal fill is made again.
kept_device_fill = {}
if globals().get("device_from"):
    kept = pya.Layout()
    kept.read(device_from)
    for name in fill_layers:
        if RULES[name]["device"]:
            region = pya.Region()
            for index in kept.layer_indexes():
                info = kept.get_info(index)
                if info.layer == RULES[name]["number"] and info.datatype == FILL_DATATYPE:
                    region.insert(kept.top_cell().begin_shapes_rec(index))
            kept_device_fill[name] = region

for name in fill_layers:
    layer_started = time.time()
    rule = RULES[name]
    clear = units(rule["clear"])
    if name in kept_device_fill:
        placed = kept_device_fill[name]
        top_cell.shapes(layout.layer(rule["number"], FILL_DATATYPE)).insert(placed)
        device_fill += placed
        fill_shapes[name] = placed
        print("fill %s: %d shapes, %.0f um2, %.2f%% of the outline, kept from %s" % (
            name, placed.count(), placed.area() * dbu * dbu, 100.0 * placed.area() / outline.area(), device_from))
        continue
    if rule["device"]:
        obstacles = cells.dup()
        for number in DEVICE_LAYERS + (TRANS,):
            for index in indexes(number):
                if layout.get_info(index).datatype != FILL_DATATYPE:
                    obstacles.insert(top_cell.shapes(index))
        clear_of_cells = obstacles.dup()
        # Poly fill in the open keeps the device clearance from the Activ
        # fill. It crosses the Activ fill only as gate stripes, below.
        obstacles += device_fill
        area = pya.Region(outline)
    else:
        obstacles = drawn(rule["number"])
        own = obstacles.bbox()
        # A shape with slanted edges counts as its bounding box, so that
        # the fill stays rectangular.
        obstacles.merged_semantics = False
        obstacles = obstacles.rectilinear() + obstacles.non_rectilinear().extents()
        for index in indexes(rule["number"]):
            if layout.get_info(index).datatype == NOFILL_DATATYPE:
                obstacles.insert(top_cell.begin_shapes_rec(index))
        for index in indexes(TRANS):
            obstacles.insert(top_cell.begin_shapes_rec(index))
        for instance in macros:
            if draws(instance.cell, rule["number"]):
                obstacles.insert(instance.bbox())
        west, south, east, north = (units(value) for value in edge)
        area = pya.Region(pya.Box(outline.left + west, outline.bottom + south, outline.right - east, outline.top - north))
        if name in bounded:
            area &= pya.Region(own)
    obstacles += keepout
    obstacles.merge()
    # The edge of the fill area counts as a drawn shape.
    free = (area.sized(-clear) - obstacles.sized(clear)) - slots(rule)
    pieces = opened(free, rule["width"])
    markers = (pieces.width_check(units(rule["width"])).polygons(1) +
               pieces.space_check(units(rule["slot"])).polygons(1))
    placed = pieces.not_interacting(markers) + rectangles(pieces.interacting(markers), rule)
    if name == "GatPoly":
        stripes = gate_stripes(fill_shapes.get("Activ", pya.Region()), clear_of_cells + keepout, placed)
        print("fill GatPoly: %d stripes across the Activ fill, %.0f um2" % (stripes.count(), stripes.area() * dbu * dbu))
        placed += stripes
    top_cell.shapes(layout.layer(rule["number"], FILL_DATATYPE)).insert(placed)
    if rule["device"]:
        device_fill += placed
    fill_shapes[name] = placed
    print("fill %s: %d shapes, %.0f um2, %.2f%% of the outline (%.0f s)" % (
        name, placed.count(), placed.area() * dbu * dbu, 100.0 * placed.area() / outline.area(),
        time.time() - layer_started))

# CHECKS
# Nothing in the keep-out, no device fill over a cell, width and space of
# the pattern held, every shape on the kit's 5 nm grid.
grid = units(0.005)
for name, placed in fill_shapes.items():
    rule = RULES[name]
    if not placed.width_check(units(rule["width"])).is_empty():
        raise RuntimeError("%s fill under %.2f um wide" % (name, rule["width"]))
    space = STRIPE["space"] if name == "GatPoly" else rule["slot"]
    if not placed.space_check(units(space)).is_empty():
        raise RuntimeError("%s fill under %.2f um apart" % (name, space))
    if not (placed & keepout).is_empty():
        raise RuntimeError("%s fill in the keep-out" % name)
    if RULES[name]["device"] and not (placed & device_cells).is_empty():
        raise RuntimeError("%s fill over a cell" % name)
    for polygon in placed.each():
        if any(point.x % grid or point.y % grid for point in polygon.each_point_hull()):
            raise RuntimeError("%s fill off the grid at %s" % (name, polygon.bbox().to_dtype(dbu)))

# OUTPUT
# Without time stamps, so that the same input gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)

alone = pya.Layout()
alone.dbu = dbu
alone_top = alone.create_cell(top)
for name, placed in fill_shapes.items():
    alone_top.shapes(alone.layer(RULES[name]["number"], FILL_DATATYPE)).insert(placed)
alone.write(fill_out, options)
print("fill: %s and %s in %.0f s" % (out, fill_out, time.time() - started))
