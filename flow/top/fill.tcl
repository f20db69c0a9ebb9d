# Top mesh and fill
#
# Adds M8 and M9 straps to the supply mesh on the routed layout, fills every row gap after the last repair,
# decap cells first, and lists the nets that
# come near the slew limit with them in. The finishing stage puts plain fillers in place of the decap cells
# under those nets' wires (scripts/decap_clearance.py).

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set name $::env(FLOW_STAGE_NAME)

# Denser supply mesh on M8 and M9
# Sign-off's IR run on T16's layout (run R3) read 2.15% of drop on VDD and 1.80% on VSS against 1.8%, at
# the slices' centre terminals, with the largest currents in the M8 and M9 mesh (a strap of each net every
# 10.8 um). Those layers carry no signal, so a strap of the other net goes 2.7 um beside every strap, for a
# strap of each net every 5.4 um, with the same via arrays at every crossing of one net's straps on M7 to
# M9. Drawn by the floorplan's grid, the denser mesh moved the placer's result and cost 230 ps of setup at
# global route, so it is drawn here on the routed layout, where no signal runs on M8 or M9.
set die [$block getDieArea]
set mesh_shift [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
proc mesh_straps {net layer} {
  set straps {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}
proc mesh_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set mesh_blocked {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] in {M8 M9}} {
    lappend mesh_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set mesh_other {VDD VSS VSS VDD}
set mesh_new [dict create]
set mesh_added 0
foreach {layer dx dy} [list M8 0 $mesh_shift M9 $mesh_shift 0] {
  foreach {net other} $mesh_other {
    set swire [lindex [[$block findNet $other] getSWires] 0]
    foreach strap [mesh_straps $net $layer] {
      lassign $strap x0 y0 x1 y1
      set copy [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
      lassign $copy cx0 cy0 cx1 cy1
      if {$cx1 > [$die xMax] || $cy1 > [$die yMax]} continue
      set clear 1
      foreach blocked $mesh_blocked { if {[mesh_overlap $copy $blocked]} { set clear 0 } }
      foreach existing [concat [mesh_straps VDD $layer] [mesh_straps VSS $layer]] {
        if {[mesh_overlap $copy $existing]} { set clear 0 }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $cx0 $cy0 $cx1 $cy1 STRIPE
      dict lappend mesh_new $other,$layer $copy
      incr mesh_added
    }
  }
}
# Via arrays where a new strap crosses one of its net's straps on the layer below or above
proc mesh_vias {net lower upper via_name fresh} {
  set via [$::block findVia $via_name]
  if {$via eq "NULL"} { error "fill: the grid has no via $via_name" }
  set swire [lindex [[$::block findNet $net] getSWires] 0]
  set count 0
  foreach low [mesh_straps $net $lower] {
    foreach high [mesh_straps $net $upper] {
      if {$low ni $fresh && $high ni $fresh} continue
      if {![mesh_overlap $low $high]} continue
      lassign $low lx0 ly0 lx1 ly1
      lassign $high hx0 hy0 hx1 hy1
      set x0 [expr {max($lx0, $hx0)}]
      set y0 [expr {max($ly0, $hy0)}]
      set x1 [expr {min($lx1, $hx1)}]
      set y1 [expr {min($ly1, $hy1)}]
      # Only a whole crossing takes the grid's via array
      if {$x1 - $x0 != min($lx1 - $lx0, $hx1 - $hx0) || $y1 - $y0 != min($ly1 - $ly0, $hy1 - $hy0)} continue
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr count
    }
  }
  return $count
}
set mesh_via_count 0
foreach net {VDD VSS} {
  set fresh {}
  foreach layer {M8 M9} { if {[dict exists $mesh_new $net,$layer]} { set fresh [concat $fresh [dict get $mesh_new $net,$layer]] } }
  incr mesh_via_count [mesh_vias $net M7 M8 via7_8_544_1600_14_5_114_114 $fresh]
  incr mesh_via_count [mesh_vias $net M8 M9 via8_9_1600_1600_14_14_114_114 $fresh]
}
puts "fill: $mesh_added straps and $mesh_via_count via arrays added to the M8 and M9 mesh"

# Fill every row gap, widest cells first
# The top's cells take about 15% of its rows. Filled with the kit's one- and two-site fillers alone, the
# gaps took 2.18 million instances, two thirds of the routed database, which sign-off then loads in
# every session. Decap cells, up to 22 sites wide, fill the same gaps with about 0.3 million.
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
# Decap cells carry metal 1 inside, which cells placed after routing can bring too close to a wire,
# so the router's check runs on them; a decap cell near any marker gives way to plain fillers.
filler_placement [concat $decap_cells $filler_cells]
detailed_route -check_only -output_drc $reports/${name}_decap_drc.rpt
set dbu [$block getDbUnitsPerMicron]
set markers {}
set report [open $reports/${name}_decap_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
    lappend markers [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  } elseif {[regexp {bbox} $line]} {
    error "fill: unread line in the router's check: $line"
  }
}
close $report
# Markers in 2 um bins, and each decap cell tested against the bins it overlaps, 0.1 um around
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach marker $markers {
  lassign $marker x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend bins $bx,$by $marker }
  }
}
set margin [expr {round(0.1 * $dbu)}]
set cleared 0
set decaps 0
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} continue
  incr decaps
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set near 0
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$near} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$near} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach marker [dict get $bins $bx,$by] {
        lassign $marker mx1 my1 mx2 my2
        if {$mx1 <= $x2 && $mx2 >= $x1 && $my1 <= $y2 && $my2 >= $y1} { set near 1; break }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "fill: [llength $markers] markers with the decap cells in; $cleared of $decaps decap cells gave way to fillers"
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $::env(FLOW_OUT)
write_def $reports/${name}.def

# Nets near the slew limit with the decap cells in
# A signal wire on metal 1 or 2 over a decap cell couples to the cell's metal 1, which the repair stages did
# not see. Every pin over 90% of the slow corner's 320 ps limit names its net.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_layout
write_spef $reports/${name}.spef
read_spef -corner slow $reports/${name}.spef
read_spef -corner fast $reports/${name}.spef
set_max_transition 288 [current_design]
report_check_types -max_slew -violators > $reports/${name}_near_slew_limit.txt
set crowded [dict create]
set report [open $reports/${name}_near_slew_limit.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    # Bus bits: the brackets are not a pattern
    set pattern [string map {[ \\[ ] \\]} $pin_name]
    if {[string first / $pin_name] < 0} {
      # A port: its net takes its name
      dict set crowded [get_full_name [get_ports $pattern]] 1
      continue
    }
    set net [get_nets -of_objects [get_pins $pattern]]
    if {$net eq ""} {
      error "fill: no net at $pin_name"
    }
    dict set crowded [get_full_name $net] 1
  } elseif {[regexp {VIOLATED} $line]} {
    error "fill: unread line in the slew report: $line"
  }
}
close $report
set nets [open $reports/${name}_near_slew_limit_nets.txt w]
foreach net [dict keys $crowded] { puts $nets $net }
close $nets
puts "fill: [dict size $crowded] nets near the slew limit"
write_summary $name $started
