include = "signoff/tdmap.limits.toml"
design = "design.json"

[files]
synth = "build/tdmap/synth/tdmap.v"
def = "build/tdmap/final/tdmap.def"
gds = "build/tdmap/final/tdmap.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/tdmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdmap_shift.sdc"]
