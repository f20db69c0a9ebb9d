# Slice trial views

# Load one corner
# Each corner's view is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output. The constraints come without set_driving_cell, which would
# count the clock port's driver into every arc.
source $::env(FLOW_COMMON)/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name phe_slice_$corner -cell_name phe_slice $views/phe_slice_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/phe_slice.lef
}
