#!/usr/bin/env python3
"""Power of each unit, from sign-off's instance power report.

Reads power/instances.tsv of a sign-off run (instance, cell, internal, switching,
leakage and total power in watts) and the clock tree edges of the same layout
(scripts/clock_edges.tcl), and prints one row per unit: its flops, its internal,
switching and leakage power, its total, and the share of the clock tree below
it, and a last line with the power of the tree's trunk. A clock buffer's power is split over the units by the flops that it clocks
through the tree below it; a clock gate counts in the unit that holds it.

    power_units.py --instances instances.tsv --edges edges.tsv [--tsv out.tsv]

Any line that can't be read, a value that is no finite number, negative
switching or leakage power, an instance that maps to no unit, or totals that
differ from the report's sum stop the script with exit status 1. Internal power
is taken with its sign, since the Liberty may give it negative.
"""

import argparse
import collections
import math
import sys

# Units by instance name, first match wins. Names are the flat names of the
# layout, with hierarchy joined by '.'.
UNITS = [
    ("accumulator", ("core.accumulator.",)),
    ("row slices", ("core.slice[",)),
    ("row scanner", ("core.row_scanner.",)),
    ("candidate queue", ("core.candidate_queue.",)),
    ("peak finder", ("core.peak_finder.",)),
    ("input stage", ("core.input_stage.",)),
    ("front ends", ("core.front0.", "core.front1.")),
    ("lane pipeline", ("core.",)),
    ("core control", ("core_control.", "core_reset_sync.")),
    ("configuration", ("config_slave.", "cfg_reset_sync.")),
]
TREE = "clock tree"
OTHER = "other cells"
FLOP_WORDS = ("DFF", "SDF", "dfrbp", "sdfrbp", "dllrq")
GATE_WORDS = ("ICG", "slgcp", "lgcp")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def is_flop(cell):
    return any(word in cell for word in FLOP_WORDS)


def is_gate(cell):
    return any(word in cell for word in GATE_WORDS)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power value is not a finite number")
            # Internal power keeps the sign that the Liberty gives it. A pin's passive power table
            # may be negative, as on IHP's antenna diode (sg13g2_antennanp), and a cell's total
            # may then be below its leakage.
            if values[1] < 0 or values[2] < 0:
                fail(f"{path}:{number}: negative switching or leakage power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal + switching + leakage differ from total")
            rows[fields[0].replace("\\", "")] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_edges(path, rows):
    children = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["driver", "sink", "sink_cell"]:
            fail(f"{path}: header {header} is not driver, sink, sink_cell")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields, expected 3")
            driver, sink = (field.replace("\\", "") for field in fields[:2])
            if sink not in rows:
                fail(f"{path}:{number}: sink {sink} is not in the instance report")
            children[driver].append(sink)
    if not children:
        fail(f"{path}: no clock edges")
    return children


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    children = read_edges(args.edges, rows)

    # Clock tree cells: every driver in the edge list that is not a clock port or a clock gate.
    tree_cells = {driver for driver in children if driver in rows and not is_gate(rows[driver][0])}

    # Flops below each tree cell, by unit
    below = {}

    def flops_below(node):
        if node in below:
            return below[node]
        counts = collections.Counter()
        for sink in children.get(node, ()):
            cell = rows[sink][0]
            if sink in children:
                counts.update(flops_below(sink))
            elif is_flop(cell):
                unit = unit_of(sink)
                if unit is None:
                    fail(f"clocked flop {sink} belongs to no unit")
                counts[unit] += 1
        below[node] = counts
        return counts

    sys.setrecursionlimit(10000)
    table = collections.OrderedDict()
    for unit, _ in UNITS:
        table[unit] = {"flops": 0, "gates": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "tree": 0.0}
    table[TREE] = dict(table[UNITS[0][0]])
    table[OTHER] = dict(table[UNITS[0][0]])

    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        if name in tree_cells:
            unit = TREE
            counts = flops_below(name)
            flops = sum(counts.values())
            if flops == 0:
                fail(f"clock tree cell {name} clocks no flop")
            for target, count in counts.items():
                table[target]["tree"] += total * count / flops
        else:
            unit = unit_of(name) or OTHER
        entry = table[unit]
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        if is_flop(cell):
            entry["flops"] += 1
        if is_gate(cell):
            entry["gates"] += 1

    grand = sum(values[3] for _, values in rows.values())
    summed = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in table.values())
    if abs(grand - summed) > 1e-9 + 1e-6 * grand:
        fail("the unit totals do not add up to the report's total")
    tree_split = sum(entry["tree"] for entry in table.values())
    tree_total = sum(table[TREE][key] for key in ("internal", "switching", "leakage"))
    if abs(tree_split - tree_total) > 1e-9 + 1e-6 * max(tree_total, 1e-12):
        fail("the clock tree split does not add up to the tree's power")

    columns = ["unit", "flops", "gates", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "tree_below_mw"]
    lines = ["\t".join(columns)]
    for unit, entry in table.items():
        total = entry["internal"] + entry["switching"] + entry["leakage"]
        lines.append("\t".join([unit, str(entry["flops"]), str(entry["gates"])]
                               + [f"{value * 1e3:.4f}" for value in
                                  (entry["internal"], entry["switching"], entry["leakage"], total, entry["tree"])]))
    lines.append("\t".join(["total", str(sum(e["flops"] for e in table.values())),
                            str(sum(e["gates"] for e in table.values()))]
                           + [f"{value * 1e3:.4f}" for value in
                              (sum(e["internal"] for e in table.values()),
                               sum(e["switching"] for e in table.values()),
                               sum(e["leakage"] for e in table.values()), grand, tree_split)]))
    # trunk: tree cells that clock other tree cells and sit above every gate
    under_gates = set()
    stack = [driver for driver in children if driver in rows and is_gate(rows[driver][0])]
    while stack:
        for sink in children.get(stack.pop(), ()):
            if sink in tree_cells and sink not in under_gates:
                under_gates.add(sink)
                stack.append(sink)
    trunk = sum(rows[name][1][3] for name in tree_cells
                if name not in under_gates and any(sink in tree_cells for sink in children[name]))
    lines.append(f"# clock trunk {trunk * 1e3:.4f} mW")
    text = "\n".join(lines) + "\n"
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
