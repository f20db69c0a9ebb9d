# Top scan chain stitching

set block [ord::get_db_block]

# Sort the scan flops by clock
# A chain never mixes mclk and rclk, so no lockup latch is needed.
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops [list $inst {*}[$inst getLocation]]
    }
  }
  return $flops
}
set mclk_flops [scan_flops_of mclk]
set rclk_flops [scan_flops_of rclk]
set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
    incr scan_count
  }
}
if {[llength $mclk_flops] + [llength $rclk_flops] != $scan_count} {
  error "scan_stitch: [llength $mclk_flops] mclk and [llength $rclk_flops] rclk flops of $scan_count scan flops"
}

# Order one band of flops
# The chain runs east along the upper half of its band and back west along
# the lower half, so both its ends lie at the west edge with the scan ports.
proc band_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -increasing -index 1 [lrange $by_y $half end]]
  return [concat $upper $lower]
}

# Keep a synchronizer's first stage off the chain's end
# That flop samples an asynchronous input, and the crossing check refuses it
# as the last flop before a scan output.
proc first_stage {entry} {
  string match *sync.stage1* [[lindex $entry 0] getName]
}
proc end_clear {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  set entry [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $entry
}

# Split the mclk flops into bands by height
# Bands go to the chains in the order of their scan_in pins from south to north.
proc port_y {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return $y
}
set chains {}
set mclk_chains {}
foreach chain $mclk_chain_numbers {
  lappend mclk_chains [list $chain [port_y "scan_in\[$chain\]"]]
}
set mclk_chains [lmap entry [lsort -integer -index 1 $mclk_chains] {lindex $entry 0}]
set by_y [lsort -integer -index 2 $mclk_flops]
set count [llength $by_y]
set bands [llength $mclk_chains]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $count / $bands}]
  set last [expr {($band + 1) * $count / $bands - 1}]
  dict set chains [lindex $mclk_chains $band] [end_clear [band_order [lrange $by_y $first $last]]]
}
dict set chains $rclk_chain_number [end_clear [band_order $rclk_flops]]

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a port from a net, dropping its tie cell
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch each chain
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
dict for {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$chain\]" $previous
  set clock [expr {$chain == $rclk_chain_number ? "rclk" : "mclk"}]
  set line "chain $chain $clock length [llength $members] last [[lindex $members end 0] getName]"
  puts $report $line
  puts "scan_stitch: $line"
}
close $report
