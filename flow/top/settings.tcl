# Top layout settings

# Outline
set channel 12.0
# The spine was first set by global-route congestion: 120 um left 7.1% of the die over capacity and 140 um
# 0.3%. With the arm kept free of cells both leave under 80 gcell edges over, and 140 um keeps the placed
# timing (120 um: -120 ps).
set spine_height 140.0
set arm_width 20.0
set row_halo 1.08

# Grids
# Slices sit on a column grid that the site and the M3 and M5 tracks share, where their pins are, and on
# the row grid in height.
set site_width 0.054
set row_height 0.27
set column_grid 0.432
set height_grid 0.27

# Die grid
# The die takes a size that the rows and the M8 and M9 pitches share, so no mesh strap ends past its edge.
set die_grid 2.16

# Taps
set tap_distance 25

# Routing layers
# Slices own M1 to M6 over their area, so the top crosses them on M7 alone; M8 and M9 carry the supply.
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set slice_layers {M1 M2 M3 M4 M5 M6}
set crossing_layer M7
set supply_layers {M8 M9}
set estimate_layers {M4 M5}

# Pins
set edge_pin_layers {M4 M6}
set north_pin_layer M7
set read_pin_layer M5
set request_pin_layer M4
set pin_length 0.4
set notch_pin_gap 0.2

# Placement
set place_density 0.55

# Repair
# Signal wires get a repeater at least every 250 um, just above the stage length at which buffers on M4
# and M5 give the least delay per micron (221 um); timing repair adds more where paths need them.
set repeater_distance 250
