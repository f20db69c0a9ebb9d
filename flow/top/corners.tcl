# Top loading at two corners

# Read both corners' libraries
# The slice views of each corner come with that corner's cells.
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Read design, constraints, settings and wire values
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
source $::env(FLOW_DIR)/summary.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is that of the low layers; the
# tree's long wires run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Keep a free site beside every cell
# Each stage that legalizes cells sets the padding again.
set_placement_padding -global -left $cell_padding -right $cell_padding
