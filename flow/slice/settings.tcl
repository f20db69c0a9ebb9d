# Slice layout settings

# Outline
set utilization 0.52
set utilization_tolerance 0.05
set height_over_width 0.982
set core_margin 2.16

# Macros
set line_master fakeram7_64x256
set history_master fakeregfile_128x64
set tracker_master fakeram7_64x28
set macro_grid_y 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08

# Pins
set pin_edge top
set pin_layer M5

# Port registers
set port_band_density 0.45

# Taps
set tap_distance 25

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set supply_pin_layer M6

# Scan
set scan_chains 4

# Placement
set place_density 0.62

# Threshold voltage mix
set slvt_limit_percent 28
set slvt_margin_percent 3
