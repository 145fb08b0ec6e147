include = ["signoff/fxc_top.limits.toml", "signoff/fxc_top.shared.toml"]
design = "designs/fxc_top.json"

[files]
synth = "build/fxc_top/synth/fxc_top.v"
def = "build/fxc_top/final/fxc_top.def"
gds = "build/fxc_top/final/fxc_top.gds"
