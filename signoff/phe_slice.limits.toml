# Luanda-PHE slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the slice's estimate of 21,000 instances
cells = 42000

[limits]
# 3% per rail at 1.25 times full load is 2.4% at full load; the slice's share
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis (estimates from the specification)
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_128x64 = 2.0, fakeram7_64x28 = 1.0 }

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

# outline at RTL freeze: macros and synthesized cells at 52% utilization, 114.97 x 112.86 um
[[goal]]
figure = "die_area_um2"
max = 13000
