# Slice layout settings

# Outline
# The core is fixed at 2,049 sites by 402 rows (110.646 x 108.54 um, die 114.966 x 112.86 um), the outline
# of the hand-off views, on which the top's floorplan and the die-area limit rest. Sized from the cell area,
# one more row of core came with 0.7% more cell area (run S15a), the die passed the 13,000 um2 limit and
# every slice edge of the top moved. The cells must fill it to the target utilization within the tolerance.
set utilization 0.52
set utilization_tolerance 0.05
set core_sites 2049
set core_rows 402
set core_margin 2.16

# Macros
set line_master fakeram7_64x256
set history_master fakeregfile_128x64
set tracker_master fakeram7_64x28
set macro_grid_y 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08

# Pins
# The pins are spread evenly over the north edge, grouped by interface, on
# the M5 tracks that the supply straps leave free.
set pin_edge top
set pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set pin_edge_inset 0.5

# Port registers
set port_band_density 0.45

# Taps
set tap_distance 25

# Power grid
# The M5 and M6 straps are 2.7 um apart for each supply, and every M6 strap
# is a supply pin. The tracker macro, the densest load of the slice, gets M5
# straps every 0.54 um and the other macros every 2.16 um, to keep its static
# drop well under the slice's share of the limit.
set grid_strap_width {M5 0.12 M6 0.288}
set grid_strap_spacing {M5 0.072 M6 0.096}
set grid_strap_pitch 2.7
set grid_strap_offset {M5 0.3 M6 0.513}
set macro_strap_width 0.12
set macro_strap_spacing 0.072
set macro_strap_pitch 2.16
set tracker_strap_pitch 0.54
set macro_grid_halo 1.0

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
# The kit's slew limit (ps), which sign-off applies
set kit_max_slew 320
set cap_margin 5

# Routing
# Each detailed route stops after 25 minutes, whatever it has left.
set route_iterations 64
set route_seconds 1500

# Fill
# Fillers of every flavour, since each gap takes the implant of its neighbours
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Port buffers
# Every output drives about 126 um of the top's M7 and a buffer (25 fF in the
# constraints), so outputs get a buffer that keeps the slew near 70 ps there
# at the slow corner; inputs meet a small one.
set port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx6f_ASAP7_75t_R
