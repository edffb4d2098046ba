#!/usr/bin/env python3
"""Integration figures of every level from one release run, as reStructuredText tables.

Reads, for each level, sign-off's report (BUILD/signoff/LEVEL/report.json: mean clock arrivals,
static drop, power), the view check's log (BUILD/LEVEL/checks/view_check/check_views.log: the block's
own slack on each port group at each corner on the views' parasitics, the model's slack against it,
and the clock arrival at the register that the budgets count from) and the committed timing model
at the slow corner (views/LEVEL/gadwall_htf.CORNER.lib: the clock pins' capacitance and the reset
pins' setup checks). A missing file, figure, group or corner stops the script, so no table holds a
gap or an older figure.

With --update FILE, each table replaces the lines between '.. begin figures NAME' and
'.. end figures NAME' in FILE, and every such pair in FILE must have a table; without it the tables
are printed.
"""
import argparse
import json
import os
import re
import sys

CORNERS = {"asap7": ("SS", "TT", "FF"), "ihp": ("slow", "typ", "fast")}
# sign-off names the IHP corners by their conditions
REPORT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = [
    ("hits", "hits, inputs"),
    ("candidates", "candidates, outputs"),
    ("axi-inputs", "AXI4-Lite inputs"),
    ("axi-outputs", "AXI4-Lite outputs"),
    ("core-scan-in", "``scan_in[6:0]``, functional"),
    ("core-scan-out", "``scan_out[6:0]``, functional"),
    ("config-scan-in", "``scan_in[7]``, functional"),
    ("config-scan-out", "``scan_out[7]``, functional"),
]


class FigureError(Exception):
    pass


def kit_of(level):
    return "ihp" if "_ihp" in level else "asap7"


