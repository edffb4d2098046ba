#!/usr/bin/env python3
"""Layers of two GDS files that differ, as the flattened, merged shapes of their top cells."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class GdsError(Exception):
    pass


# Layer names from the kit's layer properties, by (layer, datatype)
# ASAP7 writes the numbers ahead of the name ("20   / 0     M2 drawing"), IHP the name alone
# ("Metal2.drawing").
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise GdsError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for node in root.iter():
        if node.tag not in ("properties", "group-members"):
            continue
        source = node.findtext("source")
        name = node.findtext("name")
        if not source or not name:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name)
        names.setdefault((int(match.group(1)), int(match.group(2))), " ".join(name.split()))
    if not names:
        raise GdsError(f"no layer with a name and a layer/datatype source in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise GdsError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def shapes_of(layout, top, key):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    return top.begin_shapes_rec(index)


# Texts, flattened, as a count of each (string, x, y)
# A layer that holds no text in any cell is not walked.
def texts_of(layout, top, key):
    index = layer_index(layout, key)
    if index is None or not any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


# Shapes only in the first file and only in the second, merged, for every layer in one pass over a
# grid of tiles that the threads share. A difference never reaches beyond its own tile, so the
# tiles need no border. Each XOR is split by the two inputs only where it holds shapes.
def compare_layers(old, new, keys, threads, tiles):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tiles(tiles, tiles)
    results = []
    script = []
    for number, key in enumerate(keys):
        removed = db.Region()
        added = db.Region()
        processor.input(f"old{number}", shapes_of(*old, key))
        processor.input(f"new{number}", shapes_of(*new, key))
        processor.output(f"removed{number}", removed)
        processor.output(f"added{number}", added)
        script.append(f"var difference{number} = old{number} ^ new{number}; "
                      f"var none{number} = difference{number}.is_empty; "
                      f"_output(removed{number}, none{number} ? difference{number} : difference{number} & old{number}); "
                      f"_output(added{number}, none{number} ? difference{number} : difference{number} & new{number})")
        results.append((removed, added))
    processor.queue("; ".join(script))
    processor.execute("layers")

    differences = {}
    for key, (removed, added) in zip(keys, results):
        removed.merge()
        added.merge()
        old_texts = texts_of(*old, key)
        new_texts = texts_of(*new, key)
        text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        differences[key] = (removed, added, text_changes)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the layout before the change")
    parser.add_argument("new", help="GDS of the layout after the change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tiles", type=int, default=8, help="tiles along each side of the layout")
    parser.add_argument("--tsv", help="table of every layer")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(arguments.layer_properties)
        old = read_layout(arguments.old)
        new = read_layout(arguments.new)
    except GdsError as error:
        print(f"gds layers: {error}")
        return 1
    if old[0].dbu != new[0].dbu:
        print(f"gds layers: database units differ, {old[0].dbu} and {new[0].dbu} um")
        return 1
    dbu = old[0].dbu
    print(f"gds layers: {arguments.old} (top cell {old[1].name}) against {arguments.new} (top cell {new[1].name}), "
          f"read in {time.time() - start:.1f} s")

    keys = set()
    for layout, _ in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    differences = compare_layers(old, new, sorted(keys), arguments.threads, arguments.tiles)
    for key in sorted(keys):
        removed, added, text_changes = differences[key]
        box = (removed + added).bbox()
        rows.append({
            "key": key,
            "name": names.get(key, ""),
            "removed": removed.count(),
            "removed_area": removed.area() * dbu * dbu,
            "added": added.count(),
            "added_area": added.area() * dbu * dbu,
            "texts": text_changes,
            "box": None if box.empty() else box.to_dtype(dbu),
        })

    differing = [row for row in rows if row["removed"] or row["added"] or row["texts"]]
    equal = [row for row in rows if row not in differing]

    def label(row):
        return f"{row['key'][0]}/{row['key'][1]}" + (f" {row['name']}" if row["name"] else "")

    def counted(count, noun):
        return f"{count} {noun}" + ("" if count == 1 else "s")

    for row in differing:
        where = ""
        if row["box"] is not None:
            box = row["box"]
            where = f", box ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um"
        print(f"gds layers: differs {label(row)}, removed {counted(row['removed'], 'polygon')} ({row['removed_area']:.4f} um2), "
              f"added {counted(row['added'], 'polygon')} ({row['added_area']:.4f} um2), "
              f"changed {counted(row['texts'], 'text')}{where}")
    print(f"gds layers: equal {', '.join(label(row) for row in equal) if equal else 'none'}")
    print(f"gds layers: {len(rows)} layers, {len(differing)} differ, {len(equal)} equal, "
          f"in {time.time() - start:.1f} s on {arguments.threads} threads")

    if arguments.tsv:
        with open(arguments.tsv, "w") as table:
            table.write("layer\tdatatype\tname\tpolygons_removed\tarea_removed_um2\tpolygons_added\tarea_added_um2\ttexts_changed\n")
            for row in rows:
                table.write(f"{row['key'][0]}\t{row['key'][1]}\t{row['name']}\t{row['removed']}\t{row['removed_area']:.6f}\t"
                            f"{row['added']}\t{row['added_area']:.6f}\t{row['texts']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
