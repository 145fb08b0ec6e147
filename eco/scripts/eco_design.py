#!/usr/bin/env python3
"""Point a copied design description at the copied sources beside it."""

import json
import sys

description, folder = sys.argv[1], sys.argv[2].rstrip("/")
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{folder}/{path}" if path.startswith(copied) else path


design = json.load(open(description))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(description, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
