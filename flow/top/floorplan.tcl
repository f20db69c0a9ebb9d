# Top floorplan

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the slices by master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "phe_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    dict set slices $number $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, expected 8"
}
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Round to the grids
# Positions are rounded down, so that no channel grows past its width.
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Derive the columns and bands
# The north row is flush with the die's north edge, so no strip there invites wires that cannot leave it;
# the spine takes what the die grid adds.
set column_x {0.0}
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $column_x end]
  lappend column_x [snap_down [expr {$previous + $slice_width + $channel}] $column_grid]
}
set die_width [snap_up [expr {[lindex $column_x 3] + $slice_width}] $die_grid]
set lower_y 0.0
set upper_y [snap_down [expr {$lower_y + $slice_height + $channel}] $height_grid]
set spine_y0 [expr {$upper_y + $slice_height}]
set die_height [snap_up [expr {$spine_y0 + $spine_height + $slice_height}] $die_grid]
set north_y [expr {$die_height - $slice_height}]
set spine_y1 $north_y
set arm_x0 [expr {[lindex $column_x 1] + $slice_width}]
set arm_x1 [snap_up [expr {$arm_x0 + $arm_width}] $column_grid]

puts [format "floorplan: slice %.3f x %.3f um, channel %.2f, spine %.2f, arm %.2f" \
  $slice_width $slice_height $channel $spine_height $arm_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
puts [format "floorplan: columns at x %.3f %.3f %.3f %.3f" {*}$column_x]
puts [format "floorplan: south-west rows at y %.3f and %.3f, spine y %.3f to %.3f, north row at y %.3f" \
  $lower_y $upper_y $spine_y0 $spine_y1 $north_y]
puts [format "floorplan: arm x %.3f to %.3f, notch x %.3f to %.3f and y 0 to %.3f" \
  $arm_x0 $arm_x1 $arm_x1 $die_width $spine_y0]

# Make the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices
# The north row is mirrored so that its pin edge faces south onto the spine; the south-west block keeps
# its pins facing north.
set slice_places {
  0 {0 north MX} 1 {1 north MX} 2 {2 north MX} 3 {3 north MX}
  4 {0 upper R0} 5 {1 upper R0} 6 {0 lower R0} 7 {1 lower R0}
}
dict for {number place} $slice_places {
  lassign $place column band orientation
  set y [dict get [dict create north $north_y upper $upper_y lower $lower_y] $band]
  set inst [dict get $slices $number]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: slice %d %s at %.3f %.3f %s" $number [$inst getName] [lindex $column_x $column] $y $orientation]
}

# Keep rows to the spine and the arm
# Channels and the notch get no rows, so only wires and supply run there.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
proc make_rows {name x0 y0 x1 y1} {
  global block site dbu row_height site_width
  set first [snap_up $y0 $row_height]
  set count [expr {int(floor(($y1 - $first) / $row_height + 1e-9))}]
  set left [snap_up $x0 $site_width]
  set sites [expr {int(floor(($x1 - $left) / $site_width + 1e-9))}]
  for {set row 0} {$row < $count} {incr row} {
    set y [expr {$first + $row * $row_height}]
    set orientation [expr {(round($y / $row_height) % 2) ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_$row $site [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
      $orientation HORIZONTAL $sites [expr {round($site_width * $dbu)}]
  }
  puts "floorplan: $count rows of $sites sites in the $name"
}
make_rows spine 0 [expr {$spine_y0 + $row_halo}] $die_width [expr {$spine_y1 - $row_halo}]
make_rows arm [expr {$arm_x0 + $row_halo}] $row_halo [expr {$arm_x1 - $row_halo}] [expr {$spine_y0 + $row_halo}]

# Block placement in the channels and the notch
set channels {}
foreach column {1 2 3} {
  set x0 [expr {[lindex $column_x [expr {$column - 1}]] + $slice_width}]
  lappend channels [list $x0 $north_y [lindex $column_x $column] $die_height]
}
lappend channels [list [expr {[lindex $column_x 0] + $slice_width}] 0 [lindex $column_x 1] $spine_y0]
lappend channels [list 0 [expr {$lower_y + $slice_height}] $arm_x0 $upper_y]
foreach box $channels {
  create_blockage -region $box
  puts "floorplan: channel [format {%.3f %.3f %.3f %.3f} {*}$box] width [format %.3f [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]]"
}
set notch [list $arm_x1 0 $die_width $spine_y0]
create_blockage -region $notch

# Keep every layer out of the notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Supply grid
source $::env(FLOW_DIR)/pdn.tcl

# Order a group of ports by lane
# Lane buses are cut into eight equal parts, so each lane's bits and its valid and ready stay together.
proc ports_by_lane {buses} {
  global block
  set keyed {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set base $name
      set index 0
      regexp {^(\w+)\[(\d+)\]$} $name -> base index
      if {$base eq $bus} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port $bus"
    }
    set width [llength $bits]
    foreach bit $bits {
      lassign $bit index name
      set lane [expr {$width >= 8 ? ($index * 8) / $width : 0}]
      lappend keyed [list $lane $bus $index $name]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 2 $keyed]] { lindex $entry 3 }
}

# Spread ports along one edge
# Pins go on every second track of the layer between from and to, skipping the supply straps there.
proc spread_pins {names layer side from to edge} {
  global tech block dbu pin_length notch_pin_gap pin_strap_reach
  set layer_object [$tech findLayer $layer]
  set width [expr {[$layer_object getWidth] / double($dbu)}]
  set clearance [expr {4 * [$layer_object getPitch] / double($dbu)}]
  set vertical [expr {$side in {north up}}]
  switch $side {
    north { set across [list [expr {$edge - $pin_length}] $edge] }
    up    { set across [list [expr {$edge + $notch_pin_gap}] [expr {$edge + $notch_pin_gap + $pin_length}]] }
    left  { set across [list [expr {$edge - $notch_pin_gap - $pin_length}] [expr {$edge - $notch_pin_gap}]] }
  }

  # Collect the straps that cross the pin band or the first stretch of its wires
  # The mesh's M7 straps stop about 2 um short of the north edge, yet a pin beside one of them leaves a wire
  # that must step off its track past the strap's end, inside the slice's M6 obstruction.
  switch $side {
    north { set reach [list [expr {[lindex $across 0] - $pin_strap_reach}] [lindex $across 1]] }
    up    { set reach [list [lindex $across 0] [expr {[lindex $across 1] + $pin_strap_reach}]] }
    left  { set reach [list [expr {[lindex $across 0] - $pin_strap_reach}] [lindex $across 1]] }
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer_object} continue
        set box_along [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
        set box_across [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        if {[lindex $box_across 1] / double($dbu) < [lindex $reach 0]} continue
        if {[lindex $box_across 0] / double($dbu) > [lindex $reach 1]} continue
        lappend straps [lmap value $box_along { expr {$value / double($dbu)} }]
      }
    }
  }

  # Find the free tracks
  set grid [$block findTrackGrid $layer_object]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  set skip 0
  foreach track $tracks {
    set along [expr {$track / double($dbu)}]
    if {$along < $from || $along > $to} continue
    if {[incr skip] % 2} continue
    set free 1
    foreach strap $straps {
      if {$along > [lindex $strap 0] - $clearance && $along < [lindex $strap 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $along
    }
  }
  if {[llength $slots] < [llength $names]} {
    error "floorplan: [llength $names] pins need more than the [llength $slots] free tracks on $layer from $from to $to"
  }

  # Place the pins evenly over the free tracks
  set count [llength $names]
  set centre [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
  set index 0
  foreach name $names {
    set along [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    if {$vertical} {
      place_pin -pin_name $name -layer $layer -location [list $along $centre] -pin_size [list $width $pin_length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $centre $along] -pin_size [list $pin_length $width]
    }
    incr index
  }
  puts [format "floorplan: %d pins on %s, %s edge at %.3f, from %.3f to %.3f, %d free tracks" \
    $count $layer $side $edge $from $to [llength $slots]]
}

# Pins on the north edge over the whole north row
# Only M7 may cross a slice, so these pins drop to the spine on M7. Held over slices 1 and 2, the 924 pins
# came down into 250 um of the spine, and the lane queues and steering packed under them were more than
# the router could part. They now take the whole width of the north row, lane by lane from west to east,
# so each lane's queue sits under its own pins, with the clock, reset and test pins in the middle.
set north_x0 [lindex $column_x 0]
set north_x1 [expr {[lindex $column_x 3] + $slice_width}]
set lane_ports [ports_by_lane {hint_valid hint_ready hint_flit snp_valid snp_ready snp_addr snp_wb}]
set half [expr {[llength $lane_ports] / 2}]
set north_ports [concat [lrange $lane_ports 0 [expr {$half - 1}]] {mclk mrst_n scan_en scan_mode} \
  [lrange $lane_ports $half end]]
spread_pins $north_ports $north_pin_layer north $north_x0 $north_x1 $die_height

# Pins on the notch edges
set read_ports [ports_by_lane {mc_rd_valid mc_rd_tag mc_rd_dir mc_rd_err mc_rd_data}]
spread_pins $read_ports $read_pin_layer up [expr {$arm_x1 + $channel}] [expr {$die_width - $channel}] $spine_y0
set request_ports [ports_by_lane {mc_req_valid mc_req_addr mc_req_tag mc_req_credit}]
spread_pins $request_ports $request_pin_layer left $channel [expr {$spine_y0 - $channel}] $arm_x1

# Pins on the east and west edges of the spine
set east_ports [ports_by_lane {dmd_valid dmd_ready dmd_addr dmd_id dmd_rsp_valid dmd_rsp_hit dmd_rsp_id}]
set return_ports [ports_by_lane {ret_valid ret_ready ret_lane ret_id ret_last ret_requester ret_stream ret_dir ret_err ret_stale ret_data}]
set west_ports [concat {rclk rrst_n} [ports_by_lane {reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata scan_in scan_out}]]
set spine_range "[expr {$spine_y0 + 1}]-[expr {$spine_y1 - 1}]"
set_io_pin_constraint -region right:$spine_range -pin_names [concat $east_ports $return_ports]
set_io_pin_constraint -region left:$spine_range -pin_names $west_ports
place_pins -hor_layers $edge_pin_layers -ver_layers $north_pin_layer -min_distance 1 -min_distance_in_tracks

# Report what is left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
puts "floorplan: [llength [$block getBTerms]] ports, $unplaced unplaced"
if {$unplaced} {
  error "floorplan: $unplaced ports have no pin"
}

write_db $::env(FLOW_OUT)
