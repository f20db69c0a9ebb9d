# Top global routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]

# Route on the grid
# The few overflowing gcell edges left after placement are left to the
# detailed router; the count is in the summary.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair timing on global route wires
# Setup is repaired by sizing alone. Repair of limits put 50,000 buffers on 42,000 nets here, half of them
# nets into or over the slices whose edges it sharpens beyond any limit, and 11,500 setup buffers left the
# second route with 14% of the die over capacity; the routes have no room for either. Limits were repaired
# after the clock trees.
# Hold is left to the repair on the extraction. Estimates here read a clock wire that the router takes
# round a crowded run as it may be drawn, and the far slices' clock wires cross slices 4 and 5 among
# their buses: hold repair here put 4,882 buffers into run T18's top, a fifth of all its hold buffers, and
# 4,946 into run T19b's, most on paths that the extracted layout times with room.
estimate_parasitics -global_routing
repair_timing -setup -skip_buffering -setup_margin $setup_margin

# Buffer ports that repair left bare
# Repair can hang new logic straight on a port's net, past its buffer. The
# repair on the routed layout (eco.tcl) follows this one, and the check in
# finish.tcl then stops on any port without its buffer.
source $::env(FLOW_DIR)/port_buffers.tcl
set port_buffers [buffer_ports global_route]
puts "global_route: [llength $port_buffers] ports buffered again"
detailed_placement
check_placement -verbose

# Route the repaired design anew
# An incremental route after a repair that touched about 50,000 cells left 36,000 gcell edges over
# capacity, where a full route left under a hundred.
global_route -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Count the crowded gcell edges
# The report lists at most 20,000; the router's log gives the edges short of free tracks.
set crowded 0
set report [open $reports/global_route_congestion.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
    incr crowded
  }
}
close $report

# Report and save
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/global_route_hold_paths.txt
write_summary global_route $started
set summary [open $reports/global_route_summary.txt a]
puts $summary "crowded_gcell_edges_in_report $crowded"
close $summary
write_db $::env(FLOW_OUT)
