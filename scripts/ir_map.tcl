# Static IR drop of one level

# Read the routed design
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set scale $::env(IR_SCALE)
set out $::env(IR_OUT)
set level $::env(IR_LEVEL)
file mkdir $out
set figures [open $out/$level.figures w]
puts $figures "level $level"
puts $figures "scale $scale"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $figures [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Find an instance's power at full load
# Memory macros take their Liberty power plus the specification's estimate, as sign-off's power
# counts them, and each slice in the top takes its measured power, set by name.
set added_mw [dict create {*}$::env(IR_MACRO_MW)]
set fixed_mw [dict create]
proc added_watts {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::added_mw $master]} {
    return [expr {[dict get $::added_mw $master] * 1e-3}]
  }
  return 0.0
}
proc instance_watts {inst} {
  if {[dict exists $::fixed_mw [$inst getName]]} {
    return [expr {[dict get $::fixed_mw [$inst getName]] * 1e-3}]
  }
  if {[[$inst getMaster] isBlock] && ![dict exists $::added_mw [[$inst getMaster] getName]]} {
    error "macro [$inst getName] has no power"
  }
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $::scene] 3]
  return [expr {$watts + [added_watts $inst]}]
}

# Split the power into cells, macros' Liberty power and estimates
proc power_split {} {
  set cells 0.0
  set liberty 0.0
  set added 0.0
  foreach inst [$::block getInsts] {
    set watts [instance_watts $inst]
    if {[[$inst getMaster] isBlock]} {
      set liberty [expr {$liberty + $watts - [added_watts $inst]}]
      set added [expr {$added + [added_watts $inst]}]
    } else {
      set cells [expr {$cells + $watts}]
    }
  }
  return [list $cells $liberty $added]
}

if {$level eq "slice"} {

  # Measure each slice's full load
  set worst ""
  set worst_watts 0.0
  foreach saif [lsort [glob -nocomplain $::env(IR_ACTIVITY)/u_slice_*.saif]] {
    set instance [file rootname [file tail $saif]]
    puts "Power of $instance at full load"
    read_saif -scope $instance $saif
    lassign [power_split] cells liberty added
    puts $figures [format "slice_power %s %.6f %.6f %.6f" $instance [expr {$cells * 1e3}] [expr {$liberty * 1e3}] \
      [expr {$added * 1e3}]]
    if {$cells + $liberty + $added > $worst_watts} {
      set worst $instance
      set worst_watts [expr {$cells + $liberty + $added}]
    }
  }
  if {$worst eq ""} {
    error "no slice activity in $::env(IR_ACTIVITY)"
  }

  # Load the slice with the highest power
  puts "Loading the grid with the activity of $worst"
  read_saif -scope $worst $::env(IR_ACTIVITY)/$worst.saif
  puts $figures "analysed_activity $worst"

} else {

  # Read the top's own full-load activity
  read_saif -scope phe_top $::env(IR_ACTIVITY)/phe_top.saif

  # Read the slices' power from their own run
  set slice_mw [dict create]
  set lines [split [string trim [read [open $::env(IR_SLICE_FIGURES)]]] "\n"]
  foreach line $lines {
    if {[lindex $line 0] eq "slice_power"} {
      dict set slice_mw [lindex $line 1] [expr {[lindex $line 2] + [lindex $line 3] + [lindex $line 4]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $figures [format "block %s %.4f %.4f %.4f %.4f %s" [$inst getName] [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
      if {![dict exists $slice_mw [$inst getName]]} {
        error "no full-load power for [$inst getName]"
      }
      dict set fixed_mw [$inst getName] [dict get $slice_mw [$inst getName]]
    }
  }
}

# Set every instance's power at the scaled load
puts "Setting instance power at $scale times full load"
set cells 0.0
set macros 0.0
set powered 0
foreach inst [$block getInsts] {
  set watts [expr {[instance_watts $inst] * $scale}]
  if {$watts <= 0} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr powered
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $watts}]
  } else {
    set cells [expr {$cells + $watts}]
  }
}
puts $figures [format "powered_instances %d" $powered]
puts $figures [format "scaled_power %.6f %.6f" [expr {$cells * 1e3}] [expr {$macros * 1e3}]]

# Find the highest layer of each supply net
proc top_layer {net} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} {
        set best $layer
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} {
          set best $layer
        }
      }
    }
  }
  return $best
}

set supply [dict create VDD $::env(IR_VDD) VSS 0.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set volts [dict get $supply $net_name]
  set sources [open $out/$level.$net_name.sources w]
  set count 0

  if {$level eq "slice"} {

    # Feed the slice at its pins
    # The parent's straps cross each pin at a fixed pitch, so a source sits on the pin at that pitch.
    set pitch $::env(IR_FEED_PITCH)
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x0 [expr {[$box xMin] / $dbu}]
          set x1 [expr {[$box xMax] / $dbu}]
          set y0 [expr {[$box yMin] / $dbu}]
          set y1 [expr {[$box yMax] / $dbu}]
          set size [expr {min($x1 - $x0, $y1 - $y0)}]
          if {$x1 - $x0 >= $y1 - $y0} {
            set y [expr {($y0 + $y1) / 2}]
            for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
              puts $sources [format "%.4f, %.4f, %.4f, %.4f" $x $y $size $volts]
              incr count
            }
          } else {
            set x [expr {($x0 + $x1) / 2}]
            for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
              puts $sources [format "%.4f, %.4f, %.4f, %.4f" $x $y $size $volts]
              incr count
            }
          }
        }
      }
    }

  } else {

    # Feed the top from bumps over the L
    # Bump sites alternate between VDD and VSS like a checkerboard, and a site whose centre falls in a
    # blockage of the top supply layer (the notch) has no bump.
    set layer [top_layer $net]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $figures [format "blocked %s %.4f %.4f %.4f %.4f" $net_name [expr {[$box xMin] / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
    set pitch $::env(IR_BUMP_PITCH)
    set size $::env(IR_BUMP_SIZE)
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    for {set column 0} {($column + 0.5) * $pitch * $dbu < [$die xMax]} {incr column} {
      for {set row 0} {($row + 0.5) * $pitch * $dbu < [$die yMax]} {incr row} {
        if {($column + $row) % 2 != $parity} {
          continue
        }
        set x [expr {[$die xMin] / $dbu + ($column + 0.5) * $pitch}]
        set y [expr {[$die yMin] / $dbu + ($row + 0.5) * $pitch}]
        set inside_notch 0
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$x * $dbu >= $bx0 && $x * $dbu <= $bx1 && $y * $dbu >= $by0 && $y * $dbu <= $by1} {
            set inside_notch 1
          }
        }
        if {$inside_notch} {
          continue
        }
        puts $sources [format "%.4f, %.4f, %.4f, %.4f" $x $y $size $volts]
        incr count
      }
    }
    puts $figures "source_layer $net_name [$layer getName]"
  }

  close $sources
  puts $figures "sources $net_name $count"
  if {$count == 0} {
    close $figures
    error "no sources for $net_name"
  }

  # Solve the rail
  puts "Analysing $net_name of $level from $count sources"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out/$level.$net_name.sources \
    -voltage_file $out/$level.$net_name.voltage.csv -error_file $out/$level.$net_name.errors
}

puts $figures "complete"
close $figures
