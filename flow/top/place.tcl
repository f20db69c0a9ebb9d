# Top placement and repair

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
set started [clock seconds]

# Keep cells out of the arm
# The arm's rows are the only ones next to slices 6 and 7, so the placer filled them with the buffers of those
# slices' pins, whose wires then ran east along the 12 um channel under slices 4 and 5 and overflowed it.
# The arm carries the controller request wires only; the slices' wires climb on M7 straight to the spine.
# An exclusive region with no members closes the arm's rows to every movable cell and leaves its taps.
set arm_x0 [[$block getDieArea] xMax]
set arm_y0 [[$block getDieArea] yMax]
set arm_x1 0
set arm_y1 0
foreach row [$block getRows] {
  if {![string match arm_* [$row getName]]} continue
  set box [$row getBBox]
  set arm_x0 [expr {min($arm_x0, [$box xMin])}]
  set arm_y0 [expr {min($arm_y0, [$box yMin])}]
  set arm_x1 [expr {max($arm_x1, [$box xMax])}]
  set arm_y1 [expr {max($arm_y1, [$box yMax])}]
}
if {$arm_x1 == 0} {
  error "place: no arm rows"
}
set arm_region [odb::dbRegion_create $block arm]
$arm_region setRegionType EXCLUSIVE
odb::dbBox_create $arm_region $arm_x0 $arm_y0 $arm_x1 $arm_y1
odb::dbGroup_create $arm_region arm
puts [format "place: arm closed to cells, x %.3f to %.3f, y %.3f to %.3f" \
  {*}[lmap value [list $arm_x0 $arm_x1 $arm_y0 $arm_y1] { expr {$value / double($dbu)} }]]

# Place the top's cells
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $place_density

# Stitch scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, load and long wires
# The test inputs are constant in func but switch in shift, so their nets get buffers too.
estimate_parasitics -placement
repair_design -max_wire_length $repeater_distance -case_ports

# Put the far slices' first repeaters at the spine's edge
# Slices 6 and 7 reach the spine only on M7 over slices 4 and 5, about 126 um with no rows on the way. Their
# output registers drive that crossing alone, so the buffer that takes each of their pins stands in the
# spine's first row straight above the pin, and so does the buffer that drives each of their inputs.
set spine_y0 [[$block getDieArea] yMax]
foreach row [$block getRows] {
  if {[string match spine_* [$row getName]]} {
    set spine_y0 [expr {min($spine_y0, [[$row getBBox] yMin])}]
  }
}
set moved 0
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock] || [[$slice getBBox] yMax] >= $spine_y0 - $dbu * $channel} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
    set buffer [[lindex $others 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $spine_y0
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "place: $moved buffers of the far slices' pins moved to the spine's edge"

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Count the cells in the arm
set in_arm 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {$x >= $arm_x0 && $x < $arm_x1 && $y >= $arm_y0 && $y < $arm_y1} {
    incr in_arm
  }
}
puts "place: $in_arm cells in the arm"

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
write_failing_paths $reports/place_failing.tsv 200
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
puts $summary [format "slew, load and fanout violations %d %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary "cells in the arm $in_arm"
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary "placement took [expr {[clock seconds] - $started}] s"
close $summary

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_BUILD)/placed.def
