#!/usr/bin/env python3
"""Clock gating estimate from a sign-off run of the ungated design.

Reads the run's power/instances.tsv and activity/activity.tcl and its table by
unit (scripts/power_units.py), and prints for each candidate gate
the clock power that it would stop at the workload:

    saving = (flops x flop clock power + tree below) x (1 - open edges / 40) - gate

The flop clock power is the clock-pin term of a least-squares fit of each flop's
internal power against the toggle rates of its clock, data and output pins.
The tree below a gate is its unit's share of the clock tree (by flops clocked),
less the trunk, which keeps running (both from scripts/power_units.py). A new gate costs what an idle gate of the
same run draws. The flops and open edges of each group are counted from the
RTL and the pipeline table of the specification, with the workload's hits in
20 cycles of every 40.

    power_estimate.py --run build/signoff/gadwall_asap7 --units units.tsv
"""

import argparse
import collections
import re
import sys

import numpy

REGION = 40

# group, unit of the per-unit table, flops of the group, open edges per region
# (None: from the activity of the named enable flop)
GROUPS = [
    ("lane gates (2)", "front ends", 66, 23),
    ("", "lane pipeline", 14, 23),
    ("", "row slices", 800, 23),
    ("scanner gate", "row scanner", 760, 20),
    ("peak gate", "peak finder", 229, 17),
    ("rank gate", "candidate queue", 343, 17),
    ("slot gates (2)", "candidate queue", 252, 8),
    ("counter gates (5)", "core control", 160, "core_control.*_event*"),
    ("staging gate", "configuration", 176, "config_slave.write_phase"),
]
NEW_GATES = {"lane gates (2)": 2, "scanner gate": 1, "peak gate": 1, "rank gate": 1,
             "slot gates (2)": 2, "counter gates (5)": 5, "staging gate": 1}
FLOP_CELLS = ("SDFHx1_ASAP7_75t_R", "sg13g2_sdfrbpq_1")
IDLE_GATE = "core_control.snapshot_gate.gate"
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path}: line not understood: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="the sign-off run folder of the level")
    parser.add_argument("--units", required=True, help="scripts/power_units.py output of the same run")
    args = parser.parse_args()

    activity = read_activity(f"{args.run}/activity/activity.tcl")
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("no activity on clk")

    # flop clock power
    rows, powers, idle_gate = [], [], None
    with open(f"{args.run}/power/instances.tsv") as handle:
        if handle.readline().split("\t")[0] != "instance":
            fail("instances.tsv has no header")
        for line in handle:
            name, cell, internal = line.split("\t")[:3]
            name = name.replace("\\", "")
            if name == IDLE_GATE:
                idle_gate = sum(float(value) for value in line.split("\t")[2:5])
            if cell not in FLOP_CELLS:
                continue
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            if f"{name}.CLK" not in activity or output is None:
                fail(f"no activity for flop {name}")
            rows.append([activity[f"{name}.CLK"], activity.get(f"{name}.D", 0.0), output])
            powers.append(float(internal))
    if len(rows) < 1000 or idle_gate is None:
        fail("too few flops or no idle gate in the report")
    fit, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(powers), rcond=None)
    flop_clock_w = fit[0] * clock_rate

    units = {}
    trunk_mw = None
    with open(args.units) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.startswith("# clock trunk "):
                trunk_mw = float(line.split()[3])
                continue
            entry = dict(zip(header, line.rstrip("\n").split("\t")))
            units[entry["unit"]] = entry
    if trunk_mw is None or "total" not in units or "clock tree" not in units:
        fail(f"{args.units}: no trunk line, total or clock tree row")
    args.trunk = trunk_mw / float(units["clock tree"]["total_mw"])

    total_mw = float(units["total"]["total_mw"])
    print(f"flop clock power {flop_clock_w * 1e6:.2f} uW at {clock_rate / 2e9:.3f} GHz, "
          f"idle gate {idle_gate * 1e6:.2f} uW, trunk share {args.trunk:.2f}")
    print("group\tunit\tflops\topen_edges\tclocked_mw\tsaving_mw")
    savings = collections.OrderedDict()
    current = None
    for group, unit, flops, opened in GROUPS:
        current = group or current
        if unit not in units:
            fail(f"unit {unit} missing from {args.units}")
        if isinstance(opened, str):
            pattern = re.compile(opened.replace(".", r"\.").replace("*", ".*") + r".*\.D$")
            rates = [rate for pin, rate in activity.items() if pattern.match(pin)]
            if not rates:
                fail(f"no activity for {opened}")
            # each event is one high cycle, two toggles
            opened = min(REGION, sum(rates) / 2 / (clock_rate / 2) * REGION)
        # configuration flops run at half the core clock
        scale = 0.5 if unit == "configuration" else 1.0
        tree = float(units[unit]["tree_below_mw"]) * (1 - args.trunk) * flops / float(units[unit]["flops"])
        clocked = flops * flop_clock_w * 1e3 * scale + tree
        saving = clocked * (1 - opened / REGION)
        savings[current] = savings.get(current, 0.0) + saving
        print(f"{current}\t{unit}\t{flops}\t{opened:.1f}\t{clocked:.3f}\t{saving:.3f}")
    total = 0.0
    for group, saving in savings.items():
        saving -= NEW_GATES[group] * idle_gate * 1e3
        total += saving
    print(f"total saving {total:.3f} mW of {total_mw:.3f} mW, {100 * total / total_mw:.1f}%")

    # accumulator bin groups, in place of the row gates
    # A set edge opens the groups that its two set ports hit, taken as 1.6 of them, and the clear
    # opens all. The mask flops' clock power and the tree below the row gates scale with the
    # flop edges clocked.
    row_rates = [rate for pin, rate in activity.items()
                 if re.match(r"core\.accumulator\.bank\[\d+\]\.row_bank\.row_gate\.gate\.GCLK$", pin)]
    if len(row_rates) != 16:
        fail("no activity for the 16 row gates")
    row_open = sum(row_rates) / len(row_rates) / clock_rate * REGION
    accumulator = units["accumulator"]
    clocked = 3072 * flop_clock_w * 1e3 * row_open / REGION + float(accumulator["tree_below_mw"]) * (1 - args.trunk)
    for groups in (4, 8):
        edges = (row_open - 1) * 1.6 * 192 / groups + 192
        saving = clocked * (1 - edges / (row_open * 192)) - 16 * (groups - 1) * idle_gate * 1e3
        print(f"accumulator, {groups} bin groups a row: row open {row_open:.1f} edges a region, "
              f"clocked {clocked:.3f} mW, saving {saving:.3f} mW, {100 * saving / total_mw:.1f}%")


if __name__ == "__main__":
    main()
