include = "signoff/mvdr_engine_1081.limits.toml"
design = "designs/mvdr_engine_1081.json"

[files]
synth = "build/mvdr_engine/flow/results/1_synth.v"
def = "build/mvdr_engine/grid/results/6_final.def"
gds = "build/mvdr_engine/grid/results/6_final.gds"

# FEED
# One full row of 16 um bumps per rail on the columns of revision E (VDD 29.88, 73.08 and 116.28 um,
# VSS 48.28, 91.48 and 134.68 um), each bump taken as three points 5.4 um apart along the M9 strap
# under it. A static drop only falls as bumps are added, so one row at each centre from 8 to 58 um
# bounds every offset of the chip's rows, two rows included, except where it misses the limit below
# the one-row range (35.96 to 58 um): there the real two rows were run instead. One row centred at
# 13.28 um gave the largest drop within the limit of the rows run before this feed was fixed (sweep
# e1s).
[power]
sources.VDD = [["M9", 29.88, 7.88], ["M9", 29.88, 13.28], ["M9", 29.88, 18.68], ["M9", 73.08, 7.88], ["M9", 73.08, 13.28], ["M9", 73.08, 18.68], ["M9", 116.28, 7.88], ["M9", 116.28, 13.28], ["M9", 116.28, 18.68]]
sources.VSS = [["M9", 48.28, 7.88], ["M9", 48.28, 13.28], ["M9", 48.28, 18.68], ["M9", 91.48, 7.88], ["M9", 91.48, 13.28], ["M9", 91.48, 18.68], ["M9", 134.68, 7.88], ["M9", 134.68, 13.28], ["M9", 134.68, 18.68]]

# Revision E1 is revision E's routed layout with its M8 and M9 straps and V7 and V8 cuts built
# again, so everything on M1 to M6 and V1 to V6 and every cell stays as it was. M7 cannot be held
# while V7 changes, because a via counts on both of its metals, so the goals hold its signal wiring:
# no cell added, removed, resized or moved, and only the two supplies rewired.
[frozen]
start = "build/mvdr_engine/flow/results/6_final.def"
keep = ["ports", "netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a metal-only revision of the power grid above M7"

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
max = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1081" }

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
built = "build/mvdr_engine/grid/handoff/mvdr_engine.lef"

[[rebuilt]]
committed = "views/mvdr_engine_SS.lib"
built = "build/mvdr_engine/grid/handoff/mvdr_engine_SS.lib"

[[rebuilt]]
committed = "views/mvdr_engine_TT.lib"
built = "build/mvdr_engine/grid/handoff/mvdr_engine_TT.lib"

[[rebuilt]]
committed = "views/mvdr_engine_FF.lib"
built = "build/mvdr_engine/grid/handoff/mvdr_engine_FF.lib"
