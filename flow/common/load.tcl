# Design loading

# Read libraries
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Read design
if {[string match *.odb $::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $::env(FLOW_TOP)
}

# Read constraints and wire values
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Read settings and checks
source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] checks.tcl]

# Set routing layers once tracks exist
proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}
