include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]
design = "design.json"

[files]
synth = "$build/synth/tdmap.v"
def = "$build/final/tdmap.def"
gds = "$build/final/tdmap.gds"
