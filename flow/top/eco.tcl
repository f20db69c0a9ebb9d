# Top repair on the routed layout

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set name $::env(FLOW_STAGE_NAME)

# Time the routed layout as extracted
# Estimates at global route read the long wires that cross the slices as slower and the gated clock
# branches as later than extraction does, so repair there leaves slew misses and hold buffers that the
# extracted layout does not need. Each round here repairs against a new extraction, routes the changed
# nets again and is taken back if it made timing worse.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_layout_for_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${name}_hold_before.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_limits_before.txt
puts [format "%s: before repair, setup %.1f ps at slow, hold %.1f ps at fast, %d slew misses" $name \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count]]

# Mend the slew misses net by net
# The routed-timing repair calls the design repair for any slew miss, and that repair also buffers some
# 5,600 nets into or over the slices for sharper edges, which no limit asks for: the round that routed its
# buffers lost 210 ps of setup and was taken back. Here only the nets that miss a limit on the
# extraction may change: every other net and cell is held while the design repair runs.
proc limit_violators {} {
  set report [file join $::reports eco_limit_pins.txt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}
proc mend_limit_misses {name label} {
  # The mode holds scan_en and scan_mode constant, so no slew reaches their trees in timing: sign-off read
  # the scan_en pins of lane 1's steering registers at 374 ps against 320 ps in run T21b. Here both switch
  # while the misses are sought and repaired.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  extract_layout_for_timing
  set open_nets [dict create]
  # A violator is a cell pin or a port.
  foreach pin [limit_violators] {
    set bterm [$::block findBTerm $pin]
    if {$bterm ne "NULL"} {
      dict set open_nets [[$bterm getNet] getName] 1
    } else {
      dict set open_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  puts "$name: [dict size $open_nets] nets miss a slew or capacitance limit ($label)"
  if {![dict size $open_nets]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
    lappend held_nets [$net getName]
  }
  set_dont_touch $held_nets
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  detailed_placement
  global_route -end_incremental
  unset_dont_touch $held_nets
  detailed_route -droute_end_iter $::route_iterations -droute_time_limit $::route_seconds \
    -output_drc $::reports/${name}_slew_route_drc.rpt -verbose 1
  extract_layout_for_timing
  set slew_misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts [format "%s: after the slew repair (%s), setup %.1f ps at slow, hold %.1f ps at fast, %d slew misses" \
    $name $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] $slew_misses]
}
if {$::env(SIGNOFF_MODE) eq "func"} {
  mend_limit_misses $name "kit limits"
}

# Keep the hold buffers
# The shift stage runs first and pads the input ports' hold, which func setup repair would otherwise take
# out again as buffers that do not pay: in T15 the padding cost dmd_valid's path 2 ps of func setup.
if {$::env(SIGNOFF_MODE) eq "func"} {
  set hold_buffers [get_cells -quiet hold*]
  puts "$name: [llength $hold_buffers] hold buffers kept"
  if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
  }
}

# Pad the input ports' hold in shift
# Each minimum input delay is lowered by the ports' extra margin, so the repair below pads those paths
# alone by that much more.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set constraints $reports/${name}_constraints.sdc
  write_sdc -no_timestamp $constraints
  set lowered 0
  set file [open $constraints]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_input_delay\s+(-?[0-9.]+)\s+(.*-min.*)$} $line -> delay rest]} {
      eval "set_input_delay [expr {$delay - $eco_shift_port_hold_margin}] $rest"
      incr lowered
    }
  }
  close $file
  if {!$lowered} {
    error "$name: no minimum input delay to lower"
  }
  puts "$name: $lowered minimum input delays lowered by $eco_shift_port_hold_margin ps"
}

# Repair setup and hold, route and extract in rounds
set hold_margin [expr {$::env(SIGNOFF_MODE) eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]
repair_on_extraction $eco_setup_margin $hold_margin $route_iterations $route_seconds

# Mend the nets within the slew margin
# Fill goes in after this stage, and the decap cells under a net's wires add to its load: in run T19c a
# net that the rounds left at the kit's 320 ps limit ended past it. Here a net counts as a miss from the
# limit less the margin on.
if {$::env(SIGNOFF_MODE) eq "func"} {
  extract_layout_for_timing
  set_max_transition [expr {$kit_max_slew * (100 - $slew_margin) / 100.0}] [current_design]
  mend_limit_misses $name "limits less the margin"
}

# Report and save
extract_layout_for_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_limits.txt
write_summary $name $started
write_db $::env(FLOW_OUT)
