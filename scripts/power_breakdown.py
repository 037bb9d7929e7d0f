#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWERS = ("internal", "switching", "leakage", "total")
Row = namedtuple("Row", ("instance", "cell", "kind", "unit", "sub_unit") + POWERS)

# CELL CLASSES
CLASSES = ["sequential", "clock gate", "clock buffer or inverter", "combinational", "macro", "partition", "fill, tie, diode"]
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?)_\d+$")   # flops and latches of the kit
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|tiehi|tielo|antennanp)$")
LOGIC_CELL = re.compile(r"sg13g2_[a-z0-9]+_\d+$")
CLOCK_TREE = re.compile(r"(clkbuf_|sram_clock_)")

# UNITS
# Synthesis flattens the hierarchy, so only registers, clock gates and
# macros keep their path. Cells that the synthesis or the layout named get
# a unit of their own, by their name.
NAMED_UNITS = [
    (re.compile(r"clkbuf_"), "clock tree", "clock buffers"),
    (re.compile(r"sram_clock_"), "clock tree", "macro clock taps"),
    (re.compile(r"_\d+_$"), "logic without a path", "synthesis cells"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|remap)\d+$"), "layout buffers", "repair"),
    (re.compile(r"hold\d+$"), "layout buffers", "hold"),
    (re.compile(r"(input|output)\d+$"), "layout buffers", "ports"),
    (re.compile(r"spare_"), "spare cells", "spare cells"),
    (re.compile(r"scan_(enable|end|lockup)_"), "scan", "scan"),
]
HIERARCHICAL = re.compile(r"([A-Za-z]\w*)\.([A-Za-z]\w*)")
REGISTER_BIT = re.compile(r"([A-Za-z]\w*)(\[\d+\])*\$_\w+_$")


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"FAIL power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(cell, instance, partition_cell):
    if cell == partition_cell:
        return "partition"
    if MACRO_CELL.match(cell):
        return "macro"
    if PHYSICAL_CELL.match(cell):
        return "fill, tie, diode"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    if GATE_CELL.match(cell):
        return "clock gate"
    if LOGIC_CELL.match(cell):
        return "clock buffer or inverter" if CLOCK_TREE.match(instance) else "combinational"
    raise BreakdownError(f"cell {cell} of {instance} is of no known class")


def unit_of(instance, cell_kind, top):
    if cell_kind == "fill, tie, diode":
        return "fill, ties and diodes", "physical"
    for pattern, unit, sub_unit in NAMED_UNITS:
        if pattern.match(instance):
            return unit, sub_unit
    match = HIERARCHICAL.match(instance)
    if match:
        return match.group(1), match.group(2)
    match = REGISTER_BIT.match(instance)
    if match and cell_kind == "sequential":
        return f"{top} registers", match.group(1)
    if cell_kind == "partition" and re.fullmatch(r"[A-Za-z]\w*", instance):
        return instance, "partition"
    raise BreakdownError(f"instance {instance} ({cell_kind}) belongs to no unit")


# READING
def read_table(path, partition_cell, top):
    rows = []
    seen = set()
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line[:120]!r}")
        instance, cell = fields[:2]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line[:120]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power is not finite: {line[:120]!r}")
        # A cut or garbled figure shows as a total that is not its parts.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total {total} is not internal + switching + leakage: {line[:120]!r}")
        if instance in seen:
            fail(f"{path}:{number}: instance {instance} listed twice")
        seen.add(instance)
        try:
            kind = cell_class(cell, instance, partition_cell)
            unit, sub_unit = unit_of(instance, kind, top)
        except BreakdownError as error:
            fail(f"{path}:{number}: {error}")
        rows.append(Row(instance, cell, kind, unit, sub_unit, internal, switching, leakage, total))
    return rows


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{path} has no figure {name}")
    if "top" not in report:
        fail(f"{path} names no top")
    return report


