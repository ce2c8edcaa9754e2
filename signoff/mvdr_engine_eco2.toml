include = "signoff/mvdr_engine.limits.toml"
name = "mvdr_engine_eco2"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/1_synth.v"
def = "build/eco2/flow/results/6_final.def"
gds = "build/eco2/flow/results/6_final.gds"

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
built = "build/eco2/handoff/mvdr_engine.lef"

[[rebuilt]]
committed = "views/mvdr_engine_SS.lib"
built = "build/eco2/handoff/mvdr_engine_SS.lib"

[[rebuilt]]
committed = "views/mvdr_engine_TT.lib"
built = "build/eco2/handoff/mvdr_engine_TT.lib"

[[rebuilt]]
committed = "views/mvdr_engine_FF.lib"
built = "build/eco2/handoff/mvdr_engine_FF.lib"

# The ECO starts from base B's routed layout and changes only metal: the mapped spare cells are
# rewired where they stand, so every cell, fill included, keeps its master and place.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# The patch gates the next state of u_framer.config_valid with a zero tag, so the D logic of that one
# register changes. From the plan on base B's routed netlist, before the layout run: four spare gates
# of cluster g15 (two NAND2, a NOR2 and an AND2) and 10 nets to route again. These are the four new
# nets, the QN nets of the four tag bits' port flops and the old next-state net, which gain or lose
# a pin, and the cluster's tie net, which loses eight. The bound leaves a margin of two nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# Base B's setup target at SS, which the ECO keeps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
