include = ["signoff/tdmap.limits.toml", "signoff/tdmap.design.toml"]
design = "design.json"

# release 1.2: the power and area recovery of the routed, trimmed release 1.1
# database (make recover)
[files]
synth = "$build/synth/tdmap.v"
def = "$build/recover_final/tdmap.def"
gds = "$build/recover_final/tdmap.gds"

[frozen]
start = "$build/trim/tdmap.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["hold*"]
reason = "the recovery takes out hold buffers where hold keeps its margin without them; they are named hold and a number, a prefix that no other cell of the start database has"

# total power at TT, 2% under release 1.1's 71.84 mW (runs/power-recovery.rst);
# the standard-cell leakage at SS and the hold buffer count are judged by
# make recover-targets
[[goal]]
figure = "power_mw"
max = 70.4
