include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

# In both test modes the lane clock pin is a clock of its own, the same scan_clk edges that the top
# delivers later than at the core clock pin.
related_clocks = [["scan_clk", "scan_lane_clk"]]

# The ECO's layout in the copy that make eco-layouts builds, unchanged from the flow's routed engine
# unless a chain link needs hold buffers, and the source latency of the lane clock pin that the top
# delivers in test mode.
[vars]
layout = "build/eco/tree/build/ldpc_engine"
released = "build/eco/tree/build/released/ldpc_engine"
latency = "constraints/ldpc_engine_capture_latency.tcl"
shift_sdc = "constraints/ldpc_engine_shift_balanced.sdc"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]
vars = { CAPTURE_LATENCY = "$latency" }

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_engine_capture.sdc"]
vars = { CAPTURE_LATENCY = "$latency" }

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# CAPTURE CLOCKS
# One pulse of the scan clock, with the period and uncertainty of shift, at both clock pins.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_lane_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
# The engine's own budgets, set from the top's side of each boundary path.
[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.05, 0.6]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.05, 0.6]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.320, 0.722]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_mark"
modes = ["func"]
input_ns = [0.320, 0.722]
both_edges = true
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_n"]
reason = "asynchronous reset pins, each taken by a reset synchronizer in its domain that asserts at once and releases on the second edge after the pin rises; the lane reset's core-side synchronizer resets no register itself, and the FIFO read side and the loader read it through a further two-flop synchronizer on core_clk, so they see the drop assert and release on that clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_gray", "*u_fifo.read_gray"]
modes = ["func"]
gated_by = ["u_lane.u_fifo.u_hold_sync.sync_out"]
reason = "lane FIFO pointers, Gray coded, each through a two-flop synchronizer into the other side; the write side's pointer synchronizer is cleared by the synchronized hold flag of the FIFO's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_hold", "*u_fifo.write_ack"]
modes = ["func"]
reason = "reset flags between the FIFO's sides, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.mem"]
modes = ["func"]
reason = "FIFO words, read only behind the synchronized write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[files]
synth = "$released/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# The sign-off refuses a start layout that is the final layout itself, so the released netlist is
# the start here; make check-eco-engine compares the DEF, netlist and GDS byte for byte.
[frozen]
start = "$released/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the scan capture ECO delays the scan clock at the top's lane clock muxes and leaves the engine as released"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the lane_clk flops to the core_clk flops; transparent while scan_clk is low, so the chain holds across the two clock trees in shift"

# POWER GOALS
# The ECO leaves the engine's power within 1% of release 1.1 (46.75 mW on the engine's workload),
# and the logic part below release 1.0's 17.39 mW as in release 1.1.
[[goal]]
figure = "power_mw"
max = 47.21

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.39
