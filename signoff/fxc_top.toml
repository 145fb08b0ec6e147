include = ["signoff/fxc_top.limits.toml", "signoff/fxc_top.shared.toml"]
design = "designs/fxc_top.json"

[files]
synth = "build/fxc_top/synth/fxc_top.v"
def = "build/fxc_top/final/fxc_top.def"
gds = "build/fxc_top/final/fxc_top.gds"

# Hardened tile, placed twelve times, with its own sign-off run
[[macro]]
name = "fxc_tile"
lef = "build/fxc_tile/views/fxc_tile.lef"
gds = "build/fxc_tile/final/fxc_tile.gds"
lib = { slow = "build/fxc_tile/views/fxc_tile_slow.lib", typical = "build/fxc_tile/views/fxc_tile_typical.lib", fast = "build/fxc_tile/views/fxc_tile_fast.lib" }
report = "build/signoff/fxc_tile/report.json"

# Block power at TT on the workload, held at release 1.2's goal
[[goal]]
figure = "power_mw"
max = 141.3
