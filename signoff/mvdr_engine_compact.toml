include = "signoff/mvdr_engine_compact.limits.toml"
design = "design.json"

[files]
synth = "build/mvdr_engine_compact/flow/results/1_synth.v"
def = "build/mvdr_engine_compact/flow/results/6_final.def"
gds = "build/mvdr_engine_compact/flow/results/6_final.gds"

# The slot is fed by the chip's bump grid as mvdr_engine is (16 um bumps, the rails' columns
# interleaved, rows 50 um apart), counting only bumps wholly on the block. The 86.4 um slot holds one
# full row where the row's centre lies between 28.4 and 58 um from its south edge, and the VSS column
# at 134.68 um lies off its 138.888 um width. Of the offsets measured, the row centred at 29.38 um,
# where the VSS feed points lie furthest from the rail's M8 straps near the low end of that range,
# gave the largest drop. Each bump lands on the M9 pin strap under it, taken as three points 5.4 um
# apart along that strap.
[power]
sources.VDD = [["M9", 29.88, 23.98], ["M9", 29.88, 29.38], ["M9", 29.88, 34.78], ["M9", 73.08, 23.98], ["M9", 73.08, 29.38], ["M9", 73.08, 34.78], ["M9", 116.28, 23.98], ["M9", 116.28, 29.38], ["M9", 116.28, 34.78]]
sources.VSS = [["M9", 48.28, 23.98], ["M9", 48.28, 29.38], ["M9", 48.28, 34.78], ["M9", 91.48, 23.98], ["M9", 91.48, 29.38], ["M9", 91.48, 34.78]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "983" }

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
committed = "views/mvdr_engine_compact.lef"
built = "build/mvdr_engine_compact/handoff/mvdr_engine_compact.lef"

[[rebuilt]]
committed = "views/mvdr_engine_compact_SS.lib"
built = "build/mvdr_engine_compact/handoff/mvdr_engine_compact_SS.lib"

[[rebuilt]]
committed = "views/mvdr_engine_compact_TT.lib"
built = "build/mvdr_engine_compact/handoff/mvdr_engine_compact_TT.lib"

[[rebuilt]]
committed = "views/mvdr_engine_compact_FF.lib"
built = "build/mvdr_engine_compact/handoff/mvdr_engine_compact_FF.lib"
