# Release 1.2: the tile with power recovery, built from the same RTL into
# build/fxc_tile_lp with release 1.1's outline and pins
include = ["signoff/fxc_tile.limits.toml", "signoff/fxc_tile.shared.toml"]
design = "designs/fxc_tile.json"

[files]
synth = "build/fxc_tile_lp/synth/fxc_tile.v"
def = "build/fxc_tile_lp/final/fxc_tile.def"
gds = "build/fxc_tile_lp/final/fxc_tile.gds"

# Power at TT on the workload, 10% under release 1.1's 12.23 mW
[[goal]]
figure = "power_mw"
max = 11.0
