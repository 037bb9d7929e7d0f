#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--partition", default="siso_pair")
parser.add_argument("--top-def", required=True)
parser.add_argument("--top-gds", required=True)
parser.add_argument("--top-lef", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--pair-gds", required=True)
parser.add_argument("--pair-lef", required=True)
parser.add_argument("--pair-netlist", required=True, help="the partition netlist that flat timing reads")
parser.add_argument("--pair-written", required=True, help="the netlist the partition's flow wrote")
parser.add_argument("--pair-libs", required=True, nargs="+", help="Liberty views the partition wrote")
parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
parser.add_argument("--faults", default="", help="Python file that spoils the inputs once read")
parser.add_argument("--fill-edge", type=float, default=None,
                    help="the partition's metal fill stands this far inside its outline")
parser.add_argument("--fill-layers", nargs="*", default=[], help="the layers of the partition's metal fill")
args = parser.parse_args()
name = args.partition
failed = False


def item(ok, text):
    global failed
    print("%s one partition %s" % ("PASS" if ok else "FAIL", text))
    failed = failed or not ok


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


missing = [path for path in [args.top_def, args.top_gds, args.top_lef, args.top_netlist, args.pair_gds,
                             args.pair_lef, args.pair_netlist, args.signoff] + args.pair_libs
           if not Path(path).is_file()]
if missing:
    item(False, "inputs: cannot read %s" % ", ".join(missing))
    sys.exit(1)

# INPUTS
top_def = Path(args.top_def).read_text()
top_lef = Path(args.top_lef).read_text()
pair_lef = Path(args.pair_lef).read_text()
top_layout = db.Layout()
top_layout.read(args.top_gds)
pair_layout = db.Layout()
pair_layout.read(args.pair_gds)
if args.faults:
    exec(Path(args.faults).read_text())


# DEF PLACEMENTS
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", top_def, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", top_def, re.M | re.S).group(1)
placements = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+\s+)*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         components, re.M):
    instance, master, x, y, orient = match.groups()
    if master.startswith(name) or instance.startswith("u_pair"):
        placements[instance] = (master, int(x) / def_units, int(y) / def_units, orient)
masters = sorted({placement[0] for placement in placements.values()})
item(masters == [name] and len(placements) == 4,
     "def: %d placements of %s (%s)" % (len(placements), ", ".join(masters) or "no master",
                                        ", ".join("%s %s (%.2f, %.2f) %s" % (instance, *placement)
                                                  for instance, placement in sorted(placements.items()))))


# LAYOUT CONTENT
# A cell's hash covers its shapes on every layer and the hashes, positions
# and orientations of the cells it places, so that cell names play no part.
def content_hashes(layout):
    layers = {index: "%d/%d" % (info.layer, info.datatype) for index, info in
              zip(layout.layer_indexes(), layout.layer_infos())}
    hashes = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        parts = []
        for layer, label in sorted(layers.items(), key=lambda entry: entry[1]):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                parts.append(label + ":" + ";".join(shapes))
        placed = []
        for instance in cell.each_inst():
            child = hashes[instance.cell_index]
            array = "" if not instance.is_regular_array() else \
                "%s,%s,%d,%d" % (instance.a, instance.b, instance.na, instance.nb)
            placed.append("%s@%s%s" % (child, instance.trans, array))
        parts.append("|".join(sorted(placed)))
        hashes[index] = digest("\n".join(parts).encode())
    return hashes


pair_cells = [cell for cell in pair_layout.top_cells() if cell.name == name]
if len(pair_cells) != 1:
    item(False, "partition gds: %s has no top cell %s" % (args.pair_gds, name))
    sys.exit(1)
pair_hash = content_hashes(pair_layout)[pair_cells[0].cell_index()]
pair_box = pair_cells[0].bbox()

top_hashes = content_hashes(top_layout)
top_cells = [cell for cell in top_layout.top_cells() if cell.name == "tdec"]
if len(top_cells) != 1:
    item(False, "top gds: %s has no top cell tdec" % args.top_gds)
    sys.exit(1)

# Every cell of the partition's size or name in the top, and where it sits
dbu = top_layout.dbu
found = []
for instance in top_cells[0].each_inst():
    cell = top_layout.cell(instance.cell_index)
    box = cell.bbox()
    same_size = box.width() * dbu == pair_box.width() * pair_layout.dbu and \
        box.height() * dbu == pair_box.height() * pair_layout.dbu
    if cell.name.startswith(name) or same_size or top_hashes[instance.cell_index] == pair_hash:
        found.append((cell.name, top_hashes[instance.cell_index], instance.trans, instance.bbox()))
