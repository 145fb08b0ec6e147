# Release 1.1: the ECO on release 1.0's routed top that refuses STEP
# exponents below 3. The design is the patched copy that make eco-source
# writes, and files.synth its synthesis, against which equiv proves the
# ECO's netlist.
include = ["signoff/fxc_top.limits.toml", "signoff/fxc_top.shared.toml"]
design = "build/fxc_top_eco/source/designs/fxc_top.json"

[files]
synth = "build/fxc_top_eco/synth/fxc_top.v"
def = "build/fxc_top_eco/final/fxc_top.def"
gds = "build/fxc_top_eco/final/fxc_top.gds"

# Release 1.0's routed top is the start
[frozen]
start = "build/fxc_top/final/fxc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change
# Three gates (the exponent check, the gated opcode bit and its inverse),
# no cell moved or removed, and eleven nets routed again: the QN nets of
# header_q[14:12], the inverter outputs of argument_q[3:0], the inverter
# output of header_q[12] that loses its two decoder loads, and the three
# new nets. Fill beside the gates is not counted.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# Hardened tile, placed twelve times
[[macro]]
name = "fxc_tile"
lef = "build/fxc_tile/views/fxc_tile.lef"
gds = "build/fxc_tile/final/fxc_tile.gds"
lib = { slow = "build/fxc_tile/views/fxc_tile_slow.lib", typical = "build/fxc_tile/views/fxc_tile_typical.lib", fast = "build/fxc_tile/views/fxc_tile_fast.lib" }
