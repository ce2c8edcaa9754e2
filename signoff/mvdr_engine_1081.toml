include = "signoff/mvdr_engine_1081.limits.toml"
design = "designs/mvdr_engine_1081.json"

[files]
synth = "build/mvdr_engine/flow/results/1_synth.v"
def = "build/mvdr_engine/flow/results/6_final.def"
gds = "build/mvdr_engine/flow/results/6_final.gds"

# The block is fed through bumps of 16 um on a grid of about 45 x 50 um, three columns a rail with
# the two rails' columns interleaved. Each bump lands on the M9 pin strap under it, taken here as
# three points 5.4 um apart along that strap.
[power]
sources.VDD = [["M9", 29.88, 16.6], ["M9", 29.88, 22.0], ["M9", 29.88, 27.4], ["M9", 73.08, 16.6], ["M9", 73.08, 22.0], ["M9", 73.08, 27.4], ["M9", 116.28, 16.6], ["M9", 116.28, 22.0], ["M9", 116.28, 27.4], ["M9", 29.88, 66.6], ["M9", 29.88, 72.0], ["M9", 29.88, 77.4], ["M9", 73.08, 66.6], ["M9", 73.08, 72.0], ["M9", 73.08, 77.4], ["M9", 116.28, 66.6], ["M9", 116.28, 72.0], ["M9", 116.28, 77.4]]
sources.VSS = [["M9", 48.28, 16.6], ["M9", 48.28, 22.0], ["M9", 48.28, 27.4], ["M9", 91.48, 16.6], ["M9", 91.48, 22.0], ["M9", 91.48, 27.4], ["M9", 134.68, 16.6], ["M9", 134.68, 22.0], ["M9", 134.68, 27.4], ["M9", 48.28, 66.6], ["M9", 48.28, 72.0], ["M9", 48.28, 77.4], ["M9", 91.48, 66.6], ["M9", 91.48, 72.0], ["M9", 91.48, 77.4], ["M9", 134.68, 66.6], ["M9", 134.68, 72.0], ["M9", 134.68, 77.4]]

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
committed = "views/E/mvdr_engine.lef"
built = "build/mvdr_engine/handoff/mvdr_engine.lef"

[[rebuilt]]
committed = "views/E/mvdr_engine_SS.lib"
built = "build/mvdr_engine/handoff/mvdr_engine_SS.lib"

[[rebuilt]]
committed = "views/E/mvdr_engine_TT.lib"
built = "build/mvdr_engine/handoff/mvdr_engine_TT.lib"

[[rebuilt]]
committed = "views/E/mvdr_engine_FF.lib"
built = "build/mvdr_engine/handoff/mvdr_engine_FF.lib"
