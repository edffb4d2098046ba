#!/usr/bin/env python3
"""Outline, pins and notch of a LEF abstract or a placed DEF against a reference abstract."""

import argparse
import decimal
import hashlib
import os
import re
import sys

Decimal = decimal.Decimal


class LefError(Exception):
    pass


class Macro:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = {}
        self.obstruction_layers = []


# Reader
# Only the statements below are accepted. Any other statement inside the macro, and above all
# inside a PIN, PORT or OBS section, stops the reading, so that a shape we can't interpret never
# counts as equal.
def tokens_of(path):
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r";|[^\s;]+", line):
                yield line_number, token


def statement(stream, first):
    words = [first[1]]
    for _, token in stream:
        if token == ";":
            return words
        words.append(token)
    raise LefError(f"line {first[0]}: statement {first[1]} has no closing ';'")


def number(line, word):
    try:
        return Decimal(word)
    except decimal.InvalidOperation:
        raise LefError(f"line {line}: '{word}' is not a number")


def rectangle(line, words):
    if len(words) != 5:
        raise LefError(f"line {line}: unparsed statement '{' '.join(words)}'")
    x0, y0, x1, y1 = (number(line, word) for word in words[1:])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def plain_layer(line, words):
    if len(words) != 2:
        raise LefError(f"line {line}: unparsed statement '{' '.join(words)}'")
    return words[1]


def read_port(stream, pin):
    shapes = []
    layer = None
    for line, token in stream:
        if token == "END":
            return tuple(sorted(shapes))
        words = statement(stream, (line, token))
        if token == "LAYER":
            layer = plain_layer(line, words)
        elif token == "RECT" and layer is not None:
            shapes.append((layer,) + rectangle(line, words))
        else:
            raise LefError(f"line {line}: unparsed statement '{' '.join(words)}' in PORT of PIN {pin}")
    raise LefError(f"PORT of PIN {pin} has no END")


def read_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
    for line, token in stream:
        if token == "END":
            closing = next(stream, (line, ""))[1]
            if closing != name:
                raise LefError(f"line {line}: PIN {name} closed by 'END {closing}'")
            pin["ports"].sort()
            return pin
        if token == "PORT":
            pin["ports"].append(read_port(stream, name))
            continue
        words = statement(stream, (line, token))
        if token in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[token.lower()] = words[1]
        elif token.startswith("ANTENNA"):
            # Antenna areas follow each layout's own wiring to the pin, so they are read and not compared.
            continue
        else:
            raise LefError(f"line {line}: unparsed statement '{' '.join(words)}' in PIN {name}")
    raise LefError(f"PIN {name} has no END")


def read_obstructions(stream, macro):
    layer = None
    for line, token in stream:
        if token == "END":
            return
        words = statement(stream, (line, token))
        if token == "LAYER":
            layer = plain_layer(line, words)
            if layer not in macro.obstructions:
                macro.obstruction_layers.append(layer)
                macro.obstructions[layer] = []
        elif token == "RECT" and layer is not None:
            macro.obstructions[layer].append(rectangle(line, words))
        else:
            raise LefError(f"line {line}: unparsed statement '{' '.join(words)}' in OBS")
    raise LefError("OBS has no END")


def read_macro(stream, macro):
    for line, token in stream:
        if token == "END":
            closing = next(stream, (line, ""))[1]
            if closing != macro.name:
                raise LefError(f"line {line}: MACRO {macro.name} closed by 'END {closing}'")
            return
        if token == "PIN":
            name = next(stream, (line, ""))[1]
            if name in macro.pins:
                raise LefError(f"line {line}: PIN {name} appears twice")
            macro.pins[name] = read_pin(stream, name)
            continue
        if token == "OBS":
            if macro.obstruction_layers:
                raise LefError(f"line {line}: a second OBS section")
            read_obstructions(stream, macro)
            continue
        words = statement(stream, (line, token))
        if token == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro.size = (number(line, words[1]), number(line, words[3]))
        elif token == "ORIGIN" and len(words) == 3:
            macro.origin = (number(line, words[1]), number(line, words[2]))
        elif token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            continue
        else:
            raise LefError(f"line {line}: unparsed statement '{' '.join(words)}' in MACRO {macro.name}")
    raise LefError(f"MACRO {macro.name} has no END")


