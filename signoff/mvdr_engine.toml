include = "signoff/mvdr_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# The block is fed at its M9 supply pins, which the top level's own M9 straps overlie over their
# whole length: a point every 5.4 um along each pin stands for that.
[power]
sources.VDD = [["M9", 8.28, 2.7], ["M9", 8.28, 8.1], ["M9", 8.28, 13.5], ["M9", 8.28, 18.9], ["M9", 8.28, 24.3], ["M9", 8.28, 29.7], ["M9", 8.28, 35.1], ["M9", 8.28, 40.5], ["M9", 8.28, 45.9], ["M9", 8.28, 51.3], ["M9", 8.28, 56.7], ["M9", 8.28, 62.1], ["M9", 8.28, 67.5], ["M9", 8.28, 72.9], ["M9", 8.28, 78.3], ["M9", 8.28, 83.7], ["M9", 8.28, 89.1], ["M9", 29.88, 2.7], ["M9", 29.88, 8.1], ["M9", 29.88, 13.5], ["M9", 29.88, 18.9], ["M9", 29.88, 24.3], ["M9", 29.88, 29.7], ["M9", 29.88, 35.1], ["M9", 29.88, 40.5], ["M9", 29.88, 45.9], ["M9", 29.88, 51.3], ["M9", 29.88, 56.7], ["M9", 29.88, 62.1], ["M9", 29.88, 67.5], ["M9", 29.88, 72.9], ["M9", 29.88, 78.3], ["M9", 29.88, 83.7], ["M9", 29.88, 89.1], ["M9", 51.48, 2.7], ["M9", 51.48, 8.1], ["M9", 51.48, 13.5], ["M9", 51.48, 18.9], ["M9", 51.48, 24.3], ["M9", 51.48, 29.7], ["M9", 51.48, 35.1], ["M9", 51.48, 40.5], ["M9", 51.48, 45.9], ["M9", 51.48, 51.3], ["M9", 51.48, 56.7], ["M9", 51.48, 62.1], ["M9", 51.48, 67.5], ["M9", 51.48, 72.9], ["M9", 51.48, 78.3], ["M9", 51.48, 83.7], ["M9", 51.48, 89.1], ["M9", 73.08, 2.7], ["M9", 73.08, 8.1], ["M9", 73.08, 13.5], ["M9", 73.08, 18.9], ["M9", 73.08, 24.3], ["M9", 73.08, 29.7], ["M9", 73.08, 35.1], ["M9", 73.08, 40.5], ["M9", 73.08, 45.9], ["M9", 73.08, 51.3], ["M9", 73.08, 56.7], ["M9", 73.08, 62.1], ["M9", 73.08, 67.5], ["M9", 73.08, 72.9], ["M9", 73.08, 78.3], ["M9", 73.08, 83.7], ["M9", 73.08, 89.1], ["M9", 94.68, 2.7], ["M9", 94.68, 8.1], ["M9", 94.68, 13.5], ["M9", 94.68, 18.9], ["M9", 94.68, 24.3], ["M9", 94.68, 29.7], ["M9", 94.68, 35.1], ["M9", 94.68, 40.5], ["M9", 94.68, 45.9], ["M9", 94.68, 51.3], ["M9", 94.68, 56.7], ["M9", 94.68, 62.1], ["M9", 94.68, 67.5], ["M9", 94.68, 72.9], ["M9", 94.68, 78.3], ["M9", 94.68, 83.7], ["M9", 94.68, 89.1], ["M9", 116.28, 2.7], ["M9", 116.28, 8.1], ["M9", 116.28, 13.5], ["M9", 116.28, 18.9], ["M9", 116.28, 24.3], ["M9", 116.28, 29.7], ["M9", 116.28, 35.1], ["M9", 116.28, 40.5], ["M9", 116.28, 45.9], ["M9", 116.28, 51.3], ["M9", 116.28, 56.7], ["M9", 116.28, 62.1], ["M9", 116.28, 67.5], ["M9", 116.28, 72.9], ["M9", 116.28, 78.3], ["M9", 116.28, 83.7], ["M9", 116.28, 89.1], ["M9", 137.88, 2.7], ["M9", 137.88, 8.1], ["M9", 137.88, 13.5], ["M9", 137.88, 18.9], ["M9", 137.88, 24.3], ["M9", 137.88, 29.7], ["M9", 137.88, 35.1], ["M9", 137.88, 40.5], ["M9", 137.88, 45.9], ["M9", 137.88, 51.3], ["M9", 137.88, 56.7], ["M9", 137.88, 62.1], ["M9", 137.88, 67.5], ["M9", 137.88, 72.9], ["M9", 137.88, 78.3], ["M9", 137.88, 83.7], ["M9", 137.88, 89.1]]
sources.VSS = [["M9", 5.08, 2.7], ["M9", 5.08, 8.1], ["M9", 5.08, 13.5], ["M9", 5.08, 18.9], ["M9", 5.08, 24.3], ["M9", 5.08, 29.7], ["M9", 5.08, 35.1], ["M9", 5.08, 40.5], ["M9", 5.08, 45.9], ["M9", 5.08, 51.3], ["M9", 5.08, 56.7], ["M9", 5.08, 62.1], ["M9", 5.08, 67.5], ["M9", 5.08, 72.9], ["M9", 5.08, 78.3], ["M9", 5.08, 83.7], ["M9", 5.08, 89.1], ["M9", 26.68, 2.7], ["M9", 26.68, 8.1], ["M9", 26.68, 13.5], ["M9", 26.68, 18.9], ["M9", 26.68, 24.3], ["M9", 26.68, 29.7], ["M9", 26.68, 35.1], ["M9", 26.68, 40.5], ["M9", 26.68, 45.9], ["M9", 26.68, 51.3], ["M9", 26.68, 56.7], ["M9", 26.68, 62.1], ["M9", 26.68, 67.5], ["M9", 26.68, 72.9], ["M9", 26.68, 78.3], ["M9", 26.68, 83.7], ["M9", 26.68, 89.1], ["M9", 48.28, 2.7], ["M9", 48.28, 8.1], ["M9", 48.28, 13.5], ["M9", 48.28, 18.9], ["M9", 48.28, 24.3], ["M9", 48.28, 29.7], ["M9", 48.28, 35.1], ["M9", 48.28, 40.5], ["M9", 48.28, 45.9], ["M9", 48.28, 51.3], ["M9", 48.28, 56.7], ["M9", 48.28, 62.1], ["M9", 48.28, 67.5], ["M9", 48.28, 72.9], ["M9", 48.28, 78.3], ["M9", 48.28, 83.7], ["M9", 48.28, 89.1], ["M9", 69.88, 2.7], ["M9", 69.88, 8.1], ["M9", 69.88, 13.5], ["M9", 69.88, 18.9], ["M9", 69.88, 24.3], ["M9", 69.88, 29.7], ["M9", 69.88, 35.1], ["M9", 69.88, 40.5], ["M9", 69.88, 45.9], ["M9", 69.88, 51.3], ["M9", 69.88, 56.7], ["M9", 69.88, 62.1], ["M9", 69.88, 67.5], ["M9", 69.88, 72.9], ["M9", 69.88, 78.3], ["M9", 69.88, 83.7], ["M9", 69.88, 89.1], ["M9", 91.48, 2.7], ["M9", 91.48, 8.1], ["M9", 91.48, 13.5], ["M9", 91.48, 18.9], ["M9", 91.48, 24.3], ["M9", 91.48, 29.7], ["M9", 91.48, 35.1], ["M9", 91.48, 40.5], ["M9", 91.48, 45.9], ["M9", 91.48, 51.3], ["M9", 91.48, 56.7], ["M9", 91.48, 62.1], ["M9", 91.48, 67.5], ["M9", 91.48, 72.9], ["M9", 91.48, 78.3], ["M9", 91.48, 83.7], ["M9", 91.48, 89.1], ["M9", 113.08, 2.7], ["M9", 113.08, 8.1], ["M9", 113.08, 13.5], ["M9", 113.08, 18.9], ["M9", 113.08, 24.3], ["M9", 113.08, 29.7], ["M9", 113.08, 35.1], ["M9", 113.08, 40.5], ["M9", 113.08, 45.9], ["M9", 113.08, 51.3], ["M9", 113.08, 56.7], ["M9", 113.08, 62.1], ["M9", 113.08, 67.5], ["M9", 113.08, 72.9], ["M9", 113.08, 78.3], ["M9", 113.08, 83.7], ["M9", 113.08, 89.1], ["M9", 134.68, 2.7], ["M9", 134.68, 8.1], ["M9", 134.68, 13.5], ["M9", 134.68, 18.9], ["M9", 134.68, 24.3], ["M9", 134.68, 29.7], ["M9", 134.68, 35.1], ["M9", 134.68, 40.5], ["M9", 134.68, 45.9], ["M9", 134.68, 51.3], ["M9", 134.68, 56.7], ["M9", 134.68, 62.1], ["M9", 134.68, 67.5], ["M9", 134.68, 72.9], ["M9", 134.68, 78.3], ["M9", 134.68, 83.7], ["M9", 134.68, 89.1]]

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
