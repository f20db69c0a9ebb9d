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

# Clock tree
# Port registers must sit within 30 ps of the mean clock arrival, so the
# tree's whole skew is held to that.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_leaf_fanout 16
set clock_max_skew 30

# Timing repair
# Hold keeps 10 ps in hand, because hold inside a partition reads a few
# picoseconds worse in flat timing of the top.
set setup_margin 10
set hold_margin 10

# Drive limits
# Sign-off's extraction reads slews about 1% above the router's, so repair
# keeps 5% of each slew and capacitance limit in hand.
set slew_margin 5
set cap_margin 5

# Routing
# Each detailed route stops after 25 minutes, whatever it has left.
set route_iterations 64
set route_seconds 1500

# Fill
# Fillers of every flavour, since each gap takes the implant of its neighbours
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R