def read_lef(path):
    stream = tokens_of(path)
    macro = None
    for line, token in stream:
        if token == "MACRO":
            if macro is not None:
                raise LefError(f"line {line}: a second MACRO, the check takes one")
            macro = Macro(path)
            macro.name = next(stream, (line, ""))[1]
            read_macro(stream, macro)
        elif token == "UNITS":
            for line, token in stream:
                if token == "END":
                    break
                statement(stream, (line, token))
            next(stream, None)
        elif token == "END":
            next(stream, None)
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(stream, (line, token))
        else:
            raise LefError(f"line {line}: unparsed statement starting '{token}'")
    if macro is None:
        raise LefError("no MACRO")
    if macro.size is None:
        raise LefError(f"MACRO {macro.name} has no SIZE")
    return macro


# Placed design
# The DEF's die polygon and its PINS section. As in the LEF reader, a pin statement that we can't
# interpret stops the reading.
class Design:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.pins = {}


# Pin shapes are given around the placement point, turned by the orientation as in OpenDB.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}


def def_points(words, where):
    values = [word for word in words if word not in ("(", ")")]
    if len(values) % 2 or words.count("(") != len(values) // 2:
        raise LefError(f"{where}: unparsed points '{' '.join(words)}'")
    try:
        numbers = [Decimal(value) for value in values]
    except decimal.InvalidOperation:
        raise LefError(f"{where}: unparsed points '{' '.join(words)}'")
    return list(zip(numbers[0::2], numbers[1::2]))


def read_def_pin(words, units):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
    ports = []
    port = None
    parts = " ".join(words[2:]).split(" + ")
    if not parts[0].startswith("+"):
        raise LefError(f"PIN {name}: unparsed statement '{' '.join(words)}'")
    parts[0] = parts[0][1:].strip()
    for part in parts:
        fields = part.split()
        keyword = fields[0] if fields else ""
        if keyword in ("NET", "SPECIAL") or keyword.startswith("ANTENNA"):
            continue
        if keyword in ("DIRECTION", "USE") and len(fields) == 2:
            pin[keyword.lower()] = fields[1]
        elif keyword == "PORT" and len(fields) == 1:
            port = {"shapes": [], "at": None}
            ports.append(port)
        elif keyword == "LAYER" and len(fields) == 10:
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            port["shapes"].append((fields[1], def_points(fields[2:], f"PIN {name}")))
        elif keyword in ("PLACED", "FIXED", "COVER") and len(fields) == 6 and fields[5] in ORIENTATIONS:
            if port is None or port["at"] is not None:
                raise LefError(f"PIN {name}: a placement with no shapes before it")
            port["at"] = (def_points(fields[1:5], f"PIN {name}")[0], fields[5])
        else:
            raise LefError(f"PIN {name}: unparsed part '+ {part}'")
    for port in ports:
        if port["at"] is None:
            raise LefError(f"PIN {name}: shapes that are not placed")
        (x, y), orientation = port["at"]
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, corners in port["shapes"]:
            (x0, y0), (x1, y1) = (turn(*corner) for corner in corners)
            box = (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)
            shapes.append((layer,) + tuple(value / units for value in box))
        pin["ports"].append(tuple(sorted(shapes)))
    pin["ports"].sort()
    return name, pin


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LefError("no UNITS DISTANCE MICRONS")
    units = Decimal(units.group(1))
    die = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise LefError("no DIEAREA")
    points = def_points(die.group(1).split(), "DIEAREA")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design.die = [(x / units, y / units) for x, y in points]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise LefError("no PINS section")
    statements = [words for words in (part.split() for part in section.group(2).split(";")) if words]
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise LefError(f"unparsed pin statement '{' '.join(words[:8])}'")
        name, pin = read_def_pin(words, units)
        if name in design.pins:
            raise LefError(f"PIN {name} appears twice")
        design.pins[name] = pin
    if len(design.pins) != int(section.group(1)):
        raise LefError(f"PINS {section.group(1)} lists {len(design.pins)} pins")
    return design


