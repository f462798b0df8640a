include = "signoff/ldpc_top.limits.toml"
design = "design.json"

# PATIENCE
# Every tool's time-out, times ten, for a design of the top's size. In the 1.2 top run each
# survivor's mutant proofs stopped at their limits of processor time, 53 s for the set-aside
# analysis and 20 s for the equivalence proof, with no verdict. With patience at 10, and at 30 in a
# trial, both limits and each bench run's limit stayed as they were, and so did the verdicts
# (runs/top_mutants.rst). The key stays for the other tools' time-outs, which the command's help
# says it multiplies; those were not measured.
patience = 10

# The routed top before the ECO, and the ECO's layout of it with the scan clock delayed at the lane
# clock muxes, in the copy that make eco-layouts builds.
[vars]
layout = "build/eco/tree/build/ldpc_top"
released = "build/eco/tree/build/released/ldpc_top"
engine = "build/eco/tree/build/ldpc_engine"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_top_capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "ldpc_engine"
lef = "$engine/final_views/ldpc_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/final_views/ldpc_engine_slow.lib", typical = "$engine/final_views/ldpc_engine_typical.lib", fast = "$engine/final_views/ldpc_engine_fast.lib" }

# CAPTURE CLOCK
# One pulse of the scan clock, with the period and uncertainty of shift.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
# Tester timing in both test modes, and the drivers and loads of every port.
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
# The engines are hardened blocks, so the top sees their reset and scan pins as block pins. Each
# engine's reset pins lead only to the engine's own reset synchronizers, which the engine's
# sign-off run checks as reset crossings of its own.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
to = ["u_engine*.rst_core_n", "u_engine*.rst_lane_n"]
reason = "engine reset pins: inside each engine they reach only its reset synchronizers (rst_core_n the core one, rst_lane_n the lane one and the lane reset's core-side synchronizer, which the FIFO read side and the loader read through a further two-flop synchronizer), checked by the engine's own sign-off run"

# Outside shift the scan inputs are static: they reach only SI pins, which scan_en holds off.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan inputs, static outside shift; inside each engine they reach only scan flops' SI pins, which scan_en at 0 holds off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
reason = "asynchronous reset pins, each taken by reset synchronizers that assert at once, release on the second edge after the pin rises and reset only their own domain's registers; the configuration side's view of the core reset and the sequencer's lane events, which they do not reset, read them through a further two-flop synchronizer on core_clk that asserts and releases on that clock"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing (register map of the interface description)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[files]
synth = "$released/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# The ECO adds the scan clock's delay chains in the lane buffers' fence and routes their nets.
[frozen]
start = "$released/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the scan capture ECO adds buffer chains on the scan clock's branches to the lane clock muxes and nothing else"

# POWER GOALS
# The ECO leaves the top's power within 1% of release 1.1 (193.96 mW on the top's workload).
[[goal]]
figure = "power_mw"
max = 195.90
