# Luanda-PHE top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 16,000 instances
cells = 32000

[limits]
# 3% per rail at 1.25 times full load is 2.4% at full load; the top's share
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "rclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# memory controller, on the two notch edges
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]

# mesh hints and snoops, north
[[timing.port]]
name = "hint_*"
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]

# home-agent demands, responses and line returns, east
[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

# register port, west, on rclk in both modes
[[timing.port]]
name = "reg_*"
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_read_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hints_per_cycle"
min = 8.0

[[goal]]
figure = "bench_demands_per_cycle"
min = 8.0

[[goal]]
figure = "bench_snoops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# outline at RTL freeze: the L's bounding box, 496.8 x 492.48 um, from the slice outlines,
# the 12 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 245000
