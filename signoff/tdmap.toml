include = "signoff/tdmap.limits.toml"
design = "design.json"

# the flow's build folder, as make's FLOW_BUILD: -D build=FOLDER
[vars]
build = "build/tdmap"

[files]
synth = "$build/synth/tdmap.v"
def = "$build/final/tdmap.def"
gds = "$build/final/tdmap.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the reset synchronizers and first synchronizer stages for its scan twin and chains them, each chain output passes an AND with test_mode, and the test enable of every clock gate that synthesis inferred, tied low in the synthesized netlist, is joined to scan_en"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both reset pins high, and their synchronizers only shift with scan_clk like the other registers"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_bridge.ack_q", "u_bridge.event_req_q", "u_bridge.event_ack_q", "u_bridge.core_idle", "u_cfg_rst.u_sync.stage_q[1]"]
reason = "four-phase request and acknowledge of the register bridge and its event handshake, the core side's registered idle flag, and the synchronized cfg reset, which the core side samples to cancel a waiting access"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.rdata_hold", "u_bridge.event_hold"]
reason = "held stable under the request, the acknowledge or the event request, and taken only once that handshake has passed its synchronizer"

# Bumps of the chip grid stand on the M9 straps, 50 um apart for each rail in
# both directions, with the two rails staggered by half a pitch.
[power]
sources.VDD = [["M9", 19.830, 26.071], ["M9", 19.830, 76.071], ["M9", 19.830, 126.071], ["M9", 19.830, 176.071], ["M9", 19.830, 226.071], ["M9", 69.830, 51.071], ["M9", 69.830, 101.071], ["M9", 69.830, 151.071], ["M9", 69.830, 201.071], ["M9", 119.830, 26.071], ["M9", 119.830, 76.071], ["M9", 119.830, 126.071], ["M9", 119.830, 176.071], ["M9", 119.830, 226.071], ["M9", 169.830, 51.071], ["M9", 169.830, 101.071], ["M9", 169.830, 151.071], ["M9", 169.830, 201.071], ["M9", 219.830, 26.071], ["M9", 219.830, 76.071], ["M9", 219.830, 126.071], ["M9", 219.830, 176.071], ["M9", 219.830, 226.071], ["M9", 269.830, 51.071], ["M9", 269.830, 101.071], ["M9", 269.830, 151.071], ["M9", 269.830, 201.071]]
sources.VSS = [["M9", 32.330, 26.071], ["M9", 32.330, 76.071], ["M9", 32.330, 126.071], ["M9", 32.330, 176.071], ["M9", 32.330, 226.071], ["M9", 82.330, 51.071], ["M9", 82.330, 101.071], ["M9", 82.330, 151.071], ["M9", 82.330, 201.071], ["M9", 132.330, 26.071], ["M9", 132.330, 76.071], ["M9", 132.330, 126.071], ["M9", 132.330, 176.071], ["M9", 132.330, 226.071], ["M9", 182.330, 51.071], ["M9", 182.330, 101.071], ["M9", 182.330, 151.071], ["M9", 182.330, 201.071], ["M9", 232.330, 26.071], ["M9", 232.330, 76.071], ["M9", 232.330, 126.071], ["M9", 232.330, 176.071], ["M9", 232.330, 226.071], ["M9", 282.330, 51.071], ["M9", 282.330, 101.071], ["M9", 282.330, 151.071], ["M9", 282.330, 201.071]]
