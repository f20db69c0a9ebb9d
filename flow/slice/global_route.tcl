# Slice global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $::env(FLOW_BUILD)/reports

# Route on the grid and stop on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global route wires
# Drive limits last, since setup and hold repair add and resize cells.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Report and save
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/global_route_hold_paths.txt
write_summary global_route
write_db $::env(FLOW_OUT)
