# Top layout settings

# Outline
set channel 12.0
# The spine was first set by global-route congestion: 120 um left 0.7% of the die over capacity (T3) and
# 140 um 0.3% (T8). With the arm kept free of cells both leave under 80 gcell edges over, and 140 um keeps the placed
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
# Slices own M1 to M6 over their area, so the top crosses them on M7 alone, and M8 and M9 carry the supply.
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
set pin_strap_reach 20.0

# Placement
# The top's cells fill about 13% of the spine's rows, but at 0.55 the steering and the lane queues piled
# under the north pins and the router could not part their wires there, so the spine's cells are spread
# at 0.30. Every cell keeps one free site on each side, so the router reaches the M1 pins of dense cells.
set place_density 0.30
set cell_padding 1

# Repair
# Signal wires get a repeater at least every 250 um, just above the stage length at which buffers on M4
# and M5 give the least delay per micron (221 um); timing repair adds more where paths need them.
set repeater_distance 250

# Scan
# The slices' chains pass through the top on scan_in and scan_out 0 to 31. The top's own mclk flops take
# chains 32 to 39 and its rclk flops chain 40.
set mclk_chain_numbers {32 33 34 35 36 37 38 39}
set rclk_chain_number 40

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Clock trees
# Port registers must sit within 30 ps of the mean clock arrival, so each tree's whole skew is held to that.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_leaf_fanout 16
set clock_max_skew 30

# Timing repair after the trees
# Hold keeps 10 ps in hand for flat timing across the slices' edges. Repair keeps 5% of each slew and
# capacitance limit, since sign-off's extraction reads slews about 1% above the router's.
set setup_margin 10
set hold_margin 10
set slew_margin 5
# the kit's slew limit at the slow corner (ps)
set kit_max_slew 320
set cap_margin 5

# Routing
# The global router leaves part of each layer's tracks to the detailed router, more on M2 and M3, where the
# cells' pins and rails take room that the grid does not see. A flat quarter on every layer filled M2 and
# M3 in the spine, and most of the detailed router's shorts were there. M7 keeps almost all its tracks,
# since over the slices it has no pins or cells under it: slices 6 and 7 need most of M7 over slices 4
# and 5 for their 1,092 pins each, and at 0.20 the rest of their wires went down the channel between
# the columns and shorted at its mouth.
# Each detailed route stops after 15 minutes, whatever it has left.
set route_adjustments {M2 0.60 M3 0.45 M4 0.20 M5 0.20 M6 0.20 M7 0.05}
set route_iterations 64
set route_seconds 900

# Repair on the routed layout
# Sign-off read setup 15 ps below this stage's own extraction in run T15 (+17.2 against +32.2 ps on the
# same path), so setup aims 25 ps above the clock here, and hold keeps a small margin in both modes. The input
# ports' hold in shift (no minimum delay) is read 10 to 15 ps worse by sign-off and by flat timing than
# here (run T15: +4.2 ps at TT, -2.7 ps flat at FF, against +10.3 ps here), since their budget counts from
# a reference register that each picks a little differently, so those paths kept 20 ps more. That padding
# sits on the input ports' paths in shift, and each hold buffer there costs about 2.5 times its fast delay
# in setup at SS on the func paths that share it: with 20 ps, run T21 ended at -79.8 ps on dmd_valid[7]
# into lane 7's demand queue; with 10 ps (run T21b, the same layout up to routing) the repair on the
# routed layout ended at +28.0 ps and needed 11,564 hold buffers against 12,811. In run T20b sign-off read
# the worst hold in shift on a register path (+10.0 ps), no port path among its ten worst.
set eco_setup_margin 25
set eco_hold_margin 5
set eco_shift_hold_margin 5
set eco_shift_port_hold_margin 10
# Setup below which an input-port path's long branch is moved ahead of the port's hold buffers (ps)
set eco_port_setup_target 10
# Distance within which a buffer that only drives the next buffer counts as its pair (um)
set eco_buffer_pair_reach 2.0
# Setup below which a path's buffer chain into a slice pin is rebuilt (ps), the fewest buffers that such a
# chain has, and the cell of its two new buffers
set eco_chain_setup_target 25
set eco_chain_min_buffers 3
set eco_chain_cell BUFx12f_ASAP7_75t_L
# Share of the slew limit within which a net, as OpenROAD's extraction reads it, is routed again (%), and the
# most rounds of that
set eco_wide_slew_margin 3
set eco_wide_rounds 3

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