kinds = sorted({(entry[0], entry[1]) for entry in found})
item(len(kinds) == 1 and kinds[0][1] == pair_hash and len(found) == 4,
     "gds: %d partition placements of %d cell(s) %s, partition gds %s %s" % (
         len(found), len(kinds), ", ".join("%s %s" % kind for kind in kinds), name, pair_hash))
for cell_name, cell_hash, trans, box in sorted(found, key=lambda entry: entry[2].disp.x):
    print("placement %s at (%.2f, %.2f) %s, content %s" % (
        cell_name, trans.disp.x * dbu, trans.disp.y * dbu, trans.to_s().split()[0], cell_hash))

# Each placement in the GDS where the DEF places it
# The DEF gives the lower left corner of the placed outline.
orientations = {"N": "r0", "W": "r90", "S": "r180", "E": "r270", "FS": "m0", "FE": "m45", "FN": "m90", "FW": "m135"}
gds_places = sorted((round(box.left * dbu, 3), round(box.bottom * dbu, 3), trans.to_s().split()[0])
                    for cell_name, cell_hash, trans, box in found)
def_places = sorted((round(x, 3), round(y, 3), orientations.get(orient, orient))
                    for master, x, y, orient in placements.values())
item(gds_places == def_places, "gds placements at the def's: %s" % (
    "all four" if gds_places == def_places else "gds %s, def %s" % (gds_places, def_places)))


# ABSTRACT
def lef_macro(text):
    match = re.search(r"^MACRO %s\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        return None
    body = match.group(1)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    header = re.sub(r"^  (PIN|OBS).*", "", body, flags=re.M | re.S)
    rectangles = []
    if obstructions:
        layer = ""
        for line in obstructions.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect:
                rectangles.append((layer, *map(float, rect.groups())))
    return header, pins, rectangles


def pin_rectangles(body):
    found = []
    layer = ""
    for line in body.splitlines():
        layer_match = re.match(r"\s*LAYER (\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if rect:
            found.append((layer, *map(float, rect.groups())))
    return found


top_macro = lef_macro(top_lef)
pair_macro = lef_macro(pair_lef)
if top_macro is None or pair_macro is None:
    item(False, "lef: no macro %s in %s" % (name, args.top_lef if top_macro is None else args.pair_lef))
    sys.exit(1)
top_header, top_pins, top_obstructions = top_macro
pair_header, pair_pins, pair_obstructions = pair_macro
order_same = [pin for pin, body in top_pins] == [pin for pin, body in pair_pins]
changed = [pin for (pin, body), (other, other_body) in zip(top_pins, pair_pins) if body != other_body or pin != other]
item(top_header == pair_header and order_same and not changed and len(top_pins) == len(pair_pins),
     "lef: %d pins of the top's abstract against %d of the partition's, %s, %s" % (
         len(top_pins), len(pair_pins), "same order" if order_same else "order differs",
         "same geometry and properties" if not changed and top_header == pair_header else
         "differ in %s" % (" ".join(changed[:5]) or "size, class or origin")))

# The top's copy may only drop obstructions inside pins of the same layer,
# and add obstructions over the partition's metal fill, which its own
# abstract leaves out: on a fill layer, inside the outline less the fill's
# edge band.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", pair_header, re.M)
width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
fill_box = None if args.fill_edge is None else (args.fill_edge, args.fill_edge, width - args.fill_edge, height - args.fill_edge)
shapes = {}
for pin, body in pair_pins:
    for layer, *box in pin_rectangles(body):
        shapes.setdefault(layer, []).append(box)
margin = 0.05
remaining = list(pair_obstructions)
extra = []
fill_added = []
for rectangle in top_obstructions:
    layer, x0, y0, x1, y1 = rectangle
    if rectangle in remaining:
        remaining.remove(rectangle)
    elif fill_box and layer in args.fill_layers and x0 >= fill_box[0] - margin and y0 >= fill_box[1] - margin \
            and x1 <= fill_box[2] + margin and y1 <= fill_box[3] + margin:
        fill_added.append(rectangle)
    else:
        extra.append(rectangle)
outside = [(layer, x0, y0, x1, y1) for layer, x0, y0, x1, y1 in remaining
           if not any(x0 >= px0 - margin and y0 >= py0 - margin and x1 <= px1 + margin and y1 <= py1 + margin
                      for px0, py0, px1, py1 in shapes.get(layer, []))]
item(not extra and not outside,
     "lef obstructions: %d of %d kept, %d dropped all inside pins, %d over the fill added%s" % (
         len(top_obstructions) - len(extra) - len(fill_added), len(pair_obstructions), len(remaining) - len(outside),
         len(fill_added),
         "" if not extra and not outside else ", %d added, %d dropped outside pins (%s)" % (
             len(extra), len(outside), (extra + outside)[:2])))
lef_signals = {pin: re.search(r"DIRECTION (\w+)", body).group(1).lower() for pin, body in pair_pins
               if "USE SIGNAL" in body or "USE CLOCK" in body}


# LIBERTY VIEWS
# Macro entries of the configuration and of every file it includes
# and the [vars] that their paths name
def macro_entries(path):
    configuration = tomllib.loads(Path(path).read_text())
    entries = configuration.get("macro", [])
    variables = dict(configuration.get("vars", {}))
    included = configuration.get("include", [])
    for included_path in [included] if isinstance(included, str) else included:
        more_entries, more_variables = macro_entries(included_path)
        entries = entries + more_entries
        variables.update(more_variables)
    return entries, variables


entries, variables = macro_entries(args.signoff)
macro = [entry for entry in entries if entry.get("name") == name]
read_libs = [re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), path)
             for path in (macro[0].get("lib", {}).values() if len(macro) == 1 else [])]
