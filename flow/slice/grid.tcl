# Slice power grid

source $::env(FLOW_COMMON)/load.tcl
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps with supply pins on every M6 strap
# The M6 straps carry the supply pins over the whole slice, so the top's M7
# straps can reach them anywhere above it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $grid_strap_width $layer] \
    -spacing [dict get $grid_strap_spacing $layer] -pitch $grid_strap_pitch \
    -offset [dict get $grid_strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cover the tracker macro with dense M5 straps
# Its supply bars are thin M4, so the drop sits in the bar and in the M4 to
# M5 cuts; close straps shorten the bar and multiply the cuts.
set halo [lrepeat 4 $macro_grid_halo]
define_pdn_grid -name tracker -voltage_domains CORE -macro -cells [list $tracker_master] -halo $halo
add_pdn_stripe -grid tracker -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $tracker_strap_pitch -offset 0.3
add_pdn_connect -grid tracker -layers {M4 M5}
add_pdn_connect -grid tracker -layers {M5 M6}

# Cover the line and history macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $line_master $history_master] -halo $halo
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Check every supply pin
check_supplies

write_db $::env(FLOW_OUT)
