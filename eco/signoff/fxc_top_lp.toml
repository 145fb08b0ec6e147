# Release 1.2: power recovery on the release 1.1 ECO top, with release
# 1.2's tile. The design is the ECO's patched copy, as in release 1.1.
include = ["signoff/fxc_top.limits.toml", "signoff/fxc_top.shared.toml"]
design = "build/fxc_top_eco/source/designs/fxc_top.json"

[files]
synth = "build/fxc_top_eco/synth/fxc_top.v"
def = "build/fxc_top_lp/final/fxc_top.def"
gds = "build/fxc_top_lp/final/fxc_top.gds"

# Release 1.2's tile, placed twelve times, with its own sign-off run
[[macro]]
name = "fxc_tile"
lef = "build/fxc_tile_lp/views/fxc_tile.lef"
gds = "build/fxc_tile_lp/final/fxc_tile.gds"
lib = { slow = "build/fxc_tile_lp/views/fxc_tile_slow.lib", typical = "build/fxc_tile_lp/views/fxc_tile_typical.lib", fast = "build/fxc_tile_lp/views/fxc_tile_fast.lib" }
report = "build/signoff/fxc_tile_lp/report.json"

# The ECO top's routed database is the start
# Only threshold twins of the same footprint change, so no cell is added,
# removed or moved, and no net is routed again.
[frozen]
start = "build/fxc_top_eco/final/fxc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Block power at TT on the workload, 10% under release 1.1's 156.96 mW
[[goal]]
figure = "power_mw"
max = 141.3
