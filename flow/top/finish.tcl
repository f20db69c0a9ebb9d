# Top finishing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set final $::env(FLOW_FINAL)
set name $::env(FLOW_STAGE_NAME)
file mkdir $final

# Plain fillers in place of the decap cells under the wires of nets near the slew limit
# The fill stage listed them (scripts/decap_clearance.py); the rest of the decap cells stay.
set cleared 0
set listed [open $::env(FLOW_DECAP_CLEARED)]
while {[gets $listed inst_name] >= 0} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match DECAP* [[$inst getMaster] getName]]} {
    error "finish: $inst_name is not a decap cell of the filled layout"
  }
  odb::dbInst_destroy $inst
  incr cleared
}
close $listed
puts "finish: $cleared decap cells under the wires of nets near the slew limit gave way to fillers"
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Check routing
detailed_route -check_only -output_drc $reports/${name}_drc.rpt

# Check port buffers
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {mclk rclk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      error "finish: port [$bterm getName] meets [[$iterm getInst] getName] with no buffer between"
    }
  }
}

# Write database, layout and netlist before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)
write_def $final/$::env(FLOW_TOP).def
write_verilog -remove_cells [list TAPCELL_* FILLER* DECAP*] $final/$::env(FLOW_TOP).v
write_sdc $final/$::env(FLOW_TOP).sdc

# Extract and time at both corners
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_layout
write_spef $final/$::env(FLOW_TOP).spef
read_spef -corner slow $final/$::env(FLOW_TOP).spef
read_spef -corner fast $final/$::env(FLOW_TOP).spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/${name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.txt
report_clock_skew -digits 1 > $reports/${name}_skew.txt
write_summary $name $started
