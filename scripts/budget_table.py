#!/usr/bin/env python3
"""Port budgets of one sign-off configuration by mode: the delays that its SDC
sets on each port of the level beside the configuration's limits."""
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

MODES = ("func", "shift")

# The SDC is evaluated with its timing commands replaced by procs that only
# record their arguments, so the table shows exactly what the level was
# closed against. Budgets count from the mean clock arrival at the registers,
# which needs a timer, so at_mean_arrival gives the clock alone.
RECORDER = r"""
set ::delays {}
set ::cases {}
set ::bounds {}
set ::no_hold {}
set ::periods {}
set ::drive {}
proc unknown {args} {}
proc source {args} {}
proc current_design {args} {}
proc get_ports {patterns} { lmap pattern $patterns { string cat port: $pattern } }
proc get_clocks {patterns} { lmap pattern $patterns { string cat clock: $pattern } }
proc all_inputs {} { return {port:*} }
proc all_outputs {} { return {port:*} }
proc at_mean_arrival {clock} { list -clock $clock }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  lappend ::periods $name [lindex $args [expr {[lsearch $args -period] + 1}]]
}
proc record_delay {kind args} {
  set clock ""
  set sides {min max}
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      default { lappend rest $word }
    }
  }
  lassign $rest value objects
  foreach side $sides {
    foreach object [concat {*}$objects] {
      lappend ::delays [list $kind $side $value $clock $object]
    }
  }
}
proc set_input_delay {args} { record_delay input {*}$args }
proc set_output_delay {args} { record_delay output {*}$args }
proc set_case_analysis {value objects} {
  foreach object [concat {*}$objects] { lappend ::cases [list $object $value] }
}
proc set_max_delay {value args} {
  set from [lindex $args [expr {[lsearch $args -from] + 1}]]
  foreach object [concat {*}$from] { lappend ::bounds [list $object $value] }
}
proc set_false_path {args} {
  if {"-hold" in $args} {
    foreach object [concat {*}[lindex $args [expr {[lsearch $args -from] + 1}]]] { lappend ::no_hold $object }
  }
}
proc set_driving_cell {args} { lappend ::drive driver [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] }
proc set_load {value args} { lappend ::drive load_pf $value }
"""


def read_ports(abstract):
    text = Path(abstract).read_text()
    ports = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match.group(2), re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", match.group(2), re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports.append((match.group(1), direction.group(1).lower() if direction else ""))
    if not ports:
        sys.exit(f"budget_table: no signal pins in {abstract}")
    return sorted(ports, key=lambda port: (base_of(port[0]), index_of(port[0])))


def index_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(pattern, name):
    literal = pattern.replace("[", "[[]")
    return fnmatch.fnmatchcase(name, literal) or fnmatch.fnmatchcase(base_of(name), literal)


def evaluate(sdc):
    tcl = tkinter.Tcl()
    tcl.eval(RECORDER)
    tcl.eval(Path(sdc).read_text())
    split = lambda name: [tcl.splitlist(item) for item in tcl.splitlist(tcl.getvar(name))]
    return {
        "delays": split("::delays"),
        "cases": split("::cases"),
        "bounds": split("::bounds"),
        "no_hold": list(tcl.splitlist(tcl.getvar("::no_hold"))),
        "periods": dict(zip(*[iter(tcl.splitlist(tcl.getvar("::periods")))] * 2)),
        "drive": dict(zip(*[iter(tcl.splitlist(tcl.getvar("::drive")))] * 2)),
    }


def ports_of(objects, name):
    return any(obj.startswith("port:") and matches(obj[5:], name) for obj in objects)


