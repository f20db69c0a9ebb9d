# Slice typical view from its final layout

# The view is written in a session of its own, from the final layout and its
# parasitics, with the constraints that the slice's other views were written
# from, so that it matches them.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/load.tcl
read_spef $::env(SLICE_SPEF)
write_timing_model -library_name phe_slice_typical -cell_name phe_slice $::env(VIEW_DIR)/phe_slice_typical.lib
