#!/usr/bin/env python3
"""Copy of a GDS whose first flop cell is referenced but no longer defined, which the hand-off read-back must refuse."""

import hashlib
import os
import sys

import klayout.db

source, target, manifest = sys.argv[1:4]

layout = klayout.db.Layout()
layout.read(source)
flops = sorted((cell for cell in layout.each_cell() if cell.name.startswith(("SDF", "DFF"))), key=lambda cell: cell.name)
if not flops:
    sys.exit(f"{source} has no flop cell to take out")
cell = flops[0]
cell.clear()
cell.ghost_cell = True

# The copy may be a hard link to the hand-off's own file, so it is replaced,
# never written through.
if os.path.exists(target):
    os.remove(target)
layout.write(target)

# The manifest of the copy lists the doctored file, so that only the GDS
# check can refuse it.
name = os.path.relpath(target, os.path.dirname(manifest))
digest = hashlib.sha256(open(target, "rb").read()).hexdigest()
lines = []
for line in open(manifest):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == name:
        fields[1:3] = [digest, str(os.path.getsize(target))]
        line = "\t".join(fields) + "\n"
    lines.append(line)
os.remove(manifest)
with open(manifest, "w") as handle:
    handle.writelines(lines)

print(f"{target}: {cell.name} is referenced but not defined")
