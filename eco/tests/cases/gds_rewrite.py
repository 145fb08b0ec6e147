#!/usr/bin/env python3
"""Write a copy of a GDS with new time stamps, or with one coordinate moved.

    gds_rewrite.py --stamps IN OUT    every BGNLIB and BGNSTR dated 2001-02-03
    gds_rewrite.py --move IN OUT      the first XY of the last BOUNDARY one unit right
"""

import struct
import sys

BGNLIB, BGNSTR, BOUNDARY, XY = 0x01, 0x05, 0x08, 0x10

mode, source, target = sys.argv[1:4]
data = bytearray(open(source, "rb").read())
position = 0
last_xy = None
in_boundary = False
while position < len(data):
    length, record = struct.unpack(">HB", data[position:position + 3])
    if record in (BGNLIB, BGNSTR) and mode == "--stamps":
        data[position + 4:position + length] = struct.pack(">12h", *([2001, 2, 3, 4, 5, 6] * 2))
    if record == BOUNDARY:
        in_boundary = True
    if record == XY and in_boundary:
        last_xy = position + 4
        in_boundary = False
    position += length
    if record == 0x04:
        break

if mode == "--move":
    if last_xy is None:
        sys.exit(f"{source}: no BOUNDARY")
    x = struct.unpack(">i", data[last_xy:last_xy + 4])[0]
    data[last_xy:last_xy + 4] = struct.pack(">i", x + 1)
elif mode != "--stamps":
    sys.exit(f"unknown mode {mode}")
open(target, "wb").write(data)
