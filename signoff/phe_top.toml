# Top-level sign-off
include = "signoff/phe_top.limits.toml"
design = "design.json"

[files]
synth = "build/phe_top/synth/phe_top.v"
def = "build/phe_top/final/phe_top.def"
gds = "build/phe_top/final/phe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/phe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phe_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
