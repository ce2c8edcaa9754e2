include = "signoff/mvdr_engine_compact.limits.toml"
design = "design.json"

[files]
synth = "build/mvdr_engine_compact/flow/results/1_synth.v"
def = "build/mvdr_engine_compact/flow/results/6_final.def"
gds = "build/mvdr_engine_compact/flow/results/6_final.gds"

# FEED
# The slot is fed by the chip's bump grid as mvdr_engine is (16 um bumps, the rails' columns
# interleaved, rows 50 um apart), counting only bumps wholly on the block, and the VSS column at
# 134.68 um lies off its 138.888 um width. Each bump lands on the M9 pin strap under it, taken as
# three points 5.4 um apart along that strap. One row at each centre from 8 to 58 um bounds every
# offset, two rows included, except where it misses the limit below the one-row range (28.4 to 58 um):
# there the real two rows were run instead. One row centred at 13.08 um gave the largest drop within
# the limit of the rows run before this feed was fixed (sweep c3s).
[power]
sources.VDD = [["M9", 29.88, 7.68], ["M9", 29.88, 13.08], ["M9", 29.88, 18.48], ["M9", 73.08, 7.68], ["M9", 73.08, 13.08], ["M9", 73.08, 18.48], ["M9", 116.28, 7.68], ["M9", 116.28, 13.08], ["M9", 116.28, 18.48]]
sources.VSS = [["M9", 48.28, 7.68], ["M9", 48.28, 13.08], ["M9", 48.28, 18.48], ["M9", 91.48, 7.68], ["M9", 91.48, 13.08], ["M9", 91.48, 18.48]]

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
