#!/usr/bin/env python3
import argparse
import heapq
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that every standard cell of the kit draws. Each must turn up in at
# least one of the two files, so that a layer map or a file that matches
# nothing cannot pass.
REQUIRED = ("well", "fin", "Active", "Gate", "GCut", "Nselect", "Pselect", "SDT", "LIG", "LISD", "V0", "M1")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
FIRST_PLACES = 5


class Unreadable(Exception):
    pass


# LAYER MAP
def read_layer_map(path):
    """Names of every layer number in the platform's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as fault:
        raise Unreadable(f"layer map {path}: {fault}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if source is None:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name", "")).split()
        if words and words[-1].lower() in PURPOSES:
            words = words[:-1]
        names.setdefault(int(source.group(1)), set())
        if words:
            names[int(source.group(1))].add(" ".join(words))
    if not names:
        raise Unreadable(f"layer map {path} names no layer")
    return names


def is_upper(name):
    """Metal from M2 up and every via from V1 up, which B0 may change."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    return match is not None and int(match.group(2)) >= (2 if match.group(1) == "M" else 1)


def classify(names):
    base, upper = {}, set()
    for number, titles in names.items():
        if any(is_upper(title) for title in titles):
            upper.add(number)
        else:
            base[number] = "/".join(sorted(titles)) or f"layer {number}"
    missing = [name for name in REQUIRED if not any(name in titles for titles in names.values())]
    if missing:
        raise Unreadable(f"the layer map has no {', '.join(missing)}")
    if not upper:
        raise Unreadable("the layer map has no metal above M1")
    return base, upper


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise Unreadable(f"{path}: {fault}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise Unreadable(f"{path} has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    return layout, layout.cell(top_name)


def layers_in(layout, top):
    """Layer and datatype of every layer that holds a polygon, box or path under the top cell."""
    used = set()
    cells = set(top.called_cells()) | {top.cell_index()}
    kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    for index in layout.layer_indexes():
        if any(next(iter(layout.cell(cell).shapes(index).each(kinds)), None) is not None for cell in cells):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def region(layout, top, pair, store):
    index = layout.find_layer(pair[0], pair[1])
    if index is None:
        index = layout.layer(pair[0], pair[1])
    return db.Region(top.begin_shapes_rec(index), store)


def first_places(difference, dbu):
    """The lowest, then leftmost, difference polygons, in um."""
    flat = difference.dup()
    flat.flatten()
    boxes = heapq.nsmallest(FIRST_PLACES, (polygon.bbox() for polygon in flat.each()),
                            key=lambda box: (box.bottom, box.left))
    return [box.to_dtype(dbu) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description="XOR the base layers, up to and including M1, of two GDS files.")
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout layer file (.lyp)")
    parser.add_argument("--top", required=True, help="top cell that both files must have")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("reference", help="GDS of the revision that sets the base layers (A0)")
    parser.add_argument("candidate", help="GDS of the revision under check (B0)")
    args = parser.parse_args()

    start = time.time()
    print(f"layer XOR of {args.candidate} against {args.reference}, top cell {args.top}, {args.threads} threads")
    try:
        base, upper = classify(read_layer_map(args.layer_properties))
        reference, reference_top = read_layout(args.reference, args.top)
        candidate, candidate_top = read_layout(args.candidate, args.top)
        if abs(reference.dbu - candidate.dbu) > 1e-12:
            raise Unreadable(f"database units differ, {reference.dbu} and {candidate.dbu} um")
        used = layers_in(reference, reference_top) | layers_in(candidate, candidate_top)
    except Unreadable as fault:
        print(f"FAIL  read: {fault}")
        return 1
    unknown = sorted(pair for pair in used if pair[0] not in base and pair[0] not in upper)
    compared = sorted(pair for pair in used if pair[0] in base)
    print("base layers of the layer map: " + ", ".join(f"{name} {number}" for number, name in sorted(base.items())))
    print(f"read in {time.time() - start:.0f} s")

    # Every datatype of a base layer is compared, pins and markers too. Text
    # objects are not, since they are no mask data.
    faults = []
    for number, name in sorted(base.items()):
        if any(title in REQUIRED for title in name.split("/")) and not any(pair[0] == number for pair in used):
            print(f"FAIL  {name} {number}: in neither file")
            faults.append(name)
    for pair in unknown:
        print(f"FAIL  {pair[0]}/{pair[1]}: not in the layer map, so it cannot be told base or upper")
        faults.append(f"{pair[0]}/{pair[1]}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    for pair in compared:
        layer_start = time.time()
        label = f"{base[pair[0]]} {pair[0]}/{pair[1]}"
        before = region(reference, reference_top, pair, store)
        after = region(candidate, candidate_top, pair, store)
        difference = before ^ after
        if difference.is_empty():
            print(f"pass  {label}: equal, {before.count()} polygons ({time.time() - layer_start:.0f} s)")
            continue
        places = "; ".join(f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
                           for box in first_places(difference, reference.dbu))
        print(f"FAIL  {label}: {difference.count()} difference polygons, first at {places} um")
        faults.append(label)

    elapsed = time.time() - start
    print(f"FIGURE xor_seconds {elapsed:.0f}")
    if faults:
        print(f"layer XOR of {args.top}: {len(faults)} faults ({', '.join(faults)})")
        return 1
    print(f"layer XOR of {args.top}: {len(compared)} base layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
