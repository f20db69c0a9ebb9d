# Top-level sign-off
include = "signoff/phe_top.limits.toml"
design = "design.json"
# The constraint audit of the routed top ran past the default one-hour time-out in both modes
# (runs/top_eco.rst, run T16): every tool's time-out is tripled.
patience = 3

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

# White-box checks of the slices' clock gates, macro enables, history rows and macro read data
# (tests/gating/README.rst): the top-level bench with checkers bound into the clock-gate cell and
# the macro models. Gate-level runs leave it out, as every extra bench.
[[extra_bench]]
top = "phe_top_tb"
files = ["tb/phe_tb_pkg.sv", "tb/phe_top_tb.sv", "tests/gating/phe_gating_checks.sv"]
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

# Register port between rclk and mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "the request and acknowledge levels of the register port, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_addr", "u_regs.request_write", "u_regs.request_wdata"]
reason = "held in rclk while the request level is high; mclk acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "held in mclk from the acknowledge on; rclk takes it only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rclk_reset_sync.stage1"]
reason = "rrst_n enters rclk through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_mclk_reset_sync.stage1"]
reason = "mrst_n enters mclk through its synchronizer"

# Synthesis builds the synchronizer's scan bypass (scan_mode ? mrst_n : stage2) as one OA222 in which
# mrst_n stays in a consensus term, (~mrst_n | stage2), that cannot change the output while scan_mode is 0.
# Case analysis does not see that, so mrst_n appears to reach the registers after the synchronizer. The
# equivalence check, with scan_mode held at 0, proves the netlist equal to the RTL, where it reaches none.
[[crossing]]
scheme = "other"
from = ["mrst_n"]
to = ["mclk_reset_stage", "u_steer.g_lane[*].u_dmd_queue.in_ready", "u_steer.g_lane[*].u_hint_queue.in_ready",
  "u_steer.g_lane[*].u_snp_queue.in_ready"]
reason = "only through the scan bypass of the reset synchronizer, which func holds off with scan_mode at 0"

