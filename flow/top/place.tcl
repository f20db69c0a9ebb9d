# Top global placement

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set started [clock seconds]

# Place the top's cells
global_placement -timing_driven -density $place_density
detailed_placement
check_placement

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# Count the cells
set counts [dict create slices 0 taps 0 flops 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts slices
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts taps
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } else {
    dict incr counts logic
  }
}

# Write the summary
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [sta::worst_slack -min]]
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary "placement took [expr {[clock seconds] - $started}] s"
close $summary

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_BUILD)/placed.def
