# Top global route and congestion

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set started [clock seconds]

# Route the placed design
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Time the design on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup_before.txt
set routed_wns [sta::worst_slack -max]
set routed_tns [sta::total_negative_slack -max]

# Repair setup on the global routes
# Wires that the router led round crowded places, and the read and return buses' trees, are priced only
# now, so timing is repaired once more and the touched nets are routed again.
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.txt
write_failing_paths $reports/route_failing.tsv 200

# Find the spine between the two slice rows
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# Sum the overflow of the congested gcells in and out of the spine
set counts [dict create spine 0 elsewhere 0]
set overflow [dict create spine 0 elsewhere 0]
set report [open $reports/congestion.rpt]
foreach line [split [read $report] \n] {
  regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set place [expr {$y1 * $dbu > $spine_bottom && $y0 * $dbu < $spine_top ? "spine" : "elsewhere"}]
    dict incr counts $place
    dict incr overflow $place [expr {$usage - $capacity}]
  }
}
close $report

# Write the summary
set summary [open $reports/congestion_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps on global routes before repair" $routed_wns $routed_tns]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps on global routes after repair" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [sta::worst_slack -min]]
puts $summary [format "spine y %.2f to %.2f um" [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]
dict for {place count} $counts {
  puts $summary "congested gcell edges $place: $count, overflow [dict get $overflow $place] tracks"
}
puts $summary "global routing took [expr {[clock seconds] - $started}] s"
close $summary

write_db $::env(FLOW_OUT)
