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

# The specification feeds the top from bumps on a 50 um grid over the L; each bump feeds the M9 straps of
# its net under it. The list below is generated:
#   python3 scripts/bump_sources.py --def build/phe_top/final/phe_top.def --die 496.8 492.48
# 38 VDD and 37 VSS bumps of 25 um on a 50 um grid, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 21.60, 25.00], ["M9", 32.40, 25.00], ["M9", 21.60, 125.00], ["M9", 32.40, 125.00], ["M9", 21.60, 225.00], ["M9", 32.40, 225.00], ["M9", 21.60, 325.00], ["M9", 32.40, 325.00], ["M9", 21.60, 425.00], ["M9", 32.40, 425.00], ["M9", 64.80, 75.00], ["M9", 75.60, 75.00], ["M9", 86.40, 75.00], ["M9", 64.80, 175.00], ["M9", 75.60, 175.00], ["M9", 86.40, 175.00], ["M9", 64.80, 275.00], ["M9", 75.60, 275.00], ["M9", 86.40, 275.00], ["M9", 64.80, 375.00], ["M9", 75.60, 375.00], ["M9", 86.40, 375.00], ["M9", 64.80, 475.00], ["M9", 75.60, 475.00], ["M9", 86.40, 475.00], ["M9", 118.80, 25.00], ["M9", 129.60, 25.00], ["M9", 118.80, 125.00], ["M9", 129.60, 125.00], ["M9", 118.80, 225.00], ["M9", 129.60, 225.00], ["M9", 118.80, 325.00], ["M9", 129.60, 325.00], ["M9", 118.80, 425.00], ["M9", 129.60, 425.00], ["M9", 172.80, 75.00], ["M9", 183.60, 75.00], ["M9", 172.80, 175.00], ["M9", 183.60, 175.00], ["M9", 172.80, 275.00], ["M9", 183.60, 275.00], ["M9", 172.80, 375.00], ["M9", 183.60, 375.00], ["M9", 172.80, 475.00], ["M9", 183.60, 475.00], ["M9", 216.00, 25.00], ["M9", 226.80, 25.00], ["M9", 216.00, 125.00], ["M9", 226.80, 125.00], ["M9", 216.00, 225.00], ["M9", 226.80, 225.00], ["M9", 216.00, 325.00], ["M9", 226.80, 325.00], ["M9", 216.00, 425.00], ["M9", 226.80, 425.00], ["M9", 270.00, 275.00], ["M9", 280.80, 275.00], ["M9", 270.00, 375.00], ["M9", 280.80, 375.00], ["M9", 270.00, 475.00], ["M9", 280.80, 475.00], ["M9", 313.20, 325.00], ["M9", 324.00, 325.00], ["M9", 334.80, 325.00], ["M9", 313.20, 425.00], ["M9", 324.00, 425.00], ["M9", 334.80, 425.00], ["M9", 367.20, 275.00], ["M9", 378.00, 275.00], ["M9", 367.20, 375.00], ["M9", 378.00, 375.00], ["M9", 367.20, 475.00], ["M9", 378.00, 475.00], ["M9", 421.20, 325.00], ["M9", 432.00, 325.00], ["M9", 421.20, 425.00], ["M9", 432.00, 425.00], ["M9", 464.40, 275.00], ["M9", 475.20, 275.00], ["M9", 486.00, 275.00], ["M9", 464.40, 375.00], ["M9", 475.20, 375.00], ["M9", 486.00, 375.00], ["M9", 464.40, 475.00], ["M9", 475.20, 475.00], ["M9", 486.00, 475.00]]
sources.VSS = [["M9", 16.20, 75.00], ["M9", 27.00, 75.00], ["M9", 16.20, 175.00], ["M9", 27.00, 175.00], ["M9", 16.20, 275.00], ["M9", 27.00, 275.00], ["M9", 16.20, 375.00], ["M9", 27.00, 375.00], ["M9", 16.20, 475.00], ["M9", 27.00, 475.00], ["M9", 70.20, 25.00], ["M9", 81.00, 25.00], ["M9", 70.20, 125.00], ["M9", 81.00, 125.00], ["M9", 70.20, 225.00], ["M9", 81.00, 225.00], ["M9", 70.20, 325.00], ["M9", 81.00, 325.00], ["M9", 70.20, 425.00], ["M9", 81.00, 425.00], ["M9", 113.40, 75.00], ["M9", 124.20, 75.00], ["M9", 135.00, 75.00], ["M9", 113.40, 175.00], ["M9", 124.20, 175.00], ["M9", 135.00, 175.00], ["M9", 113.40, 275.00], ["M9", 124.20, 275.00], ["M9", 135.00, 275.00], ["M9", 113.40, 375.00], ["M9", 124.20, 375.00], ["M9", 135.00, 375.00], ["M9", 113.40, 475.00], ["M9", 124.20, 475.00], ["M9", 135.00, 475.00], ["M9", 167.40, 25.00], ["M9", 178.20, 25.00], ["M9", 167.40, 125.00], ["M9", 178.20, 125.00], ["M9", 167.40, 225.00], ["M9", 178.20, 225.00], ["M9", 167.40, 325.00], ["M9", 178.20, 325.00], ["M9", 167.40, 425.00], ["M9", 178.20, 425.00], ["M9", 221.40, 75.00], ["M9", 232.20, 75.00], ["M9", 221.40, 175.00], ["M9", 232.20, 175.00], ["M9", 221.40, 275.00], ["M9", 232.20, 275.00], ["M9", 221.40, 375.00], ["M9", 232.20, 375.00], ["M9", 221.40, 475.00], ["M9", 232.20, 475.00], ["M9", 264.60, 325.00], ["M9", 275.40, 325.00], ["M9", 286.20, 325.00], ["M9", 264.60, 425.00], ["M9", 275.40, 425.00], ["M9", 286.20, 425.00], ["M9", 318.60, 275.00], ["M9", 329.40, 275.00], ["M9", 318.60, 375.00], ["M9", 329.40, 375.00], ["M9", 318.60, 475.00], ["M9", 329.40, 475.00], ["M9", 372.60, 325.00], ["M9", 383.40, 325.00], ["M9", 372.60, 425.00], ["M9", 383.40, 425.00], ["M9", 415.80, 275.00], ["M9", 426.60, 275.00], ["M9", 437.40, 275.00], ["M9", 415.80, 375.00], ["M9", 426.60, 375.00], ["M9", 437.40, 375.00], ["M9", 415.80, 475.00], ["M9", 426.60, 475.00], ["M9", 437.40, 475.00], ["M9", 469.80, 325.00], ["M9", 480.60, 325.00], ["M9", 469.80, 425.00], ["M9", 480.60, 425.00]]
