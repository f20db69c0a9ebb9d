# Slice partition sign-off
include = "signoff/phe_slice.limits.toml"
design = "designs/phe_slice.json"

[files]
synth = "build/phe_slice/synth/phe_slice.v"
def = "build/phe_slice/final/phe_slice.def"
gds = "build/phe_slice/final/phe_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/phe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phe_slice.sdc"]

# White-box checks of the slices' clock gates, macro enables, history rows and macro read data
# (tests/gating/README.rst): the top-level bench, with the rest of the RTL as in the slice's own
# bench, and checkers bound into the clock-gate cell and the macro models. Gate-level runs leave it
# out, as every extra bench.
[[extra_bench]]
top = "phe_top_tb"
files = [
  "rtl/top/phe_hash.sv",
  "rtl/top/phe_round_robin.sv",
  "rtl/top/phe_lane_queue.sv",
  "rtl/top/phe_steer.sv",
  "rtl/top/phe_req_arbiter.sv",
  "rtl/top/phe_read_fanout.sv",
  "rtl/top/phe_return_merge.sv",
  "rtl/top/phe_regs.sv",
  "rtl/top/phe_top.sv",
  "tb/phe_tb_pkg.sv",
  "tb/phe_top_tb.sv",
  "tests/gating/phe_gating_checks.sv",
]
plusargs = ["+test=gating", "+test=quarter +idle_slices=fc", "+test=idle +idle_slices=ff"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Partition budget: 60% of the period outside the slice on every port,
# because the slice's inputs land in flops and its outputs leave from flops.
# The load is the top's: slices 6 and 7 drive about 126 um of M7 over
# slices 4 and 5 and a buffer in the spine.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25
