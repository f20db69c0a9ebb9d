# Slice clock tree

source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is that of the low layers; the
# tree's long wires run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Take the macro clock pins off their net
# The tree builder would put the macros on a tree of their own and clock them
# well ahead of the registers that read and write them. They join a leaf of
# the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_nets {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
    lappend clock_nets [get_full_name [get_nets -of_objects $pin]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off: [llength $macro_clocks]"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones
report_cts -out_file $reports/cts.txt

# Find clock gates that drive registers straight
proc gates_without_tree {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] drives nothing"
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] ||
          ([$master isSequential] && ![string match ICG* [$master getName]]))} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Give every gated clock a tree
# The tree builder leaves a gate with up to about 50 registers driving them
# straight; one buffer behind the gate, sized by its load, makes it a tree.
set bare_gates [gates_without_tree]
puts "Clock gates driving registers straight: [llength $bare_gates]"
foreach net $bare_gates {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set cell [expr {$loads > $clock_leaf_fanout ? $clock_root_buffer : $clock_leaf_buffer}]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clock_gate_leaf -net_name clock_gate_leaf
  puts "Clock gate net [$net getName]: $loads loads on $cell"
}

# Find the leaf nets under a clock net that drive flops
proc clock_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    }
  }
  if {$flops > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Measure from a pin to the driver of a net
proc driver_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set box [[$other getInst] getBBox]
      return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    }
  }
  return 1e12
}

# Hang each macro clock pin on the nearest flop leaf of its tree
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set leaves [clock_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "no register tree under $net_name for [[$iterm getInst] getName]"
  }
  set ranked [lsort -real -index 1 [lmap leaf $leaves {list $leaf [driver_distance $iterm $leaf]}]]
  set nearest [lindex $ranked 0 0]
  $iterm connect $nearest
  puts "Macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

# Drive each macro's clock pins from a buffer of their own
# Without it the long wire to the macro slows the clock edges of every flop
# on the same leaf.
set dbu [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach entry $macro_clocks {
  dict lappend macro_pins [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {macro iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set pins [lmap iterm $iterms {string cat [$macro getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_leaf_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
}

# Even out the tree with its new loads
even_clock_tree $clock_max_skew

# Check every gate once more
if {[llength [gates_without_tree]] > 0} {
  error "clock gates still without a tree: [llength [gates_without_tree]]"
}

# Legalize new cells
detailed_placement
check_placement -verbose

# Time the tree with the constraints as after it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
write_summary cts
write_db $::env(FLOW_OUT)
