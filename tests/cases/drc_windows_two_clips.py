#!/usr/bin/env python3
"""Copy of a sign-off out folder whose window0 clip also holds window1's shapes, which the DRC window count must refuse."""

import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--run", required=True, help="sign-off out folder to copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = Path(args.run)
target = Path(args.out)
clips = sorted((source / "drc").glob("window*.gds"))
if not (source / "drc" / "window0.gds").is_file() or not (source / "drc" / "window1.gds").is_file():
    sys.exit(f"{source}/drc has no window0.gds and window1.gds")

# Every other clip and the report are taken as they are, so that the one
# doctored clip is all that is wrong with the copy.
if target.exists():
    shutil.rmtree(target)
(target / "drc").mkdir(parents=True)
shutil.copy(source / "report.json", target / "report.json")
for clip in clips:
    if clip.name != "window0.gds":
        (target / "drc" / clip.name).symlink_to(clip.resolve())

# Reading the second clip into the same layout merges its top cell into the
# first, as both carry the design's name.
layout = db.Layout()
layout.read(str(source / "drc" / "window0.gds"))
layout.read(str(source / "drc" / "window1.gds"))
layout.write(str(target / "drc" / "window0.gds"))
print(f"{target}/drc/window0.gds holds the shapes of window0 and window1 of {source}")
