# Top timing repair after the clock trees

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]

# Repair limits and setup, then hold at both corners
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/repair_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/repair_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits.txt
write_summary repair $started
write_db $::env(FLOW_OUT)
