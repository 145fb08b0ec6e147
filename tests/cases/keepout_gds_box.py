#!/usr/bin/env python3
"""Copy of the routed top's GDS with one M3 box in the keep-out, which the GDS keep-out check must refuse."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_keepout_gds import def_header, layer_map

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

name, units, die = def_header(args.def_file)
layer, datatype = layer_map(args.layer_map)["M3"]

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(name)
if top is None:
    sys.exit(f"no cell {name} in {args.gds}")

# The keep-out holds the die's north-east corner, so a box 10 um in from it
# is inside whatever its size.
east, north = die[2] / units, die[3] / units
box = db.DBox(east - 11, north - 11, east - 10, north - 10)
top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(args.out)
print(f"added an M3 box ({layer}/{datatype}) from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
