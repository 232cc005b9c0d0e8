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

# goals of the change (runs/eco-rev3.rst): at most twice the 41 gates of the
# netlist difference, no standing cell moved, at most a tenth more than the 89
# nets that the edit and its repair rewired, and power within 0.5% of release
# 1.4's 70.37 mW
[[goal]]
figure = "cells_added"
max = 82

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 98

[[goal]]
figure = "power_mw"
max = 70.72
