# Slice floorplan

source $::env(FLOW_COMMON)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lay the fixed core on the ASAP7 site grid
set site_width 0.054
set row_height 0.270
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($core_utilization - $utilization) > $utilization_tolerance} {
  error [format "floorplan: the cells fill %.1f%% of the core, against %.0f%% +/- %.0f" \
    [expr {100 * $core_utilization}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Place one macro by its lower left corner
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}
proc blocks_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin

# Place tracker in the south-east corner, pins facing west
set trackers [blocks_of $tracker_master]
set lines [blocks_of $line_master]
set histories [blocks_of $history_master]
if {[llength $trackers] != 1 || [llength $lines] != 2 || [llength $histories] != 1} {
  error "expected one tracker, two line and one history macro"
}
set tracker [lindex $trackers 0]
set tracker_master_height [microns [[$tracker getMaster] getHeight]]
set line_width [microns [[[lindex $lines 0] getMaster] getWidth]]
set line_x_east [expr {floor(($core_right - $line_width) / $site_width) * $site_width}]
place_block $tracker $line_x_east $core_bottom R0

# Place line macros above the tracker row, pins facing the centre
set line_y [snap [expr {$core_bottom + $tracker_master_height + $macro_halo_y}] $macro_grid_y]
place_block [lindex $lines 0] $core_left $line_y MY
place_block [lindex $lines 1] $line_x_east $line_y R0

# Place history against the south edge in the middle
set history [lindex $histories 0]
set history_width [microns [[$history getMaster] getWidth]]
set middle [expr {($core_left + $line_width + $line_x_east) / 2.0}]
set history_x [expr {round(($middle - $history_width / 2.0) / $site_width) * $site_width}]
place_block $history $history_x $core_bottom MY

# Check macro legality
check_macros $macro_grid_y

# Cut rows around macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Group ports by interface, west to east
proc port_names {pattern {low 0} {high 1000000}} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index] && ($index < $low || $index > $high)} {
      continue
    }
    lappend names $name
  }
  return [lsort -dictionary $names]
}
set half_line [expr {[llength [get_ports rd_data*]] / 2}]
set pin_groups [list \
  [port_names rd_data* 0 [expr {$half_line - 1}]] \
  [concat [port_names rd_next] [port_names rd_valid] [port_names rd_entry*] [port_names rd_dir*] [port_names rd_err]] \
  [port_names hint_*] \
  [port_names dmd_*] \
  [port_names snp_*] \
  [concat [port_names mclk] [port_names mrst_n] [port_names scan_*] [port_names wake] \
     [port_names cfg_*] [port_names tick] [port_names slice_event*]] \
  [port_names req_*] \
  [port_names rsp_*] \
  [port_names ret_*] \
  [port_names rd_data* $half_line]]
set pin_total 0
foreach group $pin_groups {
  incr pin_total [llength $group]
}
if {$pin_total != [llength [get_ports *]]} {
  error "pin groups hold $pin_total of [llength [get_ports *]] ports"
}

# Find the M5 tracks along the pin edge that the supply straps leave free
# The grid comes later; its M5 straps stand in pairs at a fixed pitch, each
# centred at its offset from the core edge, and a pin above a pair would
# have to step around it on the way in.
set strap_pair [expr {2 * [dict get $grid_strap_width M5] + [dict get $grid_strap_spacing M5]}]
set strap_clearance [expr {[dict get $grid_strap_spacing M5] + $pin_track_pitch / 2.0}]
set pair_start [expr {$core_left + [dict get $grid_strap_offset M5] - [dict get $grid_strap_width M5] / 2.0}]
set free_tracks {}
set first_track [expr {int(ceil(($core_left + $pin_edge_inset - $pin_track_offset) / $pin_track_pitch))}]
set last_track [expr {int(floor(($core_right - $pin_edge_inset - $pin_track_offset) / $pin_track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track} {
  set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
  set into_pitch [expr {fmod($x - $pair_start, $grid_strap_pitch)}]
  if {$into_pitch < 0} {
    set into_pitch [expr {$into_pitch + $grid_strap_pitch}]
  }
  if {$into_pitch > -$strap_clearance + $grid_strap_pitch || $into_pitch < $strap_pair + $strap_clearance} {
    continue
  }
  lappend free_tracks $x
}
if {[llength $free_tracks] < $pin_total} {
  error "[llength $free_tracks] free tracks for $pin_total pins"
}

# Spread the pins evenly over the whole edge in group order
set die_top $die_height
set pin_height 0.084
set index 0
foreach group $pin_groups {
  foreach name $group {
    set track [expr {int(($index + 0.5) * [llength $free_tracks] / $pin_total)}]
    place_pin -pin_name $name -layer $pin_layer -location [list [lindex $free_tracks $track] \
      [expr {$die_top - $pin_height / 2.0}]] -pin_size [list 0.024 $pin_height]
    incr index
  }
}
puts [format "Pins: %d over %.1f um of the %s edge, %d free tracks" $pin_total \
  [expr {[lindex $free_tracks end] - [lindex $free_tracks 0]}] $pin_edge [llength $free_tracks]]

# Find port registers
proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
set port_cells [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {mclk scan_en mrst_n}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load [net_loads $net] {
      if {[[$load getMaster] isSequential]} {
        dict set port_cells [$load getName] $load
      } elseif {[single_stage $load] && [output_net $load] ne "NULL"} {
        foreach next [net_loads [output_net $load]] {
          if {[[$next getMaster] isSequential]} {
            dict set port_cells [$load getName] $load
            dict set port_cells [$next getName] $next
          }
        }
      }
    }
  } else {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    if {[single_stage $driver] && [input_net $driver] ne "NULL"} {
      set source [net_driver [input_net $driver]]
      if {$source ne "" && [[$source getMaster] isSequential]} {
        dict set port_cells [$driver getName] $driver
        dict set port_cells [$source getName] $source
      }
    } elseif {[[$driver getMaster] isSequential]} {
      dict set port_cells [$driver getName] $driver
    }
  }
}

# Fence port registers in a band along the pin edge
# Scan flops are about a quarter larger than the plain flops counted here.
set band_area 0.0
dict for {name inst} $port_cells {
  set master [$inst getMaster]
  set band_area [expr {$band_area + 1.25 * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set band_height [snap [expr {$band_area / $port_band_density / $core_width}] $row_height]
set core_top [expr {$core_margin + $core_height}]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($core_top - $band_height) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region port_registers]
dict for {name inst} $port_cells {
  $group addInst $inst
}
puts [format "Port registers: %d cells in a band %.2f um deep" [dict size $port_cells] $band_height]

write_db $::env(FLOW_OUT)
