include = "signoff/mvdr_engine_l1.limits.toml"
design = "designs/mvdr_engine_l1.json"

[files]
synth = "build/mvdr_engine_l1/flow/results/1_synth.v"
def = "build/mvdr_engine_l1/flow/results/6_final.def"
gds = "build/mvdr_engine_l1/flow/results/6_final.gds"

# The block is fed through bumps of 16 um on a grid of about 45 x 50 um, three columns a rail with
# the two rails' columns interleaved. Each bump lands on the M9 pin strap under it, taken here as
# three points 5.4 um apart along that strap. The columns are mvdr_engine's, and the two rows stand
# 50 um apart about the middle of the shorter die.
[power]
sources.VDD = [["M9", 29.88, 15.4], ["M9", 29.88, 20.8], ["M9", 29.88, 26.2], ["M9", 73.08, 15.4], ["M9", 73.08, 20.8], ["M9", 73.08, 26.2], ["M9", 116.28, 15.4], ["M9", 116.28, 20.8], ["M9", 116.28, 26.2], ["M9", 29.88, 65.4], ["M9", 29.88, 70.8], ["M9", 29.88, 76.2], ["M9", 73.08, 65.4], ["M9", 73.08, 70.8], ["M9", 73.08, 76.2], ["M9", 116.28, 65.4], ["M9", 116.28, 70.8], ["M9", 116.28, 76.2]]
sources.VSS = [["M9", 48.28, 15.4], ["M9", 48.28, 20.8], ["M9", 48.28, 26.2], ["M9", 91.48, 15.4], ["M9", 91.48, 20.8], ["M9", 91.48, 26.2], ["M9", 134.68, 15.4], ["M9", 134.68, 20.8], ["M9", 134.68, 26.2], ["M9", 48.28, 65.4], ["M9", 48.28, 70.8], ["M9", 48.28, 76.2], ["M9", 91.48, 65.4], ["M9", 91.48, 70.8], ["M9", 91.48, 76.2], ["M9", 134.68, 65.4], ["M9", 134.68, 70.8], ["M9", 134.68, 76.2]]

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
committed = "views/l1f/mvdr_engine_l1.lef"
built = "build/mvdr_engine_l1/handoff/mvdr_engine_l1.lef"

[[rebuilt]]
committed = "views/l1f/mvdr_engine_l1_SS.lib"
built = "build/mvdr_engine_l1/handoff/mvdr_engine_l1_SS.lib"

[[rebuilt]]
committed = "views/l1f/mvdr_engine_l1_TT.lib"
built = "build/mvdr_engine_l1/handoff/mvdr_engine_l1_TT.lib"

[[rebuilt]]
committed = "views/l1f/mvdr_engine_l1_FF.lib"
built = "build/mvdr_engine_l1/handoff/mvdr_engine_l1_FF.lib"
