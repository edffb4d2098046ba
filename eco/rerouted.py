#!/usr/bin/env python3
"""Nets whose wiring differs between an ECO round's start DEF and its final DEF, by cause."""
import argparse
import math
import re
import sys


class DefError(Exception):
    pass


def section(text, name, path):
    """Records of a DEF section, each a list of tokens from '-' to ';', checked against its count."""
    match = re.search(rf"^\s*{name} (\d+) ;\s*$(.*?)^\s*END {name}\s*$", text, re.S | re.M)
    if not match:
        raise DefError(f"{path} has no {name} section")
    records = []
    for record in match.group(2).split(";"):
        tokens = record.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: a record of {name} does not start with '- NAME': {' '.join(tokens[:6])}")
        records.append(tokens[1:])
    if len(records) != int(match.group(1)):
        raise DefError(f"{path}: {name} gives {match.group(1)} records, {len(records)} read")
    return records


def routing(tokens, path, net):
    """Statements of a net's routing, each a tuple of its tokens, and its shapes as boxes."""
    statements = []
    boxes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        if index >= len(tokens):
            raise DefError(f"{path}: net {net} ends its routing with NEW")
        start = index
        index += 1
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"{path}: net {net} has a point of {len(values)} values")
                try:
                    x = int(values[0]) if values[0] != "*" else last[0]
                    y = int(values[1]) if values[1] != "*" else last[1]
                except (TypeError, ValueError):
                    raise DefError(f"{path}: net {net} has a point that can't be read: {' '.join(values)}")
                boxes.append((x, y, x, y) if last is None else
                             (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{path}: net {net} has a RECT that can't be read")
                try:
                    x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
                except ValueError:
                    raise DefError(f"{path}: net {net} has a RECT that can't be read")
                boxes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]/-]*", token):
                index += 1
            else:
                raise DefError(f"{path}: net {net} has a token that can't be read: {token}")
        statements.append(tuple(tokens[start:index]))
    return statements, boxes


def read_def(path):
    """Units, component places, and per net its pins, routing statements and boxes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    places = {}
    for tokens in section(text, "COMPONENTS", path):
        if "(" in tokens:
            at = tokens.index("(")
            try:
                places[tokens[0]] = (int(tokens[at + 1]), int(tokens[at + 2]))
            except (ValueError, IndexError):
                raise DefError(f"{path}: component {tokens[0]} has a place that can't be read")
    nets = {}
    for tokens in section(text, "NETS", path):
        name = tokens[0]
        pins = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            if end != index + 3:
                raise DefError(f"{path}: net {name} has a connection that can't be read")
            pins.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        wiring = []
        boxes = []
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: net {name} has '{tokens[index]}' where an option should start")
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                statements, shapes = routing(tokens[index + 2:end], path, name)
                wiring.extend((tokens[index + 1],) + statement for statement in statements)
                boxes.extend(shapes)
            index = end
        if name in nets:
            raise DefError(f"{path}: net {name} appears twice")
        nets[name] = (frozenset(pins), sorted(wiring), boxes)
    special = {}
    for tokens in section(text, "SPECIALNETS", path):
        special[tokens[0]] = tokens
    return int(units.group(1)), places, nets, special


def gap(first, second):
    """Distance between two boxes, zero where they touch or overlap."""
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start", help="the frozen level's final DEF")
parser.add_argument("final", help="the ECO round's DEF")
parser.add_argument("--patch-nets", required=True, help="the nets whose pins the patch changed, one a line")
parser.add_argument("--way-nets", help="the nets that the patch moved out of a pin's way, one a line")
arguments = parser.parse_args()

try:
    units, _, start, start_special = read_def(arguments.start)
    final_units, places, final, final_special = read_def(arguments.final)
    if final_units != units:
        raise DefError(f"the DEFs have {units} and {final_units} units per micron")
    patch = open(arguments.patch_nets).read().split()
    if not patch:
        raise DefError(f"{arguments.patch_nets} lists no net")
    way = open(arguments.way_nets).read().split() if arguments.way_nets else []
    for name in way:
        if name not in start or name not in final or name in patch:
            raise DefError(f"{name} of {arguments.way_nets} is no start net outside the patch")
except (DefError, OSError, ValueError, IndexError) as error:
    print(f"rerouted: {error}", file=sys.stderr)
    sys.exit(2)

# patch nets, by what became of them
status = {}
for name in patch:
    if name in start and name in final:
        status[name] = "rewired" if start[name][1] != final[name][1] else "wiring kept"
    elif name in final:
        status[name] = "new"
    elif name in start:
        status[name] = "removed"
    else:
        status[name] = "in neither DEF"

# other nets: wiring changed by the router, or a change that only the patch may make
others = [name for name in start if name in final and name not in status and start[name][1] != final[name][1]]
faults = [f"{name}: pins changed" for name in start
          if name in final and name not in status and start[name][0] != final[name][0]]
faults += [f"{name}: removed" for name in start if name not in final and name not in status]
faults += [f"{name}: added" for name in final if name not in start and name not in status]
faults += [f"{name}: in neither DEF" for name, state in status.items() if state == "in neither DEF"]
faults += [f"special net {name}: changed" for name in start_special
           if start_special[name] != final_special.get(name)]
faults += [f"special net {name}: added" for name in final_special if name not in start_special]

# Each other rewired net is put down to the nearest patch net: its new wiring, or the cells on it.
moved_away = [name for name in way if start[name][1] != final[name][1]]
others = [name for name in others if name not in way]
causes = {}
for name in moved_away + others:
    start_boxes = set(start[name][2])
    final_boxes = set(final[name][2])
    moved = (start_boxes ^ final_boxes) or final_boxes
    nearest = (math.inf, None)
    for patch_name in patch:
        if patch_name not in final:
            continue
        targets = list(final[patch_name][2])
        targets += [(*places[cell], *places[cell]) for cell, _ in final[patch_name][0] if cell in places]
        for box in moved:
            for target in targets:
                distance = gap(box, target)
                if distance < nearest[0]:
                    nearest = (distance, patch_name)
    causes[name] = nearest

kinds = ("rewired", "new", "removed")
changed = [name for name, state in status.items() if state in kinds]
states = ", ".join(f"{sum(state == kind for state in status.values())} {kind}" for kind in kinds)
print(f"rerouted: {count(len(changed) + len(moved_away) + len(others), 'net')} rerouted, "
      f"{len(changed)} of the patch's {len(patch)} ({states}), {len(moved_away)} of the {len(way)} that give way "
      f"and {count(len(others), 'other start net')}; {count(len(faults), 'change')} outside the patch")
for name in patch:
    print(f"rerouted: patch net {name} {status[name]}")
for kind, names in (("net giving way", moved_away), ("other net", others)):
    for name in names:
        distance, patch_name = causes[name]
        if patch_name is None:
            print(f"rerouted: {kind} {name} rewired, no patch net with wiring or cells to measure from")
        else:
            print(f"rerouted: {kind} {name} rewired, {distance / units:.3f} um from patch net {patch_name}")
for fault in faults:
    print(f"rerouted: outside the patch, net {fault}")
sys.exit(1 if faults else 0)
