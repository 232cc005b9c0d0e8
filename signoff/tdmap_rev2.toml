include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]
design = "$build/rev2/src/design.json"

# release 1.4: det_ready decided on transfers, STATUS.IDLE with the input
# region and the revision field 2, as a functional ECO on the routed release
# 1.3 database (make eco-rev2); design and bench are the patched copy of eco/
# and eco/rev2/
[files]
synth = "$build/rev2/synth/tdmap.v"
def = "$build/eco_rev2/tdmap.def"
gds = "$build/eco_rev2/tdmap.gds"

# The change starts at the routed release 1.3 database and keeps its clock
# tree, the place of every standing cell, the pins and the outline. It adds no
# register, so nothing joins the clock tree.
[frozen]
start = "$build/eco_rev1/tdmap.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]

# goals of the change (runs/eco-rev2.rst): at most twice the 151 gates of the
# netlist difference, no standing cell moved, at most a tenth more than the
# 300 nets that the edit and its repair rewired, and power within 0.5% of
# release 1.3's 70.37 mW
[[goal]]
figure = "cells_added"
max = 302

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 330

[[goal]]
figure = "power_mw"
max = 70.72