def partition_run(run, report, given):
    # The top's run names the partition's report among its inputs, by hash.
    keys = [key for key in report.get("inputs", {}) if re.fullmatch(r"build/signoff/[\w.]+/report\.json", key)]
    if len(keys) > 1:
        fail(f"{run}/report.json reads {len(keys)} partition reports")
    if not keys:
        return Path(given) if given else None
    folder = Path(given) if given else Path(run).parent / Path(keys[0]).parent.name
    try:
        digest = hashlib.sha256((folder / "report.json").read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read the partition's report: {error}")
    if digest != report["inputs"][keys[0]]:
        fail(f"{folder}/report.json is not the partition report that {run} read ({keys[0]})")
    return folder


# SUMS
def add(sums, key, row):
    entry = sums.setdefault(key, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
                                  "classes": defaultdict(float), "registers": 0})
    entry["count"] += 1
    for name in POWERS:
        entry[name] += getattr(row, name)
    entry["classes"][row.kind] += row.total
    if row.kind == "sequential":
        entry["registers"] += 1


def sum_rows(rows):
    by_class, by_unit, by_sub_unit = {}, {}, {}
    for row in rows:
        add(by_class, row.kind, row)
        add(by_unit, row.unit, row)
        add(by_sub_unit, (row.unit, row.sub_unit), row)
    return by_class, by_unit, by_sub_unit


