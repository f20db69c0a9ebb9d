# Slice scan chain stitching

set block [ord::get_db_block]

# Find placed scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend scan_flops [list $inst {*}[$inst getLocation]]
  }
}
if {[llength $scan_flops] < $scan_chains} {
  error "[llength $scan_flops] scan flops for $scan_chains chains"
}

# Split flops into stripes from west to east
# Each chain runs down the west half of its stripe and back up the east half,
# so both ends lie near the pin edge.
set by_x [lsort -integer -index 1 $scan_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
  lappend chains [concat $down $up]
}

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$chain\]" $previous
  set length [llength [lindex $chains $chain]]
  puts $report "chain $chain length $length"
  puts "Scan chain $chain: $length flops"
}
close $report
