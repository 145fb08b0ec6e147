#!/usr/bin/env python3
"""Copy of a hand-off SDC that sources a file the folder does not hold, which the hand-off read-back must refuse."""

import hashlib
import os
import sys

source, target, manifest = sys.argv[1:4]
missing = "port_budgets.tcl"

lines = open(source).read().splitlines(keepends=True)
if os.path.exists(os.path.join(os.path.dirname(target), missing)):
    sys.exit(f"{missing} is in the folder, so sourcing it would not fail")

# After the title lines, ahead of every constraint
at = next(index for index, line in enumerate(lines) if not line.startswith("#"))
lines.insert(at, f"source {missing}\n")

# The copy may be a hard link to the hand-off's own file, so it is replaced,
# never written through.
if os.path.exists(target):
    os.remove(target)
with open(target, "w") as handle:
    handle.writelines(lines)

# The manifest of the copy lists the doctored file, so that only the SDC
# read-back can refuse it.
name = os.path.relpath(target, os.path.dirname(manifest))
digest = hashlib.sha256(open(target, "rb").read()).hexdigest()
rows = []
for line in open(manifest):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == name:
        fields[1:3] = [digest, str(os.path.getsize(target))]
        line = "\t".join(fields) + "\n"
    rows.append(line)
os.remove(manifest)
with open(manifest, "w") as handle:
    handle.writelines(rows)

print(f"{target}: sources {missing}, which the folder does not hold")
