# Slice detailed placement

source [file join [file dirname [info script]] corners.tcl]

# Find ports that need a buffer
# An input needs one unless its net meets one buffer alone. Every output needs
# one of the output size, which alone drives the port's net.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "mclk"} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {$masters ne [list $::output_port_buffer]} {
        lappend found $bterm
      }
      continue
    }
    if {[llength $masters] != 1 || ![regexp {^BUF} [lindex $masters 0]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Buffer the ports
# Sign-off wants a buffer at each port, and the top's wires load every
# output. Each new buffer joins the port-register band at the pin edge and,
# once legal, is kept from later repairs, which would otherwise remove it or
# merge it into the logic behind.
set block [ord::get_db_block]
set band [$block findGroup port_registers]
set buffered 0
set port_buffers {}
foreach bterm [unbuffered_ports] {
  set net [$bterm getNet]
  set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_port_buffer : $port_buffer}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "port_buffer_$buffered"]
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

# Hold the port nets, so that later repairs hang no logic on them
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne "mclk"} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
improve_placement
check_placement -verbose
check_macros $macro_grid_y

# Report and save
estimate_parasitics -placement
write_summary detail_place
write_db $::env(FLOW_OUT)