# The register port carries 32-bit data, and the widest register (the timeout) takes bits 7:0.
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers are at most 8 bits wide, so data bits 31:8 are written without effect"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The specification feeds the top from bumps on a 50 um grid over the L, each taken as feed points on its
# net's M9 straps under a 20 um pad. The list below is generated:
#   python3 scripts/bump_sources.py --def build/phe_top/final/phe_top.def --die 496.8 492.48
# 38 VDD and 37 VSS bumps of 20 um on a 50 um grid, 748 and 792 feed points 2 um apart along the straps, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 21.60, 15.00], ["M9", 21.60, 17.00], ["M9", 21.60, 19.00], ["M9", 21.60, 21.00], ["M9", 21.60, 23.00], ["M9", 21.60, 25.00], ["M9", 21.60, 27.00], ["M9", 21.60, 29.00], ["M9", 21.60, 31.00], ["M9", 21.60, 33.00], ["M9", 21.60, 35.00], ["M9", 32.40, 15.00], ["M9", 32.40, 17.00], ["M9", 32.40, 19.00], ["M9", 32.40, 21.00], ["M9", 32.40, 23.00], ["M9", 32.40, 25.00], ["M9", 32.40, 27.00], ["M9", 32.40, 29.00], ["M9", 32.40, 31.00], ["M9", 32.40, 33.00], ["M9", 32.40, 35.00], ["M9", 21.60, 115.00], ["M9", 21.60, 117.00], ["M9", 21.60, 119.00], ["M9", 21.60, 121.00], ["M9", 21.60, 123.00], ["M9", 21.60, 125.00], ["M9", 21.60, 127.00], ["M9", 21.60, 129.00], ["M9", 21.60, 131.00], ["M9", 21.60, 133.00], ["M9", 21.60, 135.00], ["M9", 32.40, 115.00], ["M9", 32.40, 117.00], ["M9", 32.40, 119.00], ["M9", 32.40, 121.00], ["M9", 32.40, 123.00], ["M9", 32.40, 125.00], ["M9", 32.40, 127.00], ["M9", 32.40, 129.00], ["M9", 32.40, 131.00], ["M9", 32.40, 133.00], ["M9", 32.40, 135.00], ["M9", 21.60, 215.00], ["M9", 21.60, 217.00], ["M9", 21.60, 219.00], ["M9", 21.60, 221.00], ["M9", 21.60, 223.00], ["M9", 21.60, 225.00], ["M9", 21.60, 227.00], ["M9", 21.60, 229.00], ["M9", 21.60, 231.00], ["M9", 21.60, 233.00], ["M9", 21.60, 235.00], ["M9", 32.40, 215.00], ["M9", 32.40, 217.00], ["M9", 32.40, 219.00], ["M9", 32.40, 221.00], ["M9", 32.40, 223.00], ["M9", 32.40, 225.00], ["M9", 32.40, 227.00], ["M9", 32.40, 229.00], ["M9", 32.40, 231.00], ["M9", 32.40, 233.00], ["M9", 32.40, 235.00], ["M9", 21.60, 315.00], ["M9", 21.60, 317.00], ["M9", 21.60, 319.00], ["M9", 21.60, 321.00], ["M9", 21.60, 323.00], ["M9", 21.60, 325.00], ["M9", 21.60, 327.00], ["M9", 21.60, 329.00], ["M9", 21.60, 331.00], ["M9", 21.60, 333.00], ["M9", 21.60, 335.00], ["M9", 32.40, 315.00], ["M9", 32.40, 317.00], ["M9", 32.40, 319.00], ["M9", 32.40, 321.00], ["M9", 32.40, 323.00], ["M9", 32.40, 325.00], ["M9", 32.40, 327.00], ["M9", 32.40, 329.00], ["M9", 32.40, 331.00], ["M9", 32.40, 333.00], ["M9", 32.40, 335.00], ["M9", 21.60, 415.00], ["M9", 21.60, 417.00], ["M9", 21.60, 419.00], ["M9", 21.60, 421.00], ["M9", 21.60, 423.00], ["M9", 21.60, 425.00], ["M9", 21.60, 427.00], ["M9", 21.60, 429.00], ["M9", 21.60, 431.00], ["M9", 21.60, 433.00], ["M9", 21.60, 435.00], ["M9", 32.40, 415.00], ["M9", 32.40, 417.00], ["M9", 32.40, 419.00], ["M9", 32.40, 421.00], ["M9", 32.40, 423.00], ["M9", 32.40, 425.00], ["M9", 32.40, 427.00], ["M9", 32.40, 429.00], ["M9", 32.40, 431.00], ["M9", 32.40, 433.00], ["M9", 32.40, 435.00], ["M9", 75.60, 65.00], ["M9", 75.60, 67.00], ["M9", 75.60, 69.00], ["M9", 75.60, 71.00], ["M9", 75.60, 73.00], ["M9", 75.60, 75.00], ["M9", 75.60, 77.00], ["M9", 75.60, 79.00], ["M9", 75.60, 81.00], ["M9", 75.60, 83.00], ["M9", 75.60, 85.00], ["M9", 75.60, 165.00], ["M9", 75.60, 167.00], ["M9", 75.60, 169.00], ["M9", 75.60, 171.00], ["M9", 75.60, 173.00], ["M9", 75.60, 175.00], ["M9", 75.60, 177.00], ["M9", 75.60, 179.00], ["M9", 75.60, 181.00], ["M9", 75.60, 183.00], ["M9", 75.60, 185.00], ["M9", 75.60, 265.00], ["M9", 75.60, 267.00], ["M9", 75.60, 269.00], ["M9", 75.60, 271.00], ["M9", 75.60, 273.00], ["M9", 75.60, 275.00], ["M9", 75.60, 277.00], ["M9", 75.60, 279.00], ["M9", 75.60, 281.00], ["M9", 75.60, 283.00], ["M9", 75.60, 285.00], ["M9", 75.60, 365.00], ["M9", 75.60, 367.00], ["M9", 75.60, 369.00], ["M9", 75.60, 371.00], ["M9", 75.60, 373.00], ["M9", 75.60, 375.00], ["M9", 75.60, 377.00], ["M9", 75.60, 379.00], ["M9", 75.60, 381.00], ["M9", 75.60, 383.00], ["M9", 75.60, 385.00], ["M9", 75.60, 465.00], ["M9", 75.60, 467.00], ["M9", 75.60, 469.00], ["M9", 75.60, 471.00], ["M9", 75.60, 473.00], ["M9", 75.60, 475.00], ["M9", 75.60, 477.00], ["M9", 75.60, 479.00], ["M9", 75.60, 481.00], ["M9", 75.60, 483.00], ["M9", 75.60, 485.00], ["M9", 118.80, 15.00], ["M9", 118.80, 17.00], ["M9", 118.80, 19.00], ["M9", 118.80, 21.00], ["M9", 118.80, 23.00], ["M9", 118.80, 25.00], ["M9", 118.80, 27.00], ["M9", 118.80, 29.00], ["M9", 118.80, 31.00], ["M9", 118.80, 33.00], ["M9", 118.80, 35.00], ["M9", 129.60, 15.00], ["M9", 129.60, 17.00], ["M9", 129.60, 19.00], ["M9", 129.60, 21.00], ["M9", 129.60, 23.00], ["M9", 129.60, 25.00], ["M9", 129.60, 27.00], ["M9", 129.60, 29.00], ["M9", 129.60, 31.00], ["M9", 129.60, 33.00], ["M9", 129.60, 35.00], ["M9", 118.80, 115.00], ["M9", 118.80, 117.00], ["M9", 118.80, 119.00], ["M9", 118.80, 121.00], ["M9", 118.80, 123.00], ["M9", 118.80, 125.00], ["M9", 118.80, 127.00], ["M9", 118.80, 129.00], ["M9", 118.80, 131.00], ["M9", 118.80, 133.00], ["M9", 118.80, 135.00], ["M9", 129.60, 115.00], ["M9", 129.60, 117.00], ["M9", 129.60, 119.00], ["M9", 129.60, 121.00], ["M9", 129.60, 123.00], ["M9", 129.60, 125.00], ["M9", 129.60, 127.00], ["M9", 129.60, 129.00], ["M9", 129.60, 131.00], ["M9", 129.60, 133.00], ["M9", 129.60, 135.00], ["M9", 118.80, 215.00], ["M9", 118.80, 217.00], ["M9", 118.80, 219.00], ["M9", 118.80, 221.00], ["M9", 118.80, 223.00], ["M9", 118.80, 225.00], ["M9", 118.80, 227.00], ["M9", 118.80, 229.00], ["M9", 118.80, 231.00], ["M9", 118.80, 233.00], ["M9", 118.80, 235.00], ["M9", 129.60, 215.00], ["M9", 129.60, 217.00], ["M9", 129.60, 219.00], ["M9", 129.60, 221.00], ["M9", 129.60, 223.00], ["M9", 129.60, 225.00], ["M9", 129.60, 227.00], ["M9", 129.60, 229.00], ["M9", 129.60, 231.00], ["M9", 129.60, 233.00], ["M9", 129.60, 235.00], ["M9", 118.80, 315.00], ["M9", 118.80, 317.00], ["M9", 118.80, 319.00], ["M9", 118.80, 321.00], ["M9", 118.80, 323.00], ["M9", 118.80, 325.00], ["M9", 118.80, 327.00], ["M9", 118.80, 329.00], ["M9", 118.80, 331.00], ["M9", 118.80, 333.00], ["M9", 118.80, 335.00], ["M9", 129.60, 315.00], ["M9", 129.60, 317.00], ["M9", 129.60, 319.00], ["M9", 129.60, 321.00], ["M9", 129.60, 323.00], ["M9", 129.60, 325.00], ["M9", 129.60, 327.00], ["M9", 129.60, 329.00], ["M9", 129.60, 331.00], ["M9", 129.60, 333.00], ["M9", 129.60, 335.00], ["M9", 118.80, 415.00], ["M9", 118.80, 417.00], ["M9", 118.80, 419.00], ["M9", 118.80, 421.00], ["M9", 118.80, 423.00], ["M9", 118.80, 425.00], ["M9", 118.80, 427.00], ["M9", 118.80, 429.00], ["M9", 118.80, 431.00], ["M9", 118.80, 433.00], ["M9", 118.80, 435.00], ["M9", 129.60, 415.00], ["M9", 129.60, 417.00], ["M9", 129.60, 419.00], ["M9", 129.60, 421.00], ["M9", 129.60, 423.00], ["M9", 129.60, 425.00], ["M9", 129.60, 427.00], ["M9", 129.60, 429.00], ["M9", 129.60, 431.00], ["M9", 129.60, 433.00], ["M9", 129.60, 435.00], ["M9", 172.80, 65.00], ["M9", 172.80, 67.00], ["M9", 172.80, 69.00], ["M9", 172.80, 71.00], ["M9", 172.80, 73.00], ["M9", 172.80, 75.00], ["M9", 172.80, 77.00], ["M9", 172.80, 79.00], ["M9", 172.80, 81.00], ["M9", 172.80, 83.00], ["M9", 172.80, 85.00], ["M9", 183.60, 65.00], ["M9", 183.60, 67.00], ["M9", 183.60, 69.00], ["M9", 183.60, 71.00], ["M9", 183.60, 73.00], ["M9", 183.60, 75.00], ["M9", 183.60, 77.00], ["M9", 183.60, 79.00], ["M9", 183.60, 81.00], ["M9", 183.60, 83.00], ["M9", 183.60, 85.00], ["M9", 172.80, 165.00], ["M9", 172.80, 167.00], ["M9", 172.80, 169.00], ["M9", 172.80, 171.00], ["M9", 172.80, 173.00], ["M9", 172.80, 175.00], ["M9", 172.80, 177.00], ["M9", 172.80, 179.00], ["M9", 172.80, 181.00], ["M9", 172.80, 183.00], ["M9", 172.80, 185.00], ["M9", 183.60, 165.00], ["M9", 183.60, 167.00], ["M9", 183.60, 169.00], ["M9", 183.60, 171.00], ["M9", 183.60, 173.00], ["M9", 183.60, 175.00], ["M9", 183.60, 177.00], ["M9", 183.60, 179.00], ["M9", 183.60, 181.00], ["M9", 183.60, 183.00], ["M9", 183.60, 185.00], ["M9", 172.80, 265.00], ["M9", 172.80, 267.00], ["M9", 172.80, 269.00], ["M9", 172.80, 271.00], ["M9", 172.80, 273.00], ["M9", 172.80, 275.00], ["M9", 172.80, 277.00], ["M9", 172.80, 279.00], ["M9", 172.80, 281.00], ["M9", 172.80, 283.00], ["M9", 172.80, 285.00], ["M9", 183.60, 265.00], ["M9", 183.60, 267.00], ["M9", 183.60, 269.00], ["M9", 183.60, 271.00], ["M9", 183.60, 273.00], ["M9", 183.60, 275.00], ["M9", 183.60, 277.00], ["M9", 183.60, 279.00], ["M9", 183.60, 281.00], ["M9", 183.60, 283.00], ["M9", 183.60, 285.00], ["M9", 172.80, 365.00], ["M9", 172.80, 367.00], ["M9", 172.80, 369.00], ["M9", 172.80, 371.00], ["M9", 172.80, 373.00], ["M9", 172.80, 375.00], ["M9", 172.80, 377.00], ["M9", 172.80, 379.00], ["M9", 172.80, 381.00], ["M9", 172.80, 383.00], ["M9", 172.80, 385.00], ["M9", 183.60, 365.00], ["M9", 183.60, 367.00], ["M9", 183.60, 369.00], ["M9", 183.60, 371.00], ["M9", 183.60, 373.00], ["M9", 183.60, 375.00], ["M9", 183.60, 377.00], ["M9", 183.60, 379.00], ["M9", 183.60, 381.00], ["M9", 183.60, 383.00], ["M9", 183.60, 385.00], ["M9", 172.80, 465.00], ["M9", 172.80, 467.00], ["M9", 172.80, 469.00], ["M9", 172.80, 471.00], ["M9", 172.80, 473.00], ["M9", 172.80, 475.00], ["M9", 172.80, 477.00], ["M9", 172.80, 479.00], ["M9", 172.80, 481.00], ["M9", 172.80, 483.00], ["M9", 172.80, 485.00], ["M9", 183.60, 465.00], ["M9", 183.60, 467.00], ["M9", 183.60, 469.00], ["M9", 183.60, 471.00], ["M9", 183.60, 473.00], ["M9", 183.60, 475.00], ["M9", 183.60, 477.00], ["M9", 183.60, 479.00], ["M9", 183.60, 481.00], ["M9", 183.60, 483.00], ["M9", 183.60, 485.00], ["M9", 216.00, 15.00], ["M9", 216.00, 17.00], ["M9", 216.00, 19.00], ["M9", 216.00, 21.00], ["M9", 216.00, 23.00], ["M9", 216.00, 25.00], ["M9", 216.00, 27.00], ["M9", 216.00, 29.00], ["M9", 216.00, 31.00], ["M9", 216.00, 33.00], ["M9", 216.00, 35.00], ["M9", 226.80, 15.00], ["M9", 226.80, 17.00], ["M9", 226.80, 19.00], ["M9", 226.80, 21.00], ["M9", 226.80, 23.00], ["M9", 226.80, 25.00], ["M9", 226.80, 27.00], ["M9", 226.80, 29.00], ["M9", 226.80, 31.00], ["M9", 226.80, 33.00], ["M9", 226.80, 35.00], ["M9", 216.00, 115.00], ["M9", 216.00, 117.00], ["M9", 216.00, 119.00], ["M9", 216.00, 121.00], ["M9", 216.00, 123.00], ["M9", 216.00, 125.00], ["M9", 216.00, 127.00], ["M9", 216.00, 129.00], ["M9", 216.00, 131.00], ["M9", 216.00, 133.00], ["M9", 216.00, 135.00], ["M9", 226.80, 115.00], ["M9", 226.80, 117.00], ["M9", 226.80, 119.00], ["M9", 226.80, 121.00], ["M9", 226.80, 123.00], ["M9", 226.80, 125.00], ["M9", 226.80, 127.00], ["M9", 226.80, 129.00], ["M9", 226.80, 131.00], ["M9", 226.80, 133.00], ["M9", 226.80, 135.00], ["M9", 216.00, 215.00], ["M9", 216.00, 217.00], ["M9", 216.00, 219.00], ["M9", 216.00, 221.00], ["M9", 216.00, 223.00], ["M9", 216.00, 225.00], ["M9", 216.00, 227.00], ["M9", 216.00, 229.00], ["M9", 216.00, 231.00], ["M9", 216.00, 233.00], ["M9", 216.00, 235.00], ["M9", 226.80, 215.00], ["M9", 226.80, 217.00], ["M9", 226.80, 219.00], ["M9", 226.80, 221.00], ["M9", 226.80, 223.00], ["M9", 226.80, 225.00], ["M9", 226.80, 227.00], ["M9", 226.80, 229.00], ["M9", 226.80, 231.00], ["M9", 226.80, 233.00], ["M9", 226.80, 235.00], ["M9", 216.00, 315.00], ["M9", 216.00, 317.00], ["M9", 216.00, 319.00], ["M9", 216.00, 321.00], ["M9", 216.00, 323.00], ["M9", 216.00, 325.00], ["M9", 216.00, 327.00], ["M9", 216.00, 329.00], ["M9", 216.00, 331.00], ["M9", 216.00, 333.00], ["M9", 216.00, 335.00], ["M9", 226.80, 315.00], ["M9", 226.80, 317.00], ["M9", 226.80, 319.00], ["M9", 226.80, 321.00], ["M9", 226.80, 323.00], ["M9", 226.80, 325.00], ["M9", 226.80, 327.00], ["M9", 226.80, 329.00], ["M9", 226.80, 331.00], ["M9", 226.80, 333.00], ["M9", 226.80, 335.00], ["M9", 216.00, 415.00], ["M9", 216.00, 417.00], ["M9", 216.00, 419.00], ["M9", 216.00, 421.00], ["M9", 216.00, 423.00], ["M9", 216.00, 425.00], ["M9", 216.00, 427.00], ["M9", 216.00, 429.00], ["M9", 216.00, 431.00], ["M9", 216.00, 433.00], ["M9", 216.00, 435.00], ["M9", 226.80, 415.00], ["M9", 226.80, 417.00], ["M9", 226.80, 419.00], ["M9", 226.80, 421.00], ["M9", 226.80, 423.00], ["M9", 226.80, 425.00], ["M9", 226.80, 427.00], ["M9", 226.80, 429.00], ["M9", 226.80, 431.00], ["M9", 226.80, 433.00], ["M9", 226.80, 435.00], ["M9", 270.00, 265.00], ["M9", 270.00, 267.00], ["M9", 270.00, 269.00], ["M9", 270.00, 271.00], ["M9", 270.00, 273.00], ["M9", 270.00, 275.00], ["M9", 270.00, 277.00], ["M9", 270.00, 279.00], ["M9", 270.00, 281.00], ["M9", 270.00, 283.00], ["M9", 270.00, 285.00], ["M9", 280.80, 265.00], ["M9", 280.80, 267.00], ["M9", 280.80, 269.00], ["M9", 280.80, 271.00], ["M9", 280.80, 273.00], ["M9", 280.80, 275.00], ["M9", 280.80, 277.00], ["M9", 280.80, 279.00], ["M9", 280.80, 281.00], ["M9", 280.80, 283.00], ["M9", 280.80, 285.00], ["M9", 270.00, 365.00], ["M9", 270.00, 367.00], ["M9", 270.00, 369.00], ["M9", 270.00, 371.00], ["M9", 270.00, 373.00], ["M9", 270.00, 375.00], ["M9", 270.00, 377.00], ["M9", 270.00, 379.00], ["M9", 270.00, 381.00], ["M9", 270.00, 383.00], ["M9", 270.00, 385.00], ["M9", 280.80, 365.00], ["M9", 280.80, 367.00], ["M9", 280.80, 369.00], ["M9", 280.80, 371.00], ["M9", 280.80, 373.00], ["M9", 280.80, 375.00], ["M9", 280.80, 377.00], ["M9", 280.80, 379.00], ["M9", 280.80, 381.00], ["M9", 280.80, 383.00], ["M9", 280.80, 385.00], ["M9", 270.00, 465.00], ["M9", 270.00, 467.00], ["M9", 270.00, 469.00], ["M9", 270.00, 471.00], ["M9", 270.00, 473.00], ["M9", 270.00, 475.00], ["M9", 270.00, 477.00], ["M9", 270.00, 479.00], ["M9", 270.00, 481.00], ["M9", 270.00, 483.00], ["M9", 270.00, 485.00], ["M9", 280.80, 465.00], ["M9", 280.80, 467.00], ["M9", 280.80, 469.00], ["M9", 280.80, 471.00], ["M9", 280.80, 473.00], ["M9", 280.80, 475.00], ["M9", 280.80, 477.00], ["M9", 280.80, 479.00], ["M9", 280.80, 481.00], ["M9", 280.80, 483.00], ["M9", 280.80, 485.00], ["M9", 324.00, 315.00], ["M9", 324.00, 317.00], ["M9", 324.00, 319.00], ["M9", 324.00, 321.00], ["M9", 324.00, 323.00], ["M9", 324.00, 325.00], ["M9", 324.00, 327.00], ["M9", 324.00, 329.00], ["M9", 324.00, 331.00], ["M9", 324.00, 333.00], ["M9", 324.00, 335.00], ["M9", 334.80, 315.00], ["M9", 334.80, 317.00], ["M9", 334.80, 319.00], ["M9", 334.80, 321.00], ["M9", 334.80, 323.00], ["M9", 334.80, 325.00], ["M9", 334.80, 327.00], ["M9", 334.80, 329.00], ["M9", 334.80, 331.00], ["M9", 334.80, 333.00], ["M9", 334.80, 335.00], ["M9", 324.00, 415.00], ["M9", 324.00, 417.00], ["M9", 324.00, 419.00], ["M9", 324.00, 421.00], ["M9", 324.00, 423.00], ["M9", 324.00, 425.00], ["M9", 324.00, 427.00], ["M9", 324.00, 429.00], ["M9", 324.00, 431.00], ["M9", 324.00, 433.00], ["M9", 324.00, 435.00], ["M9", 334.80, 415.00], ["M9", 334.80, 417.00], ["M9", 334.80, 419.00], ["M9", 334.80, 421.00], ["M9", 334.80, 423.00], ["M9", 334.80, 425.00], ["M9", 334.80, 427.00], ["M9", 334.80, 429.00], ["M9", 334.80, 431.00], ["M9", 334.80, 433.00], ["M9", 334.80, 435.00], ["M9", 367.20, 265.00], ["M9", 367.20, 267.00], ["M9", 367.20, 269.00], ["M9", 367.20, 271.00], ["M9", 367.20, 273.00], ["M9", 367.20, 275.00], ["M9", 367.20, 277.00], ["M9", 367.20, 279.00], ["M9", 367.20, 281.00], ["M9", 367.20, 283.00], ["M9", 367.20, 285.00], ["M9", 378.00, 265.00], ["M9", 378.00, 267.00], ["M9", 378.00, 269.00], ["M9", 378.00, 271.00], ["M9", 378.00, 273.00], ["M9", 378.00, 275.00], ["M9", 378.00, 277.00], ["M9", 378.00, 279.00], ["M9", 378.00, 281.00], ["M9", 378.00, 283.00], ["M9", 378.00, 285.00], ["M9", 367.20, 365.00], ["M9", 367.20, 367.00], ["M9", 367.20, 369.00], ["M9", 367.20, 371.00], ["M9", 367.20, 373.00], ["M9", 367.20, 375.00], ["M9", 367.20, 377.00], ["M9", 367.20, 379.00], ["M9", 367.20, 381.00], ["M9", 367.20, 383.00], ["M9", 367.20, 385.00], ["M9", 378.00, 365.00], ["M9", 378.00, 367.00], ["M9", 378.00, 369.00], ["M9", 378.00, 371.00], ["M9", 378.00, 373.00], ["M9", 378.00, 375.00], ["M9", 378.00, 377.00], ["M9", 378.00, 379.00], ["M9", 378.00, 381.00], ["M9", 378.00, 383.00], ["M9", 378.00, 385.00], ["M9", 367.20, 465.00], ["M9", 367.20, 467.00], ["M9", 367.20, 469.00], ["M9", 367.20, 471.00], ["M9", 367.20, 473.00], ["M9", 367.20, 475.00], ["M9", 367.20, 477.00], ["M9", 367.20, 479.00], ["M9", 367.20, 481.00], ["M9", 367.20, 483.00], ["M9", 367.20, 485.00], ["M9", 378.00, 465.00], ["M9", 378.00, 467.00], ["M9", 378.00, 469.00], ["M9", 378.00, 471.00], ["M9", 378.00, 473.00], ["M9", 378.00, 475.00], ["M9", 378.00, 477.00], ["M9", 378.00, 479.00], ["M9", 378.00, 481.00], ["M9", 378.00, 483.00], ["M9", 378.00, 485.00], ["M9", 421.20, 315.00], ["M9", 421.20, 317.00], ["M9", 421.20, 319.00], ["M9", 421.20, 321.00], ["M9", 421.20, 323.00], ["M9", 421.20, 325.00], ["M9", 421.20, 327.00], ["M9", 421.20, 329.00], ["M9", 421.20, 331.00], ["M9", 421.20, 333.00], ["M9", 421.20, 335.00], ["M9", 432.00, 315.00], ["M9", 432.00, 317.00], ["M9", 432.00, 319.00], ["M9", 432.00, 321.00], ["M9", 432.00, 323.00], ["M9", 432.00, 325.00], ["M9", 432.00, 327.00], ["M9", 432.00, 329.00], ["M9", 432.00, 331.00], ["M9", 432.00, 333.00], ["M9", 432.00, 335.00], ["M9", 421.20, 415.00], ["M9", 421.20, 417.00], ["M9", 421.20, 419.00], ["M9", 421.20, 421.00], ["M9", 421.20, 423.00], ["M9", 421.20, 425.00], ["M9", 421.20, 427.00], ["M9", 421.20, 429.00], ["M9", 421.20, 431.00], ["M9", 421.20, 433.00], ["M9", 421.20, 435.00], ["M9", 432.00, 415.00], ["M9", 432.00, 417.00], ["M9", 432.00, 419.00], ["M9", 432.00, 421.00], ["M9", 432.00, 423.00], ["M9", 432.00, 425.00], ["M9", 432.00, 427.00], ["M9", 432.00, 429.00], ["M9", 432.00, 431.00], ["M9", 432.00, 433.00], ["M9", 432.00, 435.00], ["M9", 475.20, 265.00], ["M9", 475.20, 267.00], ["M9", 475.20, 269.00], ["M9", 475.20, 271.00], ["M9", 475.20, 273.00], ["M9", 475.20, 275.00], ["M9", 475.20, 277.00], ["M9", 475.20, 279.00], ["M9", 475.20, 281.00], ["M9", 475.20, 283.00], ["M9", 475.20, 285.00], ["M9", 475.20, 365.00], ["M9", 475.20, 367.00], ["M9", 475.20, 369.00], ["M9", 475.20, 371.00], ["M9", 475.20, 373.00], ["M9", 475.20, 375.00], ["M9", 475.20, 377.00], ["M9", 475.20, 379.00], ["M9", 475.20, 381.00], ["M9", 475.20, 383.00], ["M9", 475.20, 385.00], ["M9", 475.20, 465.00], ["M9", 475.20, 467.00], ["M9", 475.20, 469.00], ["M9", 475.20, 471.00], ["M9", 475.20, 473.00], ["M9", 475.20, 475.00], ["M9", 475.20, 477.00], ["M9", 475.20, 479.00], ["M9", 475.20, 481.00], ["M9", 475.20, 483.00], ["M9", 475.20, 485.00]]
sources.VSS = [["M9", 16.20, 65.00], ["M9", 16.20, 67.00], ["M9", 16.20, 69.00], ["M9", 16.20, 71.00], ["M9", 16.20, 73.00], ["M9", 16.20, 75.00], ["M9", 16.20, 77.00], ["M9", 16.20, 79.00], ["M9", 16.20, 81.00], ["M9", 16.20, 83.00], ["M9", 16.20, 85.00], ["M9", 27.00, 65.00], ["M9", 27.00, 67.00], ["M9", 27.00, 69.00], ["M9", 27.00, 71.00], ["M9", 27.00, 73.00], ["M9", 27.00, 75.00], ["M9", 27.00, 77.00], ["M9", 27.00, 79.00], ["M9", 27.00, 81.00], ["M9", 27.00, 83.00], ["M9", 27.00, 85.00], ["M9", 16.20, 165.00], ["M9", 16.20, 167.00], ["M9", 16.20, 169.00], ["M9", 16.20, 171.00], ["M9", 16.20, 173.00], ["M9", 16.20, 175.00], ["M9", 16.20, 177.00], ["M9", 16.20, 179.00], ["M9", 16.20, 181.00], ["M9", 16.20, 183.00], ["M9", 16.20, 185.00], ["M9", 27.00, 165.00], ["M9", 27.00, 167.00], ["M9", 27.00, 169.00], ["M9", 27.00, 171.00], ["M9", 27.00, 173.00], ["M9", 27.00, 175.00], ["M9", 27.00, 177.00], ["M9", 27.00, 179.00], ["M9", 27.00, 181.00], ["M9", 27.00, 183.00], ["M9", 27.00, 185.00], ["M9", 16.20, 265.00], ["M9", 16.20, 267.00], ["M9", 16.20, 269.00], ["M9", 16.20, 271.00], ["M9", 16.20, 273.00], ["M9", 16.20, 275.00], ["M9", 16.20, 277.00], ["M9", 16.20, 279.00], ["M9", 16.20, 281.00], ["M9", 16.20, 283.00], ["M9", 16.20, 285.00], ["M9", 27.00, 265.00], ["M9", 27.00, 267.00], ["M9", 27.00, 269.00], ["M9", 27.00, 271.00], ["M9", 27.00, 273.00], ["M9", 27.00, 275.00], ["M9", 27.00, 277.00], ["M9", 27.00, 279.00], ["M9", 27.00, 281.00], ["M9", 27.00, 283.00], ["M9", 27.00, 285.00], ["M9", 16.20, 365.00], ["M9", 16.20, 367.00], ["M9", 16.20, 369.00], ["M9", 16.20, 371.00], ["M9", 16.20, 373.00], ["M9", 16.20, 375.00], ["M9", 16.20, 377.00], ["M9", 16.20, 379.00], ["M9", 16.20, 381.00], ["M9", 16.20, 383.00], ["M9", 16.20, 385.00], ["M9", 27.00, 365.00], ["M9", 27.00, 367.00], ["M9", 27.00, 369.00], ["M9", 27.00, 371.00], ["M9", 27.00, 373.00], ["M9", 27.00, 375.00], ["M9", 27.00, 377.00], ["M9", 27.00, 379.00], ["M9", 27.00, 381.00], ["M9", 27.00, 383.00], ["M9", 27.00, 385.00], ["M9", 16.20, 465.00], ["M9", 16.20, 467.00], ["M9", 16.20, 469.00], ["M9", 16.20, 471.00], ["M9", 16.20, 473.00], ["M9", 16.20, 475.00], ["M9", 16.20, 477.00], ["M9", 16.20, 479.00], ["M9", 16.20, 481.00], ["M9", 16.20, 483.00], ["M9", 16.20, 485.00], ["M9", 27.00, 465.00], ["M9", 27.00, 467.00], ["M9", 27.00, 469.00], ["M9", 27.00, 471.00], ["M9", 27.00, 473.00], ["M9", 27.00, 475.00], ["M9", 27.00, 477.00], ["M9", 27.00, 479.00], ["M9", 27.00, 481.00], ["M9", 27.00, 483.00], ["M9", 27.00, 485.00], ["M9", 70.20, 15.00], ["M9", 70.20, 17.00], ["M9", 70.20, 19.00], ["M9", 70.20, 21.00], ["M9", 70.20, 23.00], ["M9", 70.20, 25.00], ["M9", 70.20, 27.00], ["M9", 70.20, 29.00], ["M9", 70.20, 31.00], ["M9", 70.20, 33.00], ["M9", 70.20, 35.00], ["M9", 81.00, 15.00], ["M9", 81.00, 17.00], ["M9", 81.00, 19.00], ["M9", 81.00, 21.00], ["M9", 81.00, 23.00], ["M9", 81.00, 25.00], ["M9", 81.00, 27.00], ["M9", 81.00, 29.00], ["M9", 81.00, 31.00], ["M9", 81.00, 33.00], ["M9", 81.00, 35.00], ["M9", 70.20, 115.00], ["M9", 70.20, 117.00], ["M9", 70.20, 119.00], ["M9", 70.20, 121.00], ["M9", 70.20, 123.00], ["M9", 70.20, 125.00], ["M9", 70.20, 127.00], ["M9", 70.20, 129.00], ["M9", 70.20, 131.00], ["M9", 70.20, 133.00], ["M9", 70.20, 135.00], ["M9", 81.00, 115.00], ["M9", 81.00, 117.00], ["M9", 81.00, 119.00], ["M9", 81.00, 121.00], ["M9", 81.00, 123.00], ["M9", 81.00, 125.00], ["M9", 81.00, 127.00], ["M9", 81.00, 129.00], ["M9", 81.00, 131.00], ["M9", 81.00, 133.00], ["M9", 81.00, 135.00], ["M9", 70.20, 215.00], ["M9", 70.20, 217.00], ["M9", 70.20, 219.00], ["M9", 70.20, 221.00], ["M9", 70.20, 223.00], ["M9", 70.20, 225.00], ["M9", 70.20, 227.00], ["M9", 70.20, 229.00], ["M9", 70.20, 231.00], ["M9", 70.20, 233.00], ["M9", 70.20, 235.00], ["M9", 81.00, 215.00], ["M9", 81.00, 217.00], ["M9", 81.00, 219.00], ["M9", 81.00, 221.00], ["M9", 81.00, 223.00], ["M9", 81.00, 225.00], ["M9", 81.00, 227.00], ["M9", 81.00, 229.00], ["M9", 81.00, 231.00], ["M9", 81.00, 233.00], ["M9", 81.00, 235.00], ["M9", 70.20, 315.00], ["M9", 70.20, 317.00], ["M9", 70.20, 319.00], ["M9", 70.20, 321.00], ["M9", 70.20, 323.00], ["M9", 70.20, 325.00], ["M9", 70.20, 327.00], ["M9", 70.20, 329.00], ["M9", 70.20, 331.00], ["M9", 70.20, 333.00], ["M9", 70.20, 335.00], ["M9", 81.00, 315.00], ["M9", 81.00, 317.00], ["M9", 81.00, 319.00], ["M9", 81.00, 321.00], ["M9", 81.00, 323.00], ["M9", 81.00, 325.00], ["M9", 81.00, 327.00], ["M9", 81.00, 329.00], ["M9", 81.00, 331.00], ["M9", 81.00, 333.00], ["M9", 81.00, 335.00], ["M9", 70.20, 415.00], ["M9", 70.20, 417.00], ["M9", 70.20, 419.00], ["M9", 70.20, 421.00], ["M9", 70.20, 423.00], ["M9", 70.20, 425.00], ["M9", 70.20, 427.00], ["M9", 70.20, 429.00], ["M9", 70.20, 431.00], ["M9", 70.20, 433.00], ["M9", 70.20, 435.00], ["M9", 81.00, 415.00], ["M9", 81.00, 417.00], ["M9", 81.00, 419.00], ["M9", 81.00, 421.00], ["M9", 81.00, 423.00], ["M9", 81.00, 425.00], ["M9", 81.00, 427.00], ["M9", 81.00, 429.00], ["M9", 81.00, 431.00], ["M9", 81.00, 433.00], ["M9", 81.00, 435.00], ["M9", 124.20, 65.00], ["M9", 124.20, 67.00], ["M9", 124.20, 69.00], ["M9", 124.20, 71.00], ["M9", 124.20, 73.00], ["M9", 124.20, 75.00], ["M9", 124.20, 77.00], ["M9", 124.20, 79.00], ["M9", 124.20, 81.00], ["M9", 124.20, 83.00], ["M9", 124.20, 85.00], ["M9", 135.00, 65.00], ["M9", 135.00, 67.00], ["M9", 135.00, 69.00], ["M9", 135.00, 71.00], ["M9", 135.00, 73.00], ["M9", 135.00, 75.00], ["M9", 135.00, 77.00], ["M9", 135.00, 79.00], ["M9", 135.00, 81.00], ["M9", 135.00, 83.00], ["M9", 135.00, 85.00], ["M9", 124.20, 165.00], ["M9", 124.20, 167.00], ["M9", 124.20, 169.00], ["M9", 124.20, 171.00], ["M9", 124.20, 173.00], ["M9", 124.20, 175.00], ["M9", 124.20, 177.00], ["M9", 124.20, 179.00], ["M9", 124.20, 181.00], ["M9", 124.20, 183.00], ["M9", 124.20, 185.00], ["M9", 135.00, 165.00], ["M9", 135.00, 167.00], ["M9", 135.00, 169.00], ["M9", 135.00, 171.00], ["M9", 135.00, 173.00], ["M9", 135.00, 175.00], ["M9", 135.00, 177.00], ["M9", 135.00, 179.00], ["M9", 135.00, 181.00], ["M9", 135.00, 183.00], ["M9", 135.00, 185.00], ["M9", 124.20, 265.00], ["M9", 124.20, 267.00], ["M9", 124.20, 269.00], ["M9", 124.20, 271.00], ["M9", 124.20, 273.00], ["M9", 124.20, 275.00], ["M9", 124.20, 277.00], ["M9", 124.20, 279.00], ["M9", 124.20, 281.00], ["M9", 124.20, 283.00], ["M9", 124.20, 285.00], ["M9", 135.00, 265.00], ["M9", 135.00, 267.00], ["M9", 135.00, 269.00], ["M9", 135.00, 271.00], ["M9", 135.00, 273.00], ["M9", 135.00, 275.00], ["M9", 135.00, 277.00], ["M9", 135.00, 279.00], ["M9", 135.00, 281.00], ["M9", 135.00, 283.00], ["M9", 135.00, 285.00], ["M9", 124.20, 365.00], ["M9", 124.20, 367.00], ["M9", 124.20, 369.00], ["M9", 124.20, 371.00], ["M9", 124.20, 373.00], ["M9", 124.20, 375.00], ["M9", 124.20, 377.00], ["M9", 124.20, 379.00], ["M9", 124.20, 381.00], ["M9", 124.20, 383.00], ["M9", 124.20, 385.00], ["M9", 135.00, 365.00], ["M9", 135.00, 367.00], ["M9", 135.00, 369.00], ["M9", 135.00, 371.00], ["M9", 135.00, 373.00], ["M9", 135.00, 375.00], ["M9", 135.00, 377.00], ["M9", 135.00, 379.00], ["M9", 135.00, 381.00], ["M9", 135.00, 383.00], ["M9", 135.00, 385.00], ["M9", 124.20, 465.00], ["M9", 124.20, 467.00], ["M9", 124.20, 469.00], ["M9", 124.20, 471.00], ["M9", 124.20, 473.00], ["M9", 124.20, 475.00], ["M9", 124.20, 477.00], ["M9", 124.20, 479.00], ["M9", 124.20, 481.00], ["M9", 124.20, 483.00], ["M9", 124.20, 485.00], ["M9", 135.00, 465.00], ["M9", 135.00, 467.00], ["M9", 135.00, 469.00], ["M9", 135.00, 471.00], ["M9", 135.00, 473.00], ["M9", 135.00, 475.00], ["M9", 135.00, 477.00], ["M9", 135.00, 479.00], ["M9", 135.00, 481.00], ["M9", 135.00, 483.00], ["M9", 135.00, 485.00], ["M9", 167.40, 15.00], ["M9", 167.40, 17.00], ["M9", 167.40, 19.00], ["M9", 167.40, 21.00], ["M9", 167.40, 23.00], ["M9", 167.40, 25.00], ["M9", 167.40, 27.00], ["M9", 167.40, 29.00], ["M9", 167.40, 31.00], ["M9", 167.40, 33.00], ["M9", 167.40, 35.00], ["M9", 178.20, 15.00], ["M9", 178.20, 17.00], ["M9", 178.20, 19.00], ["M9", 178.20, 21.00], ["M9", 178.20, 23.00], ["M9", 178.20, 25.00], ["M9", 178.20, 27.00], ["M9", 178.20, 29.00], ["M9", 178.20, 31.00], ["M9", 178.20, 33.00], ["M9", 178.20, 35.00], ["M9", 167.40, 115.00], ["M9", 167.40, 117.00], ["M9", 167.40, 119.00], ["M9", 167.40, 121.00], ["M9", 167.40, 123.00], ["M9", 167.40, 125.00], ["M9", 167.40, 127.00], ["M9", 167.40, 129.00], ["M9", 167.40, 131.00], ["M9", 167.40, 133.00], ["M9", 167.40, 135.00], ["M9", 178.20, 115.00], ["M9", 178.20, 117.00], ["M9", 178.20, 119.00], ["M9", 178.20, 121.00], ["M9", 178.20, 123.00], ["M9", 178.20, 125.00], ["M9", 178.20, 127.00], ["M9", 178.20, 129.00], ["M9", 178.20, 131.00], ["M9", 178.20, 133.00], ["M9", 178.20, 135.00], ["M9", 167.40, 215.00], ["M9", 167.40, 217.00], ["M9", 167.40, 219.00], ["M9", 167.40, 221.00], ["M9", 167.40, 223.00], ["M9", 167.40, 225.00], ["M9", 167.40, 227.00], ["M9", 167.40, 229.00], ["M9", 167.40, 231.00], ["M9", 167.40, 233.00], ["M9", 167.40, 235.00], ["M9", 178.20, 215.00], ["M9", 178.20, 217.00], ["M9", 178.20, 219.00], ["M9", 178.20, 221.00], ["M9", 178.20, 223.00], ["M9", 178.20, 225.00], ["M9", 178.20, 227.00], ["M9", 178.20, 229.00], ["M9", 178.20, 231.00], ["M9", 178.20, 233.00], ["M9", 178.20, 235.00], ["M9", 167.40, 315.00], ["M9", 167.40, 317.00], ["M9", 167.40, 319.00], ["M9", 167.40, 321.00], ["M9", 167.40, 323.00], ["M9", 167.40, 325.00], ["M9", 167.40, 327.00], ["M9", 167.40, 329.00], ["M9", 167.40, 331.00], ["M9", 167.40, 333.00], ["M9", 167.40, 335.00], ["M9", 178.20, 315.00], ["M9", 178.20, 317.00], ["M9", 178.20, 319.00], ["M9", 178.20, 321.00], ["M9", 178.20, 323.00], ["M9", 178.20, 325.00], ["M9", 178.20, 327.00], ["M9", 178.20, 329.00], ["M9", 178.20, 331.00], ["M9", 178.20, 333.00], ["M9", 178.20, 335.00], ["M9", 167.40, 415.00], ["M9", 167.40, 417.00], ["M9", 167.40, 419.00], ["M9", 167.40, 421.00], ["M9", 167.40, 423.00], ["M9", 167.40, 425.00], ["M9", 167.40, 427.00], ["M9", 167.40, 429.00], ["M9", 167.40, 431.00], ["M9", 167.40, 433.00], ["M9", 167.40, 435.00], ["M9", 178.20, 415.00], ["M9", 178.20, 417.00], ["M9", 178.20, 419.00], ["M9", 178.20, 421.00], ["M9", 178.20, 423.00], ["M9", 178.20, 425.00], ["M9", 178.20, 427.00], ["M9", 178.20, 429.00], ["M9", 178.20, 431.00], ["M9", 178.20, 433.00], ["M9", 178.20, 435.00], ["M9", 221.40, 65.00], ["M9", 221.40, 67.00], ["M9", 221.40, 69.00], ["M9", 221.40, 71.00], ["M9", 221.40, 73.00], ["M9", 221.40, 75.00], ["M9", 221.40, 77.00], ["M9", 221.40, 79.00], ["M9", 221.40, 81.00], ["M9", 221.40, 83.00], ["M9", 221.40, 85.00], ["M9", 232.20, 65.00], ["M9", 232.20, 67.00], ["M9", 232.20, 69.00], ["M9", 232.20, 71.00], ["M9", 232.20, 73.00], ["M9", 232.20, 75.00], ["M9", 232.20, 77.00], ["M9", 232.20, 79.00], ["M9", 232.20, 81.00], ["M9", 232.20, 83.00], ["M9", 232.20, 85.00], ["M9", 221.40, 165.00], ["M9", 221.40, 167.00], ["M9", 221.40, 169.00], ["M9", 221.40, 171.00], ["M9", 221.40, 173.00], ["M9", 221.40, 175.00], ["M9", 221.40, 177.00], ["M9", 221.40, 179.00], ["M9", 221.40, 181.00], ["M9", 221.40, 183.00], ["M9", 221.40, 185.00], ["M9", 232.20, 165.00], ["M9", 232.20, 167.00], ["M9", 232.20, 169.00], ["M9", 232.20, 171.00], ["M9", 232.20, 173.00], ["M9", 232.20, 175.00], ["M9", 232.20, 177.00], ["M9", 232.20, 179.00], ["M9", 232.20, 181.00], ["M9", 232.20, 183.00], ["M9", 232.20, 185.00], ["M9", 221.40, 265.00], ["M9", 221.40, 267.00], ["M9", 221.40, 269.00], ["M9", 221.40, 271.00], ["M9", 221.40, 273.00], ["M9", 221.40, 275.00], ["M9", 221.40, 277.00], ["M9", 221.40, 279.00], ["M9", 221.40, 281.00], ["M9", 221.40, 283.00], ["M9", 221.40, 285.00], ["M9", 232.20, 265.00], ["M9", 232.20, 267.00], ["M9", 232.20, 269.00], ["M9", 232.20, 271.00], ["M9", 232.20, 273.00], ["M9", 232.20, 275.00], ["M9", 232.20, 277.00], ["M9", 232.20, 279.00], ["M9", 232.20, 281.00], ["M9", 232.20, 283.00], ["M9", 232.20, 285.00], ["M9", 221.40, 365.00], ["M9", 221.40, 367.00], ["M9", 221.40, 369.00], ["M9", 221.40, 371.00], ["M9", 221.40, 373.00], ["M9", 221.40, 375.00], ["M9", 221.40, 377.00], ["M9", 221.40, 379.00], ["M9", 221.40, 381.00], ["M9", 221.40, 383.00], ["M9", 221.40, 385.00], ["M9", 232.20, 365.00], ["M9", 232.20, 367.00], ["M9", 232.20, 369.00], ["M9", 232.20, 371.00], ["M9", 232.20, 373.00], ["M9", 232.20, 375.00], ["M9", 232.20, 377.00], ["M9", 232.20, 379.00], ["M9", 232.20, 381.00], ["M9", 232.20, 383.00], ["M9", 232.20, 385.00], ["M9", 221.40, 465.00], ["M9", 221.40, 467.00], ["M9", 221.40, 469.00], ["M9", 221.40, 471.00], ["M9", 221.40, 473.00], ["M9", 221.40, 475.00], ["M9", 221.40, 477.00], ["M9", 221.40, 479.00], ["M9", 221.40, 481.00], ["M9", 221.40, 483.00], ["M9", 221.40, 485.00], ["M9", 232.20, 465.00], ["M9", 232.20, 467.00], ["M9", 232.20, 469.00], ["M9", 232.20, 471.00], ["M9", 232.20, 473.00], ["M9", 232.20, 475.00], ["M9", 232.20, 477.00], ["M9", 232.20, 479.00], ["M9", 232.20, 481.00], ["M9", 232.20, 483.00], ["M9", 232.20, 485.00], ["M9", 275.40, 315.00], ["M9", 275.40, 317.00], ["M9", 275.40, 319.00], ["M9", 275.40, 321.00], ["M9", 275.40, 323.00], ["M9", 275.40, 325.00], ["M9", 275.40, 327.00], ["M9", 275.40, 329.00], ["M9", 275.40, 331.00], ["M9", 275.40, 333.00], ["M9", 275.40, 335.00], ["M9", 275.40, 415.00], ["M9", 275.40, 417.00], ["M9", 275.40, 419.00], ["M9", 275.40, 421.00], ["M9", 275.40, 423.00], ["M9", 275.40, 425.00], ["M9", 275.40, 427.00], ["M9", 275.40, 429.00], ["M9", 275.40, 431.00], ["M9", 275.40, 433.00], ["M9", 275.40, 435.00], ["M9", 318.60, 265.00], ["M9", 318.60, 267.00], ["M9", 318.60, 269.00], ["M9", 318.60, 271.00], ["M9", 318.60, 273.00], ["M9", 318.60, 275.00], ["M9", 318.60, 277.00], ["M9", 318.60, 279.00], ["M9", 318.60, 281.00], ["M9", 318.60, 283.00], ["M9", 318.60, 285.00], ["M9", 329.40, 265.00], ["M9", 329.40, 267.00], ["M9", 329.40, 269.00], ["M9", 329.40, 271.00], ["M9", 329.40, 273.00], ["M9", 329.40, 275.00], ["M9", 329.40, 277.00], ["M9", 329.40, 279.00], ["M9", 329.40, 281.00], ["M9", 329.40, 283.00], ["M9", 329.40, 285.00], ["M9", 318.60, 365.00], ["M9", 318.60, 367.00], ["M9", 318.60, 369.00], ["M9", 318.60, 371.00], ["M9", 318.60, 373.00], ["M9", 318.60, 375.00], ["M9", 318.60, 377.00], ["M9", 318.60, 379.00], ["M9", 318.60, 381.00], ["M9", 318.60, 383.00], ["M9", 318.60, 385.00], ["M9", 329.40, 365.00], ["M9", 329.40, 367.00], ["M9", 329.40, 369.00], ["M9", 329.40, 371.00], ["M9", 329.40, 373.00], ["M9", 329.40, 375.00], ["M9", 329.40, 377.00], ["M9", 329.40, 379.00], ["M9", 329.40, 381.00], ["M9", 329.40, 383.00], ["M9", 329.40, 385.00], ["M9", 318.60, 465.00], ["M9", 318.60, 467.00], ["M9", 318.60, 469.00], ["M9", 318.60, 471.00], ["M9", 318.60, 473.00], ["M9", 318.60, 475.00], ["M9", 318.60, 477.00], ["M9", 318.60, 479.00], ["M9", 318.60, 481.00], ["M9", 318.60, 483.00], ["M9", 318.60, 485.00], ["M9", 329.40, 465.00], ["M9", 329.40, 467.00], ["M9", 329.40, 469.00], ["M9", 329.40, 471.00], ["M9", 329.40, 473.00], ["M9", 329.40, 475.00], ["M9", 329.40, 477.00], ["M9", 329.40, 479.00], ["M9", 329.40, 481.00], ["M9", 329.40, 483.00], ["M9", 329.40, 485.00], ["M9", 372.60, 315.00], ["M9", 372.60, 317.00], ["M9", 372.60, 319.00], ["M9", 372.60, 321.00], ["M9", 372.60, 323.00], ["M9", 372.60, 325.00], ["M9", 372.60, 327.00], ["M9", 372.60, 329.00], ["M9", 372.60, 331.00], ["M9", 372.60, 333.00], ["M9", 372.60, 335.00], ["M9", 383.40, 315.00], ["M9", 383.40, 317.00], ["M9", 383.40, 319.00], ["M9", 383.40, 321.00], ["M9", 383.40, 323.00], ["M9", 383.40, 325.00], ["M9", 383.40, 327.00], ["M9", 383.40, 329.00], ["M9", 383.40, 331.00], ["M9", 383.40, 333.00], ["M9", 383.40, 335.00], ["M9", 372.60, 415.00], ["M9", 372.60, 417.00], ["M9", 372.60, 419.00], ["M9", 372.60, 421.00], ["M9", 372.60, 423.00], ["M9", 372.60, 425.00], ["M9", 372.60, 427.00], ["M9", 372.60, 429.00], ["M9", 372.60, 431.00], ["M9", 372.60, 433.00], ["M9", 372.60, 435.00], ["M9", 383.40, 415.00], ["M9", 383.40, 417.00], ["M9", 383.40, 419.00], ["M9", 383.40, 421.00], ["M9", 383.40, 423.00], ["M9", 383.40, 425.00], ["M9", 383.40, 427.00], ["M9", 383.40, 429.00], ["M9", 383.40, 431.00], ["M9", 383.40, 433.00], ["M9", 383.40, 435.00], ["M9", 415.80, 265.00], ["M9", 415.80, 267.00], ["M9", 415.80, 269.00], ["M9", 415.80, 271.00], ["M9", 415.80, 273.00], ["M9", 415.80, 275.00], ["M9", 415.80, 277.00], ["M9", 415.80, 279.00], ["M9", 415.80, 281.00], ["M9", 415.80, 283.00], ["M9", 415.80, 285.00], ["M9", 426.60, 265.00], ["M9", 426.60, 267.00], ["M9", 426.60, 269.00], ["M9", 426.60, 271.00], ["M9", 426.60, 273.00], ["M9", 426.60, 275.00], ["M9", 426.60, 277.00], ["M9", 426.60, 279.00], ["M9", 426.60, 281.00], ["M9", 426.60, 283.00], ["M9", 426.60, 285.00], ["M9", 415.80, 365.00], ["M9", 415.80, 367.00], ["M9", 415.80, 369.00], ["M9", 415.80, 371.00], ["M9", 415.80, 373.00], ["M9", 415.80, 375.00], ["M9", 415.80, 377.00], ["M9", 415.80, 379.00], ["M9", 415.80, 381.00], ["M9", 415.80, 383.00], ["M9", 415.80, 385.00], ["M9", 426.60, 365.00], ["M9", 426.60, 367.00], ["M9", 426.60, 369.00], ["M9", 426.60, 371.00], ["M9", 426.60, 373.00], ["M9", 426.60, 375.00], ["M9", 426.60, 377.00], ["M9", 426.60, 379.00], ["M9", 426.60, 381.00], ["M9", 426.60, 383.00], ["M9", 426.60, 385.00], ["M9", 415.80, 465.00], ["M9", 415.80, 467.00], ["M9", 415.80, 469.00], ["M9", 415.80, 471.00], ["M9", 415.80, 473.00], ["M9", 415.80, 475.00], ["M9", 415.80, 477.00], ["M9", 415.80, 479.00], ["M9", 415.80, 481.00], ["M9", 415.80, 483.00], ["M9", 415.80, 485.00], ["M9", 426.60, 465.00], ["M9", 426.60, 467.00], ["M9", 426.60, 469.00], ["M9", 426.60, 471.00], ["M9", 426.60, 473.00], ["M9", 426.60, 475.00], ["M9", 426.60, 477.00], ["M9", 426.60, 479.00], ["M9", 426.60, 481.00], ["M9", 426.60, 483.00], ["M9", 426.60, 485.00], ["M9", 469.80, 315.00], ["M9", 469.80, 317.00], ["M9", 469.80, 319.00], ["M9", 469.80, 321.00], ["M9", 469.80, 323.00], ["M9", 469.80, 325.00], ["M9", 469.80, 327.00], ["M9", 469.80, 329.00], ["M9", 469.80, 331.00], ["M9", 469.80, 333.00], ["M9", 469.80, 335.00], ["M9", 480.60, 315.00], ["M9", 480.60, 317.00], ["M9", 480.60, 319.00], ["M9", 480.60, 321.00], ["M9", 480.60, 323.00], ["M9", 480.60, 325.00], ["M9", 480.60, 327.00], ["M9", 480.60, 329.00], ["M9", 480.60, 331.00], ["M9", 480.60, 333.00], ["M9", 480.60, 335.00], ["M9", 469.80, 415.00], ["M9", 469.80, 417.00], ["M9", 469.80, 419.00], ["M9", 469.80, 421.00], ["M9", 469.80, 423.00], ["M9", 469.80, 425.00], ["M9", 469.80, 427.00], ["M9", 469.80, 429.00], ["M9", 469.80, 431.00], ["M9", 469.80, 433.00], ["M9", 469.80, 435.00], ["M9", 480.60, 415.00], ["M9", 480.60, 417.00], ["M9", 480.60, 419.00], ["M9", 480.60, 421.00], ["M9", 480.60, 423.00], ["M9", 480.60, 425.00], ["M9", 480.60, 427.00], ["M9", 480.60, 429.00], ["M9", 480.60, 431.00], ["M9", 480.60, 433.00], ["M9", 480.60, 435.00]]