# Geometry
def overlap(box, region):
    x0, y0 = max(box[0], region[0]), max(box[1], region[1])
    x1, y1 = min(box[2], region[2]), min(box[3], region[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def grid(boxes, extra=()):
    xs = sorted({value for box in list(boxes) + list(extra) for value in (box[0], box[2])})
    ys = sorted({value for box in list(boxes) + list(extra) for value in (box[1], box[3])})
    return xs, ys


def covered_cells(boxes, xs, ys):
    x_index = {value: index for index, value in enumerate(xs)}
    y_index = {value: index for index, value in enumerate(ys)}
    cells = set()
    for x0, y0, x1, y1 in boxes:
        for i in range(x_index[x0], x_index[x1]):
            for j in range(y_index[y0], y_index[y1]):
                cells.add((i, j))
    return cells


def cell_area(cells, xs, ys):
    return sum(((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in cells), Decimal(0))


def l_outline(macro):
    """The notch's southwest corner, or None for a plain rectangle."""
    width, height = macro.size
    bounds = (macro.origin[0], macro.origin[1], macro.origin[0] + width, macro.origin[1] + height)
    layer = macro.obstruction_layers[0]
    boxes = macro.obstructions[layer]
    if any(overlap(box, bounds) != box for box in boxes):
        raise LefError(f"obstructions on {layer} reach outside the SIZE box")
    xs, ys = grid(boxes, [bounds])
    open_cells = {(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)} - covered_cells(boxes, xs, ys)
    if not open_cells:
        return bounds, None
    notch_i = min(i for i, j in open_cells)
    notch_j = min(j for i, j in open_cells)
    corner = {(i, j) for i in range(notch_i, len(xs) - 1) for j in range(notch_j, len(ys) - 1)}
    if open_cells != corner or notch_i == 0 or notch_j == 0:
        raise LefError(f"obstructions on {layer} do not cover the SIZE box less one northeast rectangle")
    return bounds, (xs[notch_i], ys[notch_j])


def outside_regions(bounds, notch, boxes):
    low_x = min([bounds[0]] + [box[0] for box in boxes])
    low_y = min([bounds[1]] + [box[1] for box in boxes])
    high_x = max([bounds[2]] + [box[2] for box in boxes])
    high_y = max([bounds[3]] + [box[3] for box in boxes])
    regions = [
        (low_x, low_y, bounds[0], high_y),
        (bounds[2], low_y, high_x, high_y),
        (bounds[0], low_y, bounds[2], bounds[1]),
        (bounds[0], bounds[3], bounds[2], high_y),
    ]
    if notch is not None:
        regions.append((notch[0], notch[1], bounds[2], bounds[3]))
    return regions


def microns(values, joint=" "):
    return joint.join(format(value.normalize(), "f") for value in values)


def describe_pin(pin):
    shapes = [shape for port in pin["ports"] for shape in port]
    kind = " ".join(value for value in (pin["direction"], pin["use"], pin["shape"]) if value)
    if len(shapes) <= 2:
        return f"{kind}, " + ", ".join(f"{shape[0]} {microns(shape[1:])}" for shape in shapes)
    layers = sorted({shape[0] for shape in shapes})
    ports = len(pin["ports"])
    return f"{kind}, {ports} {'port' if ports == 1 else 'ports'} of {len(shapes)} shapes on {', '.join(layers)}"


def pin_difference(pin, expected):
    found = []
    for field in ("direction", "use", "shape"):
        if pin[field] != expected[field]:
            found.append(f"{field} {pin[field]} against {expected[field]}")
    if pin["ports"] != expected["ports"]:
        shapes = {shape for port in pin["ports"] for shape in port}
        wanted = {shape for port in expected["ports"] for shape in port}
        for label, group in (("only here", shapes - wanted), ("only in the reference", wanted - shapes)):
            if group:
                listed = ", ".join(f"{shape[0]} {microns(shape[1:])}" for shape in sorted(group)[:3])
                found.append(f"{label} {listed}" + (f" and {len(group) - 3} more" if len(group) > 3 else ""))
        if shapes == wanted:
            found.append(f"same shapes grouped into {len(pin['ports'])} ports against {len(expected['ports'])}")
    return "; ".join(found)


def sample(names):
    names = sorted(names)
    return ", ".join(names[:10]) + (f" and {len(names) - 10} more" if len(names) > 10 else "")


def reference_sum(path, sums):
    """The file's SHA-256, and the one that the list gives for its name."""
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    listed = {}
    with open(sums) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                listed[fields[1].lstrip("*")] = fields[0]
    return digest, listed.get(os.path.basename(path))


def edges_of(shapes, bounds, notch):
    """The die edges that a pin's shapes lie on: west, east, south, north, or the notch."""
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        edges.update(edge for edge, touching in (
            ("west", x0 == bounds[0]), ("east", x1 == bounds[2]),
            ("south", y0 == bounds[1]), ("north", y1 == bounds[3]),
            ("notch", notch is not None and ((x1 == notch[0] and y1 > notch[1]) or (y1 == notch[1] and x1 > notch[0]))),
        ) if touching)
    return " and ".join(sorted(edges)) or "inside"


def l_polygon(bounds, notch):
    x0, y0, x1, y1 = bounds
    if notch is None:
        return sorted([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
    return sorted([(x0, y0), (x1, y0), (x1, notch[1]), (notch[0], notch[1]), (notch[0], y1), (x0, y1)])


def compare_pin_names(reference, checked, verdict):
    missing = set(reference.pins) - set(checked.pins)
    extra = set(checked.pins) - set(reference.pins)
    detail = f"{len(checked.pins)} pins against {len(reference.pins)}"
    if missing:
        detail += f", missing {sample(missing)}"
    if extra:
        detail += f", extra {sample(extra)}"
    verdict(not missing and not extra, "pin names", detail)
    return sorted(set(reference.pins) & set(checked.pins))


def compare_placed(reference, design, verdict, compared):
    # Die
    # The DEF's die polygon must be the reference's L, which its first OBS layer gives.
    if not reference.obstruction_layers:
        verdict(False, "die", f"no OBS section in {reference.path}")
        return
    try:
        bounds, notch = l_outline(reference)
    except LefError as error:
        verdict(False, "die", f"{reference.path}: {error}")
        return
    wanted = l_polygon(bounds, notch)
    found = sorted(design.die)
    verdict(found == wanted, "die",
            f"{len(found)} corners, bounding box {microns(bounds[2:], ' x ')} um"
            + (f", notch from ({microns(notch, ', ')}) um" if notch else "")
            + ("" if found == wanted else
               f", the DEF's corners {'; '.join(microns(point, ', ') for point in found)}"))

    # Pins
    # Shapes are compared as sets on each pin, since the DEF may group a supply pin's shapes into
    # other ports than the LEF. The edge follows from the shapes, and is named in each line.
    for name in compare_pin_names(reference, design, verdict):
        pin, expected = design.pins[name], reference.pins[name]
        shapes = {shape for port in pin["ports"] for shape in port}
        wanted_shapes = {shape for port in expected["ports"] for shape in port}
        edge, wanted_edge = edges_of(shapes, bounds, notch), edges_of(wanted_shapes, bounds, notch)
        found = []
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                found.append(f"{field} {pin[field]} against {expected[field]}")
        for label, group in (("only here", shapes - wanted_shapes), ("only in the reference", wanted_shapes - shapes)):
            if group:
                listed = ", ".join(f"{shape[0]} {microns(shape[1:])}" for shape in sorted(group)[:3])
                found.append(f"{label} {listed}" + (f" and {len(group) - 3} more" if len(group) > 3 else ""))
        if edge != wanted_edge:
            found.append(f"edge {edge} against {wanted_edge}")
        compared["pins"] += 1
        if found:
            compared["differ"] += 1
            verdict(False, f"pin {name}", "; ".join(found))
        else:
            verdict(True, f"pin {name}", f"{edge}, " + describe_pin(expected))


def compare_abstracts(reference, abstract, verdict, compared):
    macros = [reference, abstract]

    # macro and size
    verdict(reference.name == abstract.name, "macro", f"{reference.name} against {abstract.name}")
    size_ok = (reference.size, reference.origin) == (abstract.size, abstract.origin)
    verdict(size_ok, "size",
            f"{microns(abstract.size, ' x ')} um at origin {microns(abstract.origin)}"
            + ("" if size_ok else
               f", the reference {microns(reference.size, ' x ')} um at origin {microns(reference.origin)}"))

    # every pin found on both sides
    for name in compare_pin_names(reference, abstract, verdict):
        pin, expected = abstract.pins[name], reference.pins[name]
        compared["pins"] += 1
        if pin == expected:
            verdict(True, f"pin {name}", describe_pin(pin))
        else:
            compared["differ"] += 1
            verdict(False, f"pin {name}", pin_difference(pin, expected))

    # Notch
    # Each abstract blocks its first OBS layer (OVERLAP on IHP, M1 on ASAP7) over the whole L with
    # no pin holes, so that layer gives the L: the SIZE box less one northeast rectangle, which
    # must match between the two. On every layer, the parts of the obstructions that lie outside
    # the reference's L (the notch and beyond the box) are compared as areas, while inside the L
    # each abstract may differ with its own wiring.
    if not reference.obstruction_layers or not abstract.obstruction_layers:
        verdict(False, "outline", "no OBS section in " + " and ".join(
            macro.path for macro in macros if not macro.obstruction_layers))
        return
    outlines = []
    for macro in macros:
        try:
            outlines.append(l_outline(macro))
        except LefError as error:
            verdict(False, "outline", f"{macro.path}: {error}")
    if len(outlines) < 2:
        return
    (bounds, notch), (_, other_notch) = outlines
    where = f"notch from ({microns(notch, ', ')}) um" if notch else "no notch"
    verdict(notch == other_notch, "outline",
            f"L with {where}" + ("" if notch == other_notch else
                                  f", the abstract's from ({microns(other_notch or (), ', ')}) um"))

    for layer in reference.obstruction_layers + [name for name in abstract.obstruction_layers
                                                  if name not in reference.obstructions]:
        sides = [macro.obstructions.get(layer, []) for macro in macros]
        regions = outside_regions(bounds, notch, sides[0] + sides[1])
        pieces = [[piece for box in boxes for region in regions
                   if (piece := overlap(box, region)) is not None] for boxes in sides]
        xs, ys = grid(pieces[0] + pieces[1])
        cells = [covered_cells(side, xs, ys) for side in pieces]
        areas = [cell_area(side, xs, ys) for side in cells]
        differing = cell_area(cells[0] ^ cells[1], xs, ys)
        if differing == 0:
            detail = "nothing blocked" if areas[0] == 0 else f"{microns([areas[0]])} um2 blocked on both"
        else:
            detail = (f"{microns([areas[1]])} um2 blocked against {microns([areas[0]])} um2, "
                      f"differing over {microns([differing])} um2")
        verdict(differing == 0, f"outside the L on {layer}", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract that the footprint must equal")
    parser.add_argument("abstract", nargs="?", help="abstract under check")
    parser.add_argument("--def", dest="placed", metavar="DEF", help="placed DEF under check, in place of an abstract")
    parser.add_argument("--sums", help="SHA-256 list that the reference must match")
    parser.add_argument("--level", help="name on the closing line, by default the path under check")
    arguments = parser.parse_args()
    if (arguments.abstract is None) == (arguments.placed is None):
        parser.error("give either an abstract or --def")
    subject = arguments.abstract or arguments.placed
    level = arguments.level or subject
    counts = {"PASS": 0, "FAIL": 0}
    compared = {"pins": 0, "differ": 0}

    def verdict(ok, item, detail):
        state = "PASS" if ok else "FAIL"
        counts[state] += 1
        print(f"{state} {item}: {detail}")

    def close():
        if compared["pins"]:
            print(f"pins compared: {compared['pins']}, differing: {compared['differ']}")
        closing = "placed pins" if arguments.placed else "footprint"
        print(f"{closing} of {level}: {counts['PASS']} passed, {counts['FAIL']} failed")
        return 0 if counts["FAIL"] == 0 and counts["PASS"] > 0 else 1

    # the reference's own sum
    if arguments.sums:
        try:
            digest, listed = reference_sum(arguments.reference, arguments.sums)
            verdict(digest == listed, "reference",
                    f"{arguments.reference} has SHA-256 {digest[:16]}, {arguments.sums} "
                    + (f"lists {listed[:16]}" if listed else "does not list it"))
        except OSError as error:
            verdict(False, "reference", f"{error.filename}: {error.strerror}")

    # reference and the abstract or DEF under check
    try:
        reference = read_lef(arguments.reference)
        verdict(True, "read", f"{arguments.reference}, MACRO {reference.name} with {len(reference.pins)} pins")
    except OSError as error:
        verdict(False, "read", f"{arguments.reference}: {error.strerror}")
        return close()
    except LefError as error:
        verdict(False, "read", f"{arguments.reference}: {error}")
        return close()
    try:
        if arguments.placed:
            checked = read_def(arguments.placed)
            verdict(True, "read", f"{arguments.placed}, {len(checked.pins)} pins")
        else:
            checked = read_lef(arguments.abstract)
            verdict(True, "read", f"{arguments.abstract}, MACRO {checked.name} with {len(checked.pins)} pins")
    except OSError as error:
        verdict(False, "read", f"{subject}: {error.strerror}")
        return close()
    except LefError as error:
        verdict(False, "read", f"{subject}: {error}")
        return close()

    if arguments.placed:
        compare_placed(reference, checked, verdict, compared)
    else:
        compare_abstracts(reference, checked, verdict, compared)
    return close()


if __name__ == "__main__":
    sys.exit(main())
