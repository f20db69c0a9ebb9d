# Top-level sign-off
include = "signoff/phe_top.limits.toml"
design = "design.json"

# where the slice views come from; a trial run points it at the placed slice's views
[vars]
slice_views = "build/phe_slice/final"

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

# The kit's abstract leaves supply bars 24 nm from the pins, which the
# router cannot clear; the flow makes a run-time copy with the bars moved in.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/phe_slice/macros/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Hardened slice partition: views from its own layout
[[macro]]
name = "phe_slice"
lef = "$slice_views/phe_slice.lef"
gds = "build/phe_slice/final/phe_slice.gds"
lib = { slow = "$slice_views/phe_slice_slow.lib", typical = "$slice_views/phe_slice_typical.lib", fast = "$slice_views/phe_slice_fast.lib" }

# The scan ports are idle in func (scan_en held at 0) and sit on the
# north edge with the mesh ports, so they keep the mesh budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
