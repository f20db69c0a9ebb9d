# Top hold repair in shift

# The stage runs under the shift constraints, in which scan_en is held at 1,
# so the chains' paths from each flop to the next are timed and padded.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]

# Repair hold at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/shift_hold_paths.txt
write_summary shift_hold $started
write_db $::env(FLOW_OUT)
