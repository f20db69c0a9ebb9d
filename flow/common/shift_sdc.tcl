# Constraints in shift

# Write them as the layout reads them
# The SDC selects its mode from SIGNOFF_MODE; in shift the clocks have the 10 ns period and every port
# the shift budget, counted from the routed tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/load.tcl
read_spef $::env(FLOW_FINAL)/$::env(FLOW_TOP).spef
write_sdc $::env(VIEW_SDC)
