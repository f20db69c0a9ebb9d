# Top hand-off views

# Load one corner
# Each corner's view is written in a session of its own, with that corner's cells and slice view alone,
# because with several corners loaded every view takes the slow corner's clock-to-output. The
# constraints come without set_driving_cell, which would count the clock port's driver into every arc.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_spef $::env(FLOW_FINAL)/$::env(FLOW_TOP).spef

# Write the timing view
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) \
  $views/$::env(FLOW_TOP)_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP)_abstract.lef
}
