# Slice global placement

source $::env(FLOW_COMMON)/load.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Share of cells on SLVT
proc slvt_percent {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

# Keep repair off SLVT once near the limit
# Repair picks the fastest flavour first, so with no bar the SLVT share climbs
# past the limit on a design that misses its clock.
if {[slvt_percent] > $slvt_limit_percent - $slvt_margin_percent} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  puts [format "SLVT at %.1f%%: repair keeps to LVT and RVT" [slvt_percent]]
}

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again with the chains
global_placement -timing_driven -incremental -density $place_density

# Repair drive and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros $macro_grid_y
global_connect
check_supplies

# Check constraints
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
  puts [read [open $reports/check_setup.txt]]
  error "constraints leave gaps, see $reports/check_setup.txt"
}

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

# Count cells and area
set flops 0
set taps 0
set macros 0
set logic 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  } else {
    incr logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization_percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt [slvt_percent]

# Write summary
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "utilization_pct %.1f" $utilization_percent]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "slvt_pct %.1f" $slvt]
puts $summary "flops $flops"
puts $summary "logic $logic"
puts $summary "taps $taps"
puts $summary "macros $macros"
puts $summary "instances_without_taps [expr {$flops + $logic + $macros}]"
close $summary
if {$slvt > $slvt_limit_percent} {
  error [format "SLVT share %.1f%% is over %s%%" $slvt $slvt_limit_percent]
}

# Write database, layout and netlist
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_BUILD)/placed.def
write_verilog -remove_cells [list TAPCELL_*] $::env(FLOW_BUILD)/placed.v

