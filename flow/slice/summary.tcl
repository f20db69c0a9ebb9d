# Stage summary

# Tell a cell that drives a clock net
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Write slack at both corners, area and cell counts
proc write_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set counts [dict create logic 0 flops 0 clock_cells 0 taps 0 fill 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      dict incr counts fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      dict incr counts flops
    } elseif {[clock_driver $inst]} {
      dict incr counts clock_cells
    } else {
      dict incr counts logic
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set summary [open $::env(FLOW_BUILD)/reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {kind count} $counts {
    puts $summary "$kind $count"
  }
  close $summary
  puts [read [open $::env(FLOW_BUILD)/reports/${stage}_summary.txt]]
}
