# Slice detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $::env(FLOW_BUILD)/reports

# Route within a time bound
detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
  -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing.
# Mend the slew and capacitance misses on the extraction
# Each net that misses a limit less the margin on the extraction is repaired alone, with every other net
# held, and routed again. The scan enable is held constant by the mode, so no slew reaches its tree in
# timing, and the repairs before this one never saw it: sign-off, which drives every port, read nine pins
# of run S15's scan_en tree at up to 335 ps against the kit's 320 ps limit, behind one INVx1 with eight
# loads. Here the scan enable switches while the misses are sought and repaired.
set block [ord::get_db_block]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
extract_layout_for_timing
set_max_transition [expr {$kit_max_slew * (100 - $slew_margin) / 100.0}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/route_limit_pins.txt
set open_nets [dict create]
set file [open $reports/route_limit_pins.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      dict set open_nets [[$bterm getNet] getName] 1
    } else {
      dict set open_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
}
close $file
puts "route: [dict size $open_nets] nets miss a slew or capacitance limit less the margin"
if {[dict size $open_nets]} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
    lappend held_nets [$net getName]
  }
  set_dont_touch $held_nets
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
  unset_dont_touch $held_nets
  detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
    -output_drc $reports/route_limits_drc.rpt -verbose 1
  extract_layout_for_timing
  puts "route: [sta::max_slew_violation_count] slew misses against the limit less the margin after the repair"
}
set shift [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
set_case_analysis $shift [get_ports scan_en]

set antenna_count [check_antennas -report_file $reports/antenna.txt]
puts "Antenna violations: $antenna_count (the kit states no antenna rules)"

# Report and save
estimate_parasitics -global_routing
write_summary route
write_db $::env(FLOW_OUT)
