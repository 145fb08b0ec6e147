include = ["signoff/fxc_tile.limits.toml", "signoff/fxc_tile.shared.toml"]
design = "designs/fxc_tile.json"

[files]
synth = "build/fxc_tile/synth/fxc_tile.v"
def = "build/fxc_tile/final/fxc_tile.def"
gds = "build/fxc_tile/final/fxc_tile.gds"

# Power at TT on the workload, held at release 1.2's goal
[[goal]]
figure = "power_mw"
max = 11.0
