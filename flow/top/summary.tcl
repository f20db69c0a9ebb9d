# Top stage summary

# Tell a cell that drives a clock net
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Write slack at both corners, limits, area and cell counts
proc write_summary {stage started} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set counts [dict create slices 0 flops 0 clock_cells 0 logic 0 taps 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts slices
      continue
    }
    if {[$master isFiller]} {
      dict incr counts fill
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      dict incr counts taps
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      dict incr counts flops
    } elseif {[clock_driver $inst]} {
      dict incr counts clock_cells
    } else {
      dict incr counts logic
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set summary [open $::env(FLOW_BUILD)/reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
  puts $summary [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
  dict for {kind count} $counts {
    puts $summary "$kind $count"
  }
  puts $summary "stage_seconds [expr {[clock seconds] - $started}]"
  close $summary
  puts [read [open $::env(FLOW_BUILD)/reports/${stage}_summary.txt]]
}
