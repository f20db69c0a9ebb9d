# Slice loading at two corners

# Read both corners' libraries
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Read design, constraints and settings
source $::env(FLOW_COMMON)/load.tcl
source [file join [file dirname [info script]] summary.tcl]
