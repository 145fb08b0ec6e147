#!/usr/bin/env python3
"""Copy of a stitched netlist in which one scan flop is bypassed, which the scan shift check must refuse."""

import re
import sys

FLOP = re.compile(r"(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flops = []
for match in FLOP.finditer(text):
    pins = dict(PIN.findall(match.group(3)))
    flops.append((match, pins))

# The next flop's SI moves from the bypassed flop's QN to that flop's own SI.
followers = {}
for match, pins in flops:
    followers.setdefault(pins.get("SI"), []).append((match, pins))

for match, pins in flops[len(flops) // 2:]:
    after = followers.get(pins["QN"], [])
    if len(after) == 1:
        bypassed = match.group(2)
        follower, follower_pins = after[0]
        break
else:
    sys.exit(f"{source}: no flop whose QN feeds exactly one SI")

body = follower.group(0)
changed = re.sub(r"\.SI\(\s*" + re.escape(follower_pins["SI"]) + r"\s*\)", f".SI({pins['SI']})", body)
text = text[:follower.start()] + changed + text[follower.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"bypassed {bypassed}: {follower.group(2)}.SI now takes {pins['SI']}")
