include = "signoff/mvdr_engine.limits.toml"
name = "mvdr_engine_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/eco1/flow/results/6_final.def"
gds = "build/eco1/flow/results/6_final.gds"

# The block is fed through bumps of 16 um on a grid of about 45 x 50 um, three columns a rail with
# the two rails' columns interleaved. Each bump lands on the M9 pin strap under it, taken here as
# three points 5.4 um apart along that strap.
[power]
sources.VDD = [["M9", 29.88, 16.6], ["M9", 29.88, 22.0], ["M9", 29.88, 27.4], ["M9", 73.08, 16.6], ["M9", 73.08, 22.0], ["M9", 73.08, 27.4], ["M9", 116.28, 16.6], ["M9", 116.28, 22.0], ["M9", 116.28, 27.4], ["M9", 29.88, 66.6], ["M9", 29.88, 72.0], ["M9", 29.88, 77.4], ["M9", 73.08, 66.6], ["M9", 73.08, 72.0], ["M9", 73.08, 77.4], ["M9", 116.28, 66.6], ["M9", 116.28, 72.0], ["M9", 116.28, 77.4]]
sources.VSS = [["M9", 48.28, 16.6], ["M9", 48.28, 22.0], ["M9", 48.28, 27.4], ["M9", 91.48, 16.6], ["M9", 91.48, 22.0], ["M9", 91.48, 27.4], ["M9", 134.68, 16.6], ["M9", 134.68, 22.0], ["M9", 134.68, 27.4], ["M9", 48.28, 66.6], ["M9", 48.28, 72.0], ["M9", 48.28, 77.4], ["M9", 91.48, 66.6], ["M9", 91.48, 72.0], ["M9", 91.48, 77.4], ["M9", 134.68, 66.6], ["M9", 134.68, 72.0], ["M9", 134.68, 77.4]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after the floorplan"

[[rebuilt]]
committed = "views/mvdr_engine.lef"
built = "build/eco1/handoff/mvdr_engine.lef"

[[rebuilt]]
committed = "views/mvdr_engine_SS.lib"
built = "build/eco1/handoff/mvdr_engine_SS.lib"

[[rebuilt]]
committed = "views/mvdr_engine_TT.lib"
built = "build/eco1/handoff/mvdr_engine_TT.lib"

[[rebuilt]]
committed = "views/mvdr_engine_FF.lib"
built = "build/eco1/handoff/mvdr_engine_FF.lib"

# The ECO starts from release 1.1's routed layout, whose ports, pins, outline, clock tree and
# placement it keeps.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_37904_", "_37936_", "_37968_", "_38000_", "_38032_", "_38064_", "_38096_", "_38128_"]
reason = """The eight NOR2 gates that drove the inputs of u_beamformer.active[0..7][27] are dead once the new
gates drive them, so the ECO removes them. Each new gate takes the place of the one it replaces."""

# The patch changes the reset value of one bit in each of the eight weights in use (I = 2,048 sets
# bit 27), so the D logic of eight registers changes. Derived from the two synthesized netlists
# before the layout run: one new gate and one dead gate for each register, and 18 nets to route
# again (the 8 register inputs, the 8 shadow bits and the two reset copies that gain or lose these
# loads). The bounds leave a margin of two cells and four nets.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 22

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1's setup target at SS, which the ECO keeps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