# PRINTING
def table(head, rows, text_columns=1):
    widths = [max(len(str(item)) for item in column) for column in zip(head, *rows)]
    lines = ["  ".join(str(item).ljust(width) if index < text_columns else str(item).rjust(width)
                       for index, (item, width) in enumerate(zip(line, widths))).rstrip() for line in [head] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by cell class.")
    parser.add_argument("run", help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--partition", help="the partition's run, for a top (found from the top's report when left out)")
    parser.add_argument("--table", help="power table to read instead of the run's power/instances.tsv")
    parser.add_argument("--out", help="file to write besides standard output")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    report = read_report(run)
    figures = report["figures"]
    top = report["top"]
    period_ns = figures.get("period_clk_ns", figures.get("period_ns"))
    cycles = figures.get("bench_block_cycles")
    if not period_ns or not cycles:
        fail(f"{run}/report.json gives no clock period or cycles a block")
    nj_per_mw = cycles * period_ns / 1000.0

    # Partitions count with the whole power of their own run.
    partition = None
    partition_dir = partition_run(run, report, arguments.partition)
    if partition_dir:
        partition_report = read_report(partition_dir)
        partition_rows = read_table(partition_dir / "power" / "instances.tsv", None, partition_report["top"])
        partition = (partition_report["top"], partition_rows, partition_report)

    table_path = Path(arguments.table) if arguments.table else run / "power" / "instances.tsv"
    rows = read_table(table_path, partition[0] if partition else None, top)
    partition_mw = 0.0
    partition_count = 0
    if partition:
        partition_power = {name: sum(getattr(row, name) for row in partition[1]) for name in POWERS}
        for index, row in enumerate(rows):
            if row.kind == "partition":
                if row.total != 0.0:
                    fail(f"{table_path}: partition {row.instance} has power of its own in the top's table")
                rows[index] = row._replace(**partition_power)
                partition_count += 1
        partition_mw = partition_power["total"] * 1e3
    by_class, by_unit, by_sub_unit = sum_rows(rows)
    total_mw = sum(entry["total"] for entry in by_class.values()) * 1e3

    out = []
    out.append(f"power of {report.get('name', run.name)} ({top}) from {table_path}")
    out.append(f"clock period {period_ns} ns, {cycles:.0f} cycles a block, energy a block = mW x {nj_per_mw:.4f} nJ/mW")
    if partition:
        out.append(f"{partition_count} partitions ({partition[0]}) at {partition_mw:.4f} mW each, "
                   f"from {partition_dir}/power/instances.tsv")
    out.append("")

    # By class
    head = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "nJ a block", "share"]
    lines = []
    for name in CLASSES:
        if name in by_class:
            entry = by_class[name]
            lines.append([name, entry["count"], f"{entry['internal'] * 1e3:.4f}", f"{entry['switching'] * 1e3:.4f}",
                          f"{entry['leakage'] * 1e3:.4f}", f"{entry['total'] * 1e3:.4f}",
                          f"{entry['total'] * 1e3 * nj_per_mw:.2f}", f"{entry['total'] * 1e3 / total_mw:.1%}"])
    lines.append(["total", sum(entry["count"] for entry in by_class.values()), "", "", "", f"{total_mw:.4f}",
                  f"{total_mw * nj_per_mw:.2f}", ""])
    out.append("BY CLASS")
    out.append(table(head, lines))
    out.append("")

    # The partitions opened, by their own classes
    if partition:
        partition_class = sum_rows(partition[1])[0]
        lines = []
        for name in CLASSES:
            own = by_class.get(name, {}).get("total", 0.0) if name != "partition" else 0.0
            inside = partition_count * partition_class.get(name, {}).get("total", 0.0)
            if own or inside:
                lines.append([name, f"{own * 1e3:.4f}", f"{inside * 1e3:.4f}", f"{(own + inside) * 1e3:.4f}",
                              f"{(own + inside) * 1e3 * nj_per_mw:.2f}"])
        out.append("BY CLASS, PARTITIONS OPENED")
        out.append(table(["class", "top mW", "partitions mW", "total mW", "nJ a block"], lines))
        out.append("")

    # Against the run's own figures
    def class_mw(*names):
        return sum(by_class.get(name, {}).get("total", 0.0) for name in names) * 1e3
    checks = [
        ("power_mw", total_mw),
        ("clock_power_mw", class_mw("clock gate", "clock buffer or inverter")),
        ("sequential_power_mw", class_mw("sequential")),
        ("combinational_power_mw", class_mw("combinational", "fill, tie, diode")),
        ("macro_power_mw", class_mw("macro", "partition")),
    ]
    lines = []
    mismatch = []
    for name, value in checks:
        difference = value - figures[name]
        lines.append([name, f"{figures[name]:.4f}", f"{value:.4f}", f"{difference:+.6f}"])
        if abs(difference) > 1e-4 * max(1.0, abs(figures[name])):
            mismatch.append(name)
    out.append("AGAINST report.json")
    out.append(table(["figure", "report.json", "these sums", "difference"], lines))
    out.append("clock = clock gates + clock buffers and inverters, combinational = combinational + fill, tie, diode, "
               "macro = macros + partitions")
    out.append("")

    # By unit
    present = [name for name in CLASSES if name in by_class]
    head = ["unit", "cells", "registers"] + [f"{name} mW" for name in present] + ["total mW", "nJ a block", "share"]
    lines = []
    for unit in sorted(by_unit, key=lambda key: (not key.startswith("u_"), key)):
        entry = by_unit[unit]
        lines.append([unit, entry["count"], entry["registers"]]
                     + [f"{entry['classes'].get(name, 0.0) * 1e3:.4f}" for name in present]
                     + [f"{entry['total'] * 1e3:.4f}", f"{entry['total'] * 1e3 * nj_per_mw:.2f}",
                        f"{entry['total'] * 1e3 / total_mw:.1%}"])
    out.append("BY UNIT")
    out.append(table(head, lines))
    out.append("")

    # By sub-unit
    head = ["unit", "sub-unit", "cells", "registers", "registers mW", "total mW", "nJ a block", "uW a cell"]
    lines = []
    for unit, sub_unit in sorted(by_sub_unit, key=lambda key: (not key[0].startswith("u_"), key[0], -by_sub_unit[key]["total"])):
        entry = by_sub_unit[(unit, sub_unit)]
        lines.append([unit, sub_unit, entry["count"], entry["registers"],
                      f"{entry['classes'].get('sequential', 0.0) * 1e3:.4f}", f"{entry['total'] * 1e3:.4f}",
                      f"{entry['total'] * 1e3 * nj_per_mw:.3f}", f"{entry['total'] * 1e6 / entry['count']:.3f}"])
    out.append("BY SUB-UNIT")
    out.append(table(head, lines, 2))

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).write_text(text)
    if mismatch:
        fail(f"the sums of {table_path} differ from {', '.join(mismatch)} of {run}/report.json")


if __name__ == "__main__":
    main()
