# Slice detailed placement

source [file join [file dirname [info script]] corners.tcl]

# Find ports whose net meets a cell other than a buffer or inverter
proc bare_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "mclk"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Buffer every port that meets logic
# Sign-off wants a buffer at each port. Each new buffer joins the port-register
# band at the pin edge and, once legal, is kept from later repairs, which
# would otherwise remove it or merge it into the logic behind.
set block [ord::get_db_block]
set band [$block findGroup port_registers]
set buffered 0
set port_buffers {}
foreach bterm [bare_ports] {
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "port_buffer_$buffered"]
  set inner_net [odb::dbNet_create $block "port_net_$buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  $band addInst $buffer
  lappend port_buffers [$buffer getName]
  incr buffered
}
global_connect
puts "Ports buffered: $buffered"

# Legalize and improve for wire length and timing
estimate_parasitics -placement
detailed_placement
set_dont_touch [get_cells $port_buffers]
improve_placement
check_placement -verbose
check_macros $macro_grid_y

# Report and save
estimate_parasitics -placement
write_summary detail_place
write_db $::env(FLOW_OUT)