def report_figures(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    report = json.load(open(path))
    # The figures stand only where the checks that make them passed; the verdict may be open on an
    # item that they do not rest on.
    for check in ("slack", "power", "ir", "parasitics"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise FigureError(f"{path}: check {check} is {status}, not pass")
    return report["figures"]


def figure(figures, name, level):
    if name not in figures:
        raise FigureError(f"sign-off's report of {level} has no figure {name}")
    return float(figures[name])


def block_slacks(build, level):
    """Setup and hold slack of each port group at each corner, in the log's own unit."""
    path = os.path.join(build, level, "checks", "view_check", "check_views.log")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    slacks = {}
    for line in open(path):
        match = re.match(r"block (\S+) (\S+): setup (\S+), hold (\S+) (ps|ns)$", line.strip())
        if match:
            corner, group, setup, hold, unit = match.groups()
            try:
                slacks[corner, group] = (float(setup), float(hold), unit)
            except ValueError:
                raise FigureError(f"{path}: unreadable slack in: {line.strip()}")
    for corner in CORNERS[kit_of(level)]:
        for group, _ in GROUPS:
            if (corner, group) not in slacks:
                raise FigureError(f"{path} has no block figure of {group} at {corner}")
    return slacks


def model_figures(build, level):
    """Model minus block slack, worst over groups and corners, for outputs (least) and inputs (most),
    and the view check's clock arrival at its reference register at the slow corner."""
    path = os.path.join(build, level, "checks", "view_check", "check_views.log")
    outputs, inputs, reference = [], [], {}
    slow = CORNERS[kit_of(level)][0]
    for line in open(path):
        match = re.match(r"(?:PASS|FAIL) (setup|hold)-(\S+)-(\S+): model \S+ \S+, block \S+ \S+, "
                         r"difference ([-+0-9.]+) (ps|ns)", line)
        if match:
            group = match.group(2)
            (outputs if group.endswith("outputs") or group.endswith("-out") or group == "candidates"
             else inputs).append(float(match.group(4)))
        match = re.match(rf"reference (clk|cfg_clk) {slow}: \S+, early ([-0-9.]+) (?:ps|ns), late ([-0-9.]+)", line)
        if match:
            reference[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if len(outputs) != 24 or len(inputs) != 24 or "clk" not in reference:
        raise FigureError(f"{path}: {len(outputs)} output and {len(inputs)} input model checks, not 24 each, "
                          f"or no reference arrival of clk at {slow}")
    return min(outputs), max(inputs), reference


def reset_setup(level):
    """The largest setup check of the reset pins in the slow corner's model."""
    corner = CORNERS[kit_of(level)][0]
    path = os.path.join("views", level, f"gadwall_htf.{corner}.lib")
    text = open(path).read()
    worst = None
    for pin in ("rst_n", "cfg_rst_n"):
        start = text.find(f'pin("{pin}")')
        if start < 0:
            raise FigureError(f"{path} has no pin {pin}")
        end = text.find("\n    }\n", start)
        body = text[start:end]
        for timing in re.findall(r"timing_type : setup_rising;(.*?)\n      }", body, re.S):
            for number in re.findall(r"-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?", " ".join(re.findall(r"values\(([^;]*)\);", timing))):
                value = float(number)
                worst = value if worst is None else max(worst, value)
    if worst is None:
        raise FigureError(f"{path} has no setup check on the reset pins")
    return worst


def clock_pin_loads(level):
    corner = CORNERS[kit_of(level)][0]
    path = os.path.join("views", level, f"gadwall_htf.{corner}.lib")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    text = open(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(1,\s*(fF|pF)\)", text)
    if not unit:
        raise FigureError(f"{path} has no capacitive_load_unit")
    loads = {}
    for clock in ("clk", "cfg_clk"):
        match = re.search(rf'pin\("{clock}"\)\s*\{{[^}}]*?capacitance : ([0-9.]+);', text)
        if not match:
            raise FigureError(f"{path} has no capacitance on pin {clock}")
        loads[clock] = float(match.group(1))
    return loads, unit.group(1)


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the release run's build folder")
    parser.add_argument("--run-name", required=True, help="the release run's name")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--update", help="the document whose marked tables are replaced")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    try:
        figures = {level: report_figures(arguments.build, level) for level in arguments.levels}
        slacks = {level: block_slacks(arguments.build, level) for level in arguments.levels}
        loads = {level: clock_pin_loads(level) for level in arguments.levels}
        models = {level: model_figures(arguments.build, level) for level in arguments.levels}
        resets = {level: reset_setup(level) for level in arguments.levels}
        arrivals = {}
        for level in arguments.levels:
            for clock in ("clk", "cfg_clk"):
                for corner in CORNERS[kit_of(level)]:
                    name = f"clock_arrival_{clock}_func_{REPORT_CORNERS.get(corner, corner)}_ns"
                    arrivals[level, clock, corner] = figure(figures[level], name, level)
            for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
                figure(figures[level], name, level)
    except (FigureError, OSError, ValueError, KeyError) as error:
        print(f"release figures: {error}", file=sys.stderr)
        sys.exit(1)

    run = arguments.run_name
    stamp = f".. Generated by scripts/release_figures.py from release run {run} of commit {arguments.commit}.\n"
    blocks = {}

    rows = []
    for level in arguments.levels:
        kit = kit_of(level)
        for clock in ("clk", "cfg_clk"):
            values = [arrivals[level, clock, corner] for corner in CORNERS[kit]]
            text = " / ".join(f"{value * 1000:.1f} ps" if kit == "asap7" else f"{value:.3f} ns" for value in values)
            rows.append([f"``{level}``", f"``{clock}``", text])
    blocks["arrivals"] = table(f"Mean clock arrival at the registers after the clock pin, slow / typical / fast "
                               f"corner, functional mode, sign-off's extraction ({run})", ["level", "clock", "arrival"], rows)

    rows = []
    for level in arguments.levels:
        values, unit = loads[level]
        rows.append([f"``{level}``", f"{values['clk']:.{1 if unit == 'fF' else 3}f} {unit}",
                     f"{values['cfg_clk']:.{1 if unit == 'fF' else 3}f} {unit}"])
    blocks["pin-loads"] = table(f"Clock pin capacitance at the slow corner, from the level's timing model ({run})",
                                ["level", "``clk``", "``cfg_clk``"], rows)

    parts = []
    for kit_levels in ([level for level in arguments.levels if kit_of(level) == "asap7"],
                       [level for level in arguments.levels if kit_of(level) == "ihp"]):
        if not kit_levels:
            continue
        kit = kit_of(kit_levels[0])
        slow, fast = CORNERS[kit][0], CORNERS[kit][-1]
        rows = []
        for group, label in GROUPS:
            row = [label]
            for level in kit_levels:
                setup, _, unit = slacks[level][slow, group]
                _, hold, _ = slacks[level][fast, group]
                digits = 1 if unit == "ps" else 3
                row.append(f"{setup:.{digits}f} / {hold:.{digits}f} {unit}")
            rows.append(row)
        parts.append(table(f"Block's setup ({slow}) / hold ({fast}) slack on top of the budget, worst over the "
                           f"group, view check ({run})", ["ports"] + [f"``{level}``" for level in kit_levels], rows))
    blocks["port-slack"] = "\n".join(parts)

    rows = []
    for level in arguments.levels:
        unit = "ps" if kit_of(level) == "asap7" else "ns"
        digits = 1 if unit == "ps" else 3
        least, most, reference = models[level]
        early, late = reference["clk"]
        arrival = arrivals[level, "clk", CORNERS[kit_of(level)][0]] * (1000 if unit == "ps" else 1)
        rows.append([f"``{level}``", f"{-least:.{digits}f} {unit}", f"{most:.{digits}f} {unit}",
                     f"{resets[level]:.{digits}f} {unit}",
                     f"{early:.{digits}f} / {late:.{digits}f} {unit} (sign-off's mean {arrival:.{digits}f})"])
    blocks["model"] = table(f"Timing model against the block, over every port group and corner ({run})",
                            ["level", "model reads less slack on outputs, at most", "model reads more slack on inputs, "
                             "at most", "reset pins' setup check in the slow model, largest",
                             "``clk`` at the views' reference register, slow corner, early / late"], rows)

    rows = []
    for level in arguments.levels:
        values = figures[level]
        rows.append([f"``{level}``", f"{float(values['ir_drop_mv']):.2f} mV ({float(values['ir_drop_pct']):.2f}%)",
                     f"{float(values['power_mw']):.2f} mW"])
    blocks["drop-power"] = table(f"Static drop of the worst supply net at the workload's power, and the power at the "
                                 f"bench workload, from sign-off ({run})", ["level", "static drop", "power"], rows)

    if not arguments.update:
        for name, text in blocks.items():
            print(f".. begin figures {name}\n{stamp}\n{text}.. end figures {name}\n")
        return
    document = open(arguments.update).read()
    names = re.findall(r"^\.\. begin figures (\S+)$", document, re.M)
    if not names:
        print(f"release figures: {arguments.update} marks no table", file=sys.stderr)
        sys.exit(1)
    for name in names:
        if name not in blocks:
            print(f"release figures: {arguments.update} marks a table {name} that this script does not make",
                  file=sys.stderr)
            sys.exit(1)
        pattern = re.compile(rf"^\.\. begin figures {re.escape(name)}\n.*?^\.\. end figures {re.escape(name)}$",
                             re.M | re.S)
        if len(pattern.findall(document)) != 1:
            print(f"release figures: {arguments.update} has no single begin and end of {name}", file=sys.stderr)
            sys.exit(1)
        document = pattern.sub(lambda _: f".. begin figures {name}\n{stamp}\n{blocks[name]}\n.. end figures {name}",
                               document)
    open(arguments.update, "w").write(document)
    print(f"release figures: {len(names)} tables of {arguments.update} from {run}")

if __name__ == "__main__":
    main()