written = {digest(Path(path).read_bytes()): path for path in args.pair_libs}
unmatched = []
for path in read_libs:
    if not Path(path).is_file() or digest(Path(path).read_bytes()) not in written:
        unmatched.append(path)
item(len(macro) == 1 and read_libs and not unmatched,
     "liberty: sign-off reads %d view(s) of %s, %s" % (
         len(read_libs), name, "each equal to one the partition wrote" if read_libs and not unmatched else
         "not written by the partition: %s" % (", ".join(unmatched) or "none named")))

for path in args.pair_libs:
    text = Path(path).read_text()
    cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{(.*)' % name, text, re.S)
    pins = {}
    if cell:
        for match in re.finditer(r'(?<!pg_)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', cell.group(1)):
            pins[match.group(1)] = match.group(2)
    item(pins == lef_signals, "liberty pins %s: %d against %d of the abstract%s" % (
        Path(path).name, len(pins), len(lef_signals), "" if pins == lef_signals else ", differ in %s" % sorted(
            set(pins.items()) ^ set(lef_signals.items()))[:4]))


# NETLISTS
def ports(text, module):
    match = re.search(r"^module %s\b(.*?)^endmodule" % module, text, re.M | re.S)
    if match is None:
        return None
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for port in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    found["%s[%d]" % (port, bit)] = direction
            else:
                found[port] = direction
    return found


top_text = Path(args.top_netlist).read_text()
pair_text = Path(args.pair_netlist).read_text()
definitions = len(re.findall(r"^\s*module\s+%s\b" % name, top_text, re.M)) + \
    len(re.findall(r"^\s*module\s+%s\b" % name, pair_text, re.M))
instances = re.findall(r"^\s*%s\s+(\S+)\s*\((.*?)\);" % name, top_text, re.M | re.S)
connected = {instance: sorted(re.findall(r"\.(\w+)\s*\(", body)) for instance, body in instances}
port_sets = {tuple(ports_of) for ports_of in connected.values()}
item(definitions == 1 and len(instances) == 4 and len(port_sets) == 1,
     "netlist: %d definition(s) of %s, %d instances (%s), %s" % (
         definitions, name, len(instances), " ".join(sorted(connected)),
         "each connecting the same %d ports" % len(next(iter(port_sets))) if len(port_sets) == 1 else
         "connecting different ports"))

pair_ports = ports(pair_text, name)
item(pair_ports == lef_signals, "netlist ports: %d against %d pins of the abstract%s" % (
    len(pair_ports or {}), len(lef_signals), "" if pair_ports == lef_signals else ", differ in %s" % sorted(
        set((pair_ports or {}).items()) ^ set(lef_signals.items()))[:4]))

if Path(args.pair_written).is_file():
    used = digest(Path(args.pair_netlist).read_bytes())
    own = digest(Path(args.pair_written).read_bytes())
    item(used == own, "flat netlist: %s %s, partition's %s %s" % (args.pair_netlist, used, args.pair_written, own))
else:
    item(False, "flat netlist: the partition wrote no %s" % args.pair_written)

print("FIGURE one_partition placements %d cells %d content %s pins %d" % (len(found), len(kinds), pair_hash, len(top_pins)))
sys.exit(1 if failed else 0)
