# Top detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]

# Route within a time bound
# A run that stops converging can be ended by making the stop file.
detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
  -droute_stop_file $reports/route_stop -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing.
set antenna_count [check_antennas -report_file $reports/route_antenna.txt]
puts "route: $antenna_count antenna violations (the kit states no antenna rules)"

# Report and save
estimate_parasitics -global_routing
write_summary route $started
write_db $::env(FLOW_OUT)
