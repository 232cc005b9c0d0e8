include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]
design = "$build/rev3/src/design.json"

# release 1.5: an offer on the detector port kept until a beat is taken and the
# revision field 3, as a functional ECO on the routed release 1.4 database
# (make eco-rev3); design and bench are the patched copy of eco/, eco/rev2/
# and eco/rev3/
[files]
synth = "$build/rev3/synth/tdmap.v"
def = "$build/eco_rev3/tdmap.def"
gds = "$build/eco_rev3/tdmap.gds"

# The change starts at the routed release 1.4 database and keeps its clock
# tree, the place of every standing cell, the pins and the outline. It adds no
# register, so nothing joins the clock tree.
[frozen]
start = "$build/eco_rev2/tdmap.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
