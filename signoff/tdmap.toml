include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]

[files]
synth = "$build/synth/tdmap.v"
def = "$build/final/tdmap.def"
gds = "$build/final/tdmap.gds"
