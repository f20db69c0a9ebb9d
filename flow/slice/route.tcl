# Slice detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $::env(FLOW_BUILD)/reports

# Route within a time bound
detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
  -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing.
set antenna_count [check_antennas -report_file $reports/antenna.txt]
puts "Antenna violations: $antenna_count (the kit states no antenna rules)"

# Report and save
estimate_parasitics -global_routing
write_summary route
write_db $::env(FLOW_OUT)
