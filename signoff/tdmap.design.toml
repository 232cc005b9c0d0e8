# Every tool's time-out times ten. The timing audit of func at SS, one
# single-threaded session over about 100,000 pins and 1,100 ports, did not
# finish within the 60 minutes of the default in two runs of release 1.1 and
# the recovered layout when other runs shared the machine, and at five times
# it ran past 90 minutes in the release run of 1.1 (runs/fourth-signoff.rst,
# runs/power-recovery.rst, runs/release-runs.rst); the audit itself is
# unchanged.
patience = 10

# the flow's build folder, as make's FLOW_BUILD: -D build=FOLDER
[vars]
build = "build/tdmap"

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
reason = "the layout flow swaps every flop but the first stage of each synchronizer, the two reset synchronizers' included, for its scan twin and chains them, each chain output passes an AND with test_mode, and the test enable of every clock gate that synthesis inferred, tied low in the synthesized netlist, is joined to scan_en"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin passes a plain two-stage synchronizer of its own clock, for assertion as for release; only det_ready and dec_valid (core_rst_n) and cfg_ack and cfg_irq (cfg_rst_n) are gated by the pin itself"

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

# Bumps of the chip grid, written by scripts/bump_sites.py from the final DEF:
# 50 um apart for each rail in both directions, every other column staggered
# by half a pitch, the columns centred on the die with VDD an eighth of a
# pitch west of the centre line and VSS an eighth east of it, and each bump
# on a crossing of its rail's M9 and M8 straps.
[power]
sources.VDD = [["M9", 3.212, 12.930], ["M9", 3.212, 62.930], ["M9", 3.212, 112.930], ["M9", 3.212, 162.930], ["M9", 3.212, 212.930], ["M9", 53.212, 37.930], ["M9", 53.212, 87.930], ["M9", 53.212, 137.930], ["M9", 53.212, 187.930], ["M9", 103.212, 12.930], ["M9", 103.212, 62.930], ["M9", 103.212, 112.930], ["M9", 103.212, 162.930], ["M9", 103.212, 212.930], ["M9", 153.212, 37.930], ["M9", 153.212, 87.930], ["M9", 153.212, 137.930], ["M9", 153.212, 187.930], ["M9", 203.212, 12.930], ["M9", 203.212, 62.930], ["M9", 203.212, 112.930], ["M9", 203.212, 162.930], ["M9", 203.212, 212.930], ["M9", 253.212, 37.930], ["M9", 253.212, 87.930], ["M9", 253.212, 137.930], ["M9", 253.212, 187.930], ["M9", 303.212, 12.930], ["M9", 303.212, 62.930], ["M9", 303.212, 112.930], ["M9", 303.212, 162.930], ["M9", 303.212, 212.930]]
sources.VSS = [["M9", 15.712, 7.330], ["M9", 15.712, 57.330], ["M9", 15.712, 107.330], ["M9", 15.712, 157.330], ["M9", 15.712, 207.330], ["M9", 65.712, 32.330], ["M9", 65.712, 82.330], ["M9", 65.712, 132.330], ["M9", 65.712, 182.330], ["M9", 115.712, 7.330], ["M9", 115.712, 57.330], ["M9", 115.712, 107.330], ["M9", 115.712, 157.330], ["M9", 115.712, 207.330], ["M9", 165.712, 32.330], ["M9", 165.712, 82.330], ["M9", 165.712, 132.330], ["M9", 165.712, 182.330], ["M9", 215.712, 7.330], ["M9", 215.712, 57.330], ["M9", 215.712, 107.330], ["M9", 215.712, 157.330], ["M9", 215.712, 207.330], ["M9", 265.712, 32.330], ["M9", 265.712, 82.330], ["M9", 265.712, 132.330], ["M9", 265.712, 182.330], ["M9", 315.712, 7.330], ["M9", 315.712, 57.330], ["M9", 315.712, 107.330], ["M9", 315.712, 157.330], ["M9", 315.712, 207.330]]
