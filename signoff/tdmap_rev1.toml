include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]
design = "$build/rev1/src/design.json"

# release 1.3: the saturation event and the revision field, as a functional
# ECO on the routed release 1.2 database (make eco-rev1); design and bench are
# the patched copy of eco/
[files]
synth = "$build/rev1/synth/tdmap.v"
def = "$build/eco_rev1/tdmap.def"
gds = "$build/eco_rev1/tdmap.gds"

# The change starts at the routed release 1.2 database and keeps its clock
# tree, the place of every standing cell, the pins and the outline.
[frozen]
start = "$build/recover_final/tdmap.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_select.sat_stage2*", "u_seq.events*6*", "u_bridge.event_pending*6*", "u_bridge.event_hold*6*", "u_bridge.cfg_events*6*", "u_regs.error*6*", "u_regs.irq_enable*6*"]
reason = "the fourteen registers of the change are sinks that the clock tree did not have: each joins a leaf net of its own region's tree beside a register on the same clock; the patterns match their names, since the start database has sat_stage2 under no name and the other six names only with the bit indices 0 to 5"

# goals of the change, derived in runs/eco-rev1.rst: at most twice the cells
# of the netlist difference, no standing cell moved, the nets that the change
# and its repair touch, and power within 0.5% of release 1.2's 70.25 mW
[[goal]]
figure = "cells_added"
max = 2094

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2100

[[goal]]
figure = "power_mw"
max = 70.6
