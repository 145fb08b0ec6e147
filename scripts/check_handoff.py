"""Read-back of the hand-off folder: files, manifest, GDS, SPEF and netlists (the timer reads the SDC files)."""

import argparse
import hashlib
import os
import re
import sys

import klayout.db

CORNERS = ("SS", "TT", "FF")

# Views of each level, by file name in the level's folder
VIEWS = {
    "fxc_tile": [
        "fxc_tile.gds",
        "fxc_tile.lef",
        "fxc_tile_slow.lib",
        "fxc_tile_typical.lib",
        "fxc_tile_fast.lib",
        "fxc_tile.v",
        "fxc_tile_func.sdc",
        "fxc_tile_shift.sdc",
    ],
    "fxc_top": [
        "fxc_top.gds",
        "fxc_top.lef",
        "fxc_top.v",
        "fxc_top_func.sdc",
        "fxc_top_shift.sdc",
    ],
}

failures = 0


def report(ok, label, item, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {label:<18} {item:<14} {detail}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as file:
        return file.read(size).decode("latin-1")


def spef_files(folder, level):
    corners = [f"{level}_{corner}.spef" for corner in CORNERS]
    present = [name for name in corners if os.path.exists(os.path.join(folder, name))]
    if present:
        return corners
    return [f"{level}.spef"]


def check_files(root, level):
    folder = os.path.join(root, level)
    names = VIEWS[level] + spef_files(folder, level)
    bad = []
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            bad.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            bad.append(f"{name} is empty")
    report(not bad, level, "files", "; ".join(bad) if bad else f"{len(names)} views present and not empty")
    return [name for name in names if os.path.exists(os.path.join(folder, name))
            and os.path.getsize(os.path.join(folder, name)) > 0]


def check_manifest(root):
    path = os.path.join(root, "manifest.tsv")
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        report(False, "manifest", "manifest", "manifest.tsv is missing or empty")
        return
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["file", "sha256", "bytes"]:
        report(False, "manifest", "manifest", "no table with the columns file, sha256, bytes")
        return
    listed = {}
    bad = []
    for row in rows[1:]:
        if len(row) < 3:
            bad.append(f"unreadable row {row}")
            continue
        name, digest, size = row[:3]
        listed[name] = True
        file = os.path.join(root, name)
        if not os.path.exists(file):
            bad.append(f"{name} is listed but missing")
        elif str(os.path.getsize(file)) != size:
            bad.append(f"{name} has {os.path.getsize(file)} bytes, {size} listed")
        elif sha256(file) != digest:
            bad.append(f"{name} differs from its listed sha256")
    for folder, _, files in os.walk(root):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative != "manifest.tsv" and relative not in listed:
                bad.append(f"{relative} is not listed")
    report(not bad, "manifest", "manifest",
           "; ".join(bad[:5]) if bad else f"{len(listed)} files match their size and sha256")
    signoff = [line for line in open(path) if line.startswith("# sign-off")]
    report(len(signoff) == 2, "manifest", "sign-off runs",
           f"{len(signoff)} sign-off lines" + ("" if signoff else ", expected one for each level"))


def check_gds(path, level):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report(False, level, "GDS", f"{os.path.basename(path)} cannot be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [level], level, "GDS top cell", f"{os.path.basename(path)}: top cells {', '.join(tops) or 'none'}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell())
    if ghosts or empty:
        detail = f"{os.path.basename(path)}: {len(ghosts)} unresolved cell references"
        if ghosts:
            detail += f", such as {', '.join(ghosts[:3])}"
        detail += f"; {len(empty)} empty cells"
        if empty:
            detail += f", such as {', '.join(empty[:3])}"
        report(False, level, "GDS cells", detail)
    else:
        report(True, level, "GDS cells", f"{os.path.basename(path)}: {layout.cells()} cells, every reference resolved")


def check_spef(path, level):
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head(path), re.M)
    name = found.group(1) if found else None
    report(name == level, level, "SPEF", f"{os.path.basename(path)}: *DESIGN {name or 'missing'}")


def check_netlist(path, level):
    with open(path, encoding="latin-1") as file:
        text = file.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    detail = f"{os.path.basename(path)}: modules {', '.join(modules) or 'none'}"
    ok = level in modules
    if level == "fxc_top":
        tiles = len(re.findall(r"^\s*fxc_tile\s+\S+\s*\(", text, re.M))
        detail += f", {tiles} instances of fxc_tile"
        ok = ok and tiles > 0
    report(ok, level, "netlist", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff", help="hand-off folder")
    options = parser.parse_args()

    if not os.path.isdir(options.handoff):
        report(False, "hand-off", "folder", f"{options.handoff} is missing")
        return 1
    check_manifest(options.handoff)
    for level in VIEWS:
        folder = os.path.join(options.handoff, level)
        for name in check_files(options.handoff, level):
            path = os.path.join(folder, name)
            if name.endswith(".gds"):
                check_gds(path, level)
            elif name.endswith(".spef"):
                check_spef(path, level)
            elif name.endswith(".v"):
                check_netlist(path, level)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