def limit_for(entries, name, mode, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(matches(pattern, name) for pattern in names):
            if key in entry:
                return entry[key]
    return None


def bits_text(names):
    indices = [int(m.group(1)) for m in (re.search(r"\[(\d+)\]$", n) for n in names) if m]
    if len(indices) != len(names):
        return ""
    spans, start = [], indices[0]
    for previous, current in zip(indices, indices[1:] + [None]):
        if current != previous + 1:
            spans.append(f"{start}" if start == previous else f"{start}:{previous}")
            start = current
    return "[" + ",".join(spans) + "]"


def number(value):
    return "-" if value is None else f"{float(value):.2f}"


# Port entries of a configuration and of every file it includes, its own first
def port_entries(path):
    config = tomllib.loads(Path(path).read_text())
    entries = config.get("timing", {}).get("port", [])
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries = entries + port_entries(name)
    return entries


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: budget_table.py CONFIGURATION ABSTRACT.lef OUTPUT")
    configuration, abstract, output = sys.argv[1:]
    config_path = Path("signoff") / f"{configuration}.toml"
    if not config_path.is_file():
        sys.exit(f"budget_table: no sign-off configuration {config_path}")
    entries = port_entries(config_path)
    if not entries:
        sys.exit(f"budget_table: {config_path} has no [[timing.port]]")
    ports = read_ports(abstract)

    rows = []
    notes = []
    for mode in MODES:
        sdc = Path("constraints") / f"{configuration}.{mode}.sdc"
        found = evaluate(sdc)
        if not found["delays"]:
            sys.exit(f"budget_table: {sdc} sets no port delays")
        periods = ", ".join(f"{clock} {period} ns" for clock, period in found["periods"].items())
        notes.append(f"# {mode}: {sdc}, clocks {periods}, driver {found['drive'].get('driver', '-')}, "
                     f"load {float(found['drive'].get('load_pf', 'nan')) * 1000:.0f} fF")
        for name, direction in ports:
            if name in found["periods"]:
                rows.append((name, name, direction, mode, name, "-", "-", "-", "-",
                             f"clock, period {found['periods'][name]} ns"))
                continue
            delay = {"min": None, "max": None}
            clock = ""
            for kind, side, value, clock_name, obj in found["delays"]:
                if kind == direction and obj.startswith("port:") and matches(obj[5:], name):
                    delay[side] = value
                    clock = clock_name
            extra = []
            for obj, value in found["cases"]:
                if ports_of([obj], name):
                    extra.append(f"held at {value}")
            for obj, value in found["bounds"]:
                if ports_of([obj], name):
                    extra.append(f"max delay {value} ns")
            if ports_of(found["no_hold"], name):
                extra.append("no hold check")
            limit = limit_for(entries, name, mode, direction)
            if clock == "" and not extra:
                extra.append("no budget in the SDC")
            low, high = (limit or (None, None))
            rows.append((base_of(name), name, direction, mode, clock, number(delay["min"]), number(delay["max"]),
                         number(low), number(high), ", ".join(extra)))

    grouped = []
    for row in rows:
        key = (row[0],) + row[2:]
        if grouped and grouped[-1][0] == key:
            grouped[-1][1].append(row[1])
        else:
            grouped.append((key, [row[1]]))

    lines = [
        f"# generated by scripts/budget_table.py from constraints/{configuration}.func.sdc, constraints/{configuration}.shift.sdc, "
        f"{config_path} [[timing.port]] (its own entries, then those of its include) and the pins of {abstract}",
        "# delays in ns from the mean clock arrival at the level's registers; for an input the latest (max) and",
        "# earliest (min) arrival after the edge, for an output the time kept by the receiver (max) and its hold (min);",
        "# limit: the sign-off configuration's input_ns or output_ns of the first entry matching the port",
    ] + notes + [
        f"{'port':<22} {'dir':<6} {'mode':<5} {'clock':<5} {'sdc min':>8} {'sdc max':>8} {'limit min':>9} {'limit max':>9}  note",
    ]
    for key, names in grouped:
        base, direction, mode, clock, low, high, limit_low, limit_high, extra = key
        port = base + bits_text(names) if len(names) > 1 or names[0] != base else base
        lines.append(f"{port:<22} {direction:<6} {mode:<5} {clock or '-':<5} {low:>8} {high:>8} {limit_low:>9} {limit_high:>9}  {extra}".rstrip())
    Path(output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
