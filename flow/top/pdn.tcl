# Top supply grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set strap sizes
# M8 and M9 carry the mesh under the bumps; M7 reaches the slices' M6 pins and the spine's own grid.
# With a strap of each net every 10.8 um on M8 and M9, sign-off read 2.15% of drop on VDD and 1.80% on
# VSS against 1.8% (run R3), most of it in that mesh, so each net has a strap every 5.4 um there.
set rail_pitch [expr {2 * 0.27}]
set mesh_width 1.6
set mesh_pitch 5.4
set reach_width 0.544
set reach_pitch 10.8

# Build the top grid
# The notch has routing blockages on every layer, which cut every strap there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# The grid builder ends each strap at its last via to the layer above, so M7 straps, on the layer that the
# top's signals cross the slices on, would end wherever the M8 pitch puts the last M8 strap (up to 2.7 um
# further north with a strap every 5.4 um). Run up to the die's edges, they no longer change with M8.
add_pdn_stripe -grid top -layer M7 -width $reach_width -pitch $reach_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias
# Stock via arrays above M6 break the cut spacing rules, so each joint gets a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells phe_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Clip supply shapes to the die
# The grid builder draws the vertical M9 straps a few nanometres past the die's north edge, which the router
# refuses, so every strap is cut back to the die.
set die [[ord::get_db_block] getDieArea]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {[list $x0 $y0 $x1 $y1] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
    }
  }
}

# Clip supply pins to the die
# The grid's pin shapes keep the straps' first length, past the die, and the router then finds no metal
# under the part outside (91 markers, "port not drawn"), so each pin shape is cut back as its strap was.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set clipped 0
    foreach box [$bpin getBoxes] {
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {[list $x0 $y0 $x1 $y1] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set clipped 1
      }
      lappend shapes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
    }
    if {!$clipped} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}
