#!/usr/bin/env python3
"""Nets whose wiring differs between an ECO's start and final DEF, by cause."""
import argparse
import re
import sys


def new_cells(path, prefixes):
    """Places of the components whose names start with one of the prefixes, in DEF units."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", match.group(1), re.M):
        if name.startswith(tuple(prefixes)):
            places.append((int(x), int(y)))
    return places, units


def distance(wiring, places):
    """Least distance from a point of the wiring to a new cell, in DEF units."""
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring)]
    if not points or not places:
        return None
    return min(abs(px - x) + abs(py - y) for px, py in points for x, y in places)


def nets(path):
    """Net name to (pins, wiring) from a DEF's NETS section."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"rerouted: no NETS section in {path}")
    result = {}
    for record in match.group(1).split(";\n"):
        record = record.strip()
        if not record.startswith("- "):
            continue
        name = record.split()[1]
        head, _, wiring = record.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        result[name] = (pins, " ".join(wiring.split()))
    return result


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--patch-nets", required=True, help="file of the nets whose pins the patch changed")
parser.add_argument("--new-prefixes", nargs="+", default=["eco_", "spare_"])
arguments = parser.parse_args()

start = nets(arguments.start)
final = nets(arguments.final)
patched = set(open(arguments.patch_nets).read().split())
new = [name for name in final if name not in start]
removed = [name for name in start if name not in final]
rewired = [name for name in final if name in start and final[name] != start[name]]
by_patch = [name for name in rewired if name in patched]
beyond = [name for name in rewired if name not in patched]
unnamed = [name for name in new if not name.startswith(tuple(arguments.new_prefixes))]

print(f"rerouted: {len(new)} new nets, {len(by_patch)} start nets of the patch rewired, "
      f"{len(beyond)} other start nets rewired, {len(removed)} start nets gone")
places, units = new_cells(arguments.final, arguments.new_prefixes)
for name in beyond:
    pins_changed = final[name][0] != start[name][0]
    near = distance(start[name][1], places)
    where = f", {near / units:.1f} um from the nearest new cell" if near is not None else ""
    print(f"rerouted: beyond the patch {name}{' (pins changed)' if pins_changed else ''}{where}")
for name in unnamed:
    print(f"rerouted: new net without the patch's prefixes {name}")
for name in removed:
    print(f"rerouted: start net gone {name}")
sys.exit(1 if removed or unnamed else 0)
