# Top fill

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set name $::env(FLOW_STAGE_NAME)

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
# not see. Every pin over 90% of the slow corner's 320 ps limit names its net, and the finishing stage puts
# plain fillers in place of the decap cells under those nets' wires (scripts/decap_clearance.py).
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
