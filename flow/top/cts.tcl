# Top clock trees

source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]

# Build the mclk and rclk trees
# The slice views state their own tree's insertion delay, so each slice's
# clock pin is reached that much earlier than the top's registers.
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
      error "cts: clock gate [$inst getName] drives nothing"
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Give every gated clock a tree
# The tree builder can leave a gate with a few registers driving them
# straight; one buffer behind the gate, sized by its load, makes it a tree.
set bare_gates [gates_without_tree]
puts "cts: [llength $bare_gates] clock gates drive registers straight"
foreach net $bare_gates {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set cell [expr {$loads > $clock_leaf_fanout ? $clock_root_buffer : $clock_leaf_buffer}]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clock_gate_leaf -net_name clock_gate_leaf
}
if {[llength $bare_gates] > 0} {
  even_clock_tree $clock_max_skew
}
if {[llength [gates_without_tree]] > 0} {
  error "cts: clock gates still without a tree: [llength [gates_without_tree]]"
}

# Legalize new cells
detailed_placement
check_placement -verbose

# Time the trees with the constraints as after them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
write_summary cts $started
write_db $::env(FLOW_OUT)
