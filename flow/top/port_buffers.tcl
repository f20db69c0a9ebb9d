# Top port buffers

# Find ports whose net meets a cell other than a buffer or inverter
proc bare_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {mclk rclk}} {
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

# Find the row place nearest a point
# Pins over the slices and on the notch edges have no row beside them, so
# their buffer goes to the closest row: the spine's first row under the north
# pins, the arm for the controller requests.
proc nearest_row_place {x y} {
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y [$row getName]]
    }
  }
  return $best
}

# Buffer every port that meets logic
# Sign-off wants a buffer at each port that switches. Each buffer stands at
# the row place nearest its pin; the names start with the stage's prefix.
proc buffer_ports {prefix} {
  set block [ord::get_db_block]
  set arm [$block findGroup arm]
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffers {}
  foreach bterm [bare_ports] {
    set net [$bterm getNet]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master "${prefix}_port_buffer_$index"]
    set inner_net [odb::dbNet_create $block "${prefix}_port_net_$index"]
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
    lassign [nearest_row_place $x $y] row_x row_y row_name
    $buffer setLocation $row_x $row_y
    $buffer setPlacementStatus PLACED
    if {[string match arm_* $row_name]} {
      $arm addInst $buffer
    }
    lappend buffers [$buffer getName]
  }
  global_connect
  return $buffers
}
