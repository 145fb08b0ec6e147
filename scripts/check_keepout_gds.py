#!/usr/bin/env python3
"""Keep-out check of the routed top's GDS: no shape on M1 to M7, or on the cuts between them, in the monitor's corner."""

import argparse
import re
import sys

import klayout.db as db

METALS = [f"M{level}" for level in range(1, 8)]
CUTS = [f"V{level}" for level in range(1, 7)]


def layer_map(path):
    """GDS layer and datatype of each layer name, from the map in the platform's KLayout technology."""
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"FAIL  no layer map found in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def def_statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    statements = []
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                break
            for word in words:
                if word == ";":
                    statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    return statements


def def_header(path):
    """Design name, database units per micron and die box."""
    name = units = die = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    if name is None or units is None or die is None:
        sys.exit(f"FAIL  no design name, units or die area in {path}")
    return name, units, die


def keep_out(path, units, die):
    """The M7 blockage that reaches the die's north-east corner, in microns."""
    found = None
    for tokens in def_statements(path, "BLOCKAGES"):
        if tokens[:3] != ["-", "LAYER", "M7"]:
            continue
        numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs:
            continue
        box = (min(xs), min(ys), max(xs), max(ys))
        if box[2] >= die[2] and box[3] >= die[3]:
            found = box
    if found is None:
        return None
    return db.DBox(*(value / units for value in found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the design and its die")
    parser.add_argument("--keep-out-def", help="DEF that holds the routing blockages, by default the routed one")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    args = parser.parse_args()

    # The stock final report deletes the routing blockages, so they can be
    # taken from the floorplan that made them, on the same die.
    name, units, die = def_header(args.def_file)
    source = args.keep_out_def or args.def_file
    source_name, source_units, source_die = def_header(source)
    if (source_name, source_units, source_die) != (name, units, die):
        print(f"FAIL  keep-out in GDS    {source} is not of the design and die of {args.def_file}")
        return 1
    box = keep_out(source, units, die)
    if box is None:
        print(f"FAIL  keep-out in GDS    no M7 blockage in the north-east corner of {source}")
        return 1

    order = METALS + CUTS
    mapping = layer_map(args.layer_map)
    missing = [layer for layer in order if layer not in mapping]
    if missing:
        print(f"FAIL  keep-out in GDS    {', '.join(missing)} not in the layer map {args.layer_map}")
        return 1
    names = {mapping[layer][0]: layer for layer in order}

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(name)
    if top is None:
        print(f"FAIL  keep-out in GDS    no cell {name} in {args.gds}")
        return 1

    # Every datatype of a checked layer counts (drawing, pins and any
    # other), but texts do not.
    search = box.to_itype(layout.dbu)
    area = db.Region(search)
    seen = set()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in names:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, search)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        if not top.bbox_per_layer(index).empty():
            seen.add(names[info.layer])
        inside = db.Region(shapes) & area
        if not inside.is_empty():
            corner = inside.bbox().to_dtype(layout.dbu)
            found.append((order.index(names[info.layer]), info.datatype,
                          f"{names[info.layer]} {info.layer}/{info.datatype}: {inside.count()} polygons "
                          f"in ({corner.left:.3f}, {corner.bottom:.3f}) to ({corner.right:.3f}, {corner.top:.3f})"))

    absent = [layer for layer in METALS if layer not in seen]
    if absent:
        print(f"FAIL  keep-out in GDS    {', '.join(absent)} hold no shape in {args.gds}, so the layer map does not fit it")
        return 1

    where = f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})"
    if found:
        print(f"FAIL  keep-out in GDS    {where}: {'; '.join(text for _, _, text in sorted(found))}")
        return 1
    print(f"PASS  keep-out in GDS    {where}: no shape on M1 to M7 or V1 to V6 inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
