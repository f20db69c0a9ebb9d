# Tight mclk setup

# Test only: 300 ps more setup uncertainty on mclk acts as a period 300 ps
# shorter, so the flat timing check must fail at both corners in func.
set_clock_uncertainty -setup 333 [get_clocks mclk]
