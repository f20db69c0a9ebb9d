# Top detailed placement

source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set dbu [$block getDbUnitsPerMicron]

# Buffer every port that meets logic
source $::env(FLOW_DIR)/port_buffers.tcl
set port_buffers [buffer_ports detail]
puts "detail_place: [llength $port_buffers] ports buffered"

# Legalize and improve for wire length and timing
estimate_parasitics -placement
detailed_placement
set_dont_touch [get_cells $port_buffers]
improve_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
write_summary detail_place $started
write_db $::env(FLOW_OUT)
