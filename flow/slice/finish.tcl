# Slice finishing

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $::env(FLOW_BUILD)/reports
set final $::env(FLOW_FINAL)
file mkdir $final

# Fill every row gap
# Plain fillers only: decap cells placed after routing can come too close to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Check routing and antennas
detailed_route -check_only -output_drc $reports/final_drc.rpt
set antenna_count [check_antennas -report_file $reports/final_antenna.txt]
puts "Antenna violations: $antenna_count (the kit states no antenna rules)"

# Check port buffers
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "mclk"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[$bterm getIoType] eq "OUTPUT" && $masters ne [list $output_port_buffer]} {
    error "output [$bterm getName] is not driven by one $output_port_buffer alone: $masters"
  }
  foreach master $masters {
    if {![regexp {^(BUF|INV)} $master]} {
      error "port [$bterm getName] meets $master with no buffer between"
    }
  }
}

# Write database, layout and netlist before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)
write_def $final/$::env(FLOW_TOP).def
write_verilog -remove_cells [list TAPCELL_* FILLER*] $final/$::env(FLOW_TOP).v
write_sdc $final/$::env(FLOW_TOP).sdc

# Extract and time at both corners
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_layout
write_spef $final/$::env(FLOW_TOP).spef
read_spef $final/$::env(FLOW_TOP).spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
write_summary finish
