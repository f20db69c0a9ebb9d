# Flat timing across the hierarchy

# Inputs from the environment
# One corner and one mode a session: with several corners loaded, the delays
# of one corner leak into another.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set slices $::env(FLAT_SLICES)
set port_reference $::env(FLAT_PORT_REFERENCE)
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set started [clock seconds]
file mkdir $out
set results [open $out/results.txt w]
proc result {key value} {
  puts $::results "$key $value"
  flush $::results
}
result corner $corner
result mode $mode

# Stop on a missing input
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TECH_LEF) $::env(FLAT_LEFS) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SDC) \
  $::env(FLAT_SLICE_SDC) $extra_sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Slice exceptions
# The slice's constraints hold no false, multicycle or bounded paths, so no
# exception has to be carried to the slice instances. Stop if one appears,
# since it would then have to be translated to the instance paths here.
set slice_sdc [open $::env(FLAT_SLICE_SDC)]
set slice_lines [split [read $slice_sdc] \n]
close $slice_sdc
foreach line $slice_lines {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)} \
    $line -> command]} {
    error "the slice constraints have $command, which this check does not carry to the slice instances"
  }
}

# Read libraries, views and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_lef $::env(FLAT_TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier phe_top
result linked 1

# Slice edge pins, but the clock
set edge_pins {}
foreach pin [get_pins -of_objects [get_cells $slices]] {
  if {[get_name $pin] ne "mclk"} {
    lappend edge_pins $pin
  }
}

# Read parasitics, the slice's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
result parasitics_read [expr {1 + [llength $slices]}]

# Level of a pin: the slice instance that holds it, or top
proc level {name} {
  if {[regexp {^(u_slice_[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Tell a clock gate, whose output is a clock
proc clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Rising-edge arrival at the register clock pins of a clock
# Each sink gives {name class early late pin}; class is top, slice (flops
# of the slices) or macro.
# Clock gates are no sinks of the tree and are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[clock_gate $cell]} continue
    set name [get_full_name $pin]
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} {
      set class macro
    } elseif {[level $name] eq "top"} {
      set class top
    } else {
      set class slice
    }
    lappend sinks [list $name $class [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $pin]
  }
  return $sinks
}

# Port budgets against the top's own registers
# At the top's sign-off the slices are blocks, so the mean clock arrival that
# the port budgets count from is that of the top's own registers. Flat, the
# slices' registers would join that mean and move every port budget. Each
# budget is therefore given the top register nearest that mean, when the
# constraints set it; FLAT_PORT_REFERENCE=flat keeps the constraints' own.
array set reference_variables {mclk_outside mclk rclk_outside rclk}
array set references {}
proc top_reference {variable index operation} {
  set variable [string trimleft $variable :]
  upvar #0 $variable words
  set clock $::reference_variables($variable)
  set_propagated_clock [get_clocks $clock]
  set top {}
  foreach sink [clock_sinks $clock] {
    lassign $sink name class early late pin
    if {$class eq "top"} {
      lappend top [list $name [expr {($early + $late) / 2.0}] $pin]
    }
  }
  if {![llength $top]} {
    error "no top register on $clock for the port budgets"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $top {lindex $sink 1}]] / [llength $top]}]
  set nearest [lindex [lsort -real -index 0 [lmap sink $top {list [expr {abs([lindex $sink 1] - $mean)}] {*}$sink}]] 0]
  set flat [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
  set ::references($clock) [list [lindex $nearest 1] $mean $flat]
  set words [list -clock $clock -reference_pin [lindex $nearest 3]]
}
if {$port_reference eq "top"} {
  foreach variable [array names reference_variables] {
    trace add variable ::$variable write top_reference
  }
}

# Constraints of the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(FLAT_TOP_SDC)
if {$port_reference eq "top"} {
  foreach variable [array names reference_variables] {
    trace remove variable ::$variable write top_reference
    set clock $reference_variables($variable)
    if {![info exists references($clock)]} {
      error "the top constraints never set $variable, so the $clock port budgets keep the flat mean"
    }
    lassign $references($clock) name mean flat
    result port_reference_$clock "$name mean [format %.1f $mean] (flat constraints: $flat)"
  }
}

# Derate the slices' macros
# The slice constraints give the memory macros, which have a typical view
# only, 10% each way in place of the cells' 5%; flat, the same holds.
foreach macro $::env(FLAT_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
result macro_derates [join $::env(FLAT_MACROS) ,]

# Test constraints
if {$extra_sdc ne ""} {
  source $extra_sdc
  result extra_constraints $extra_sdc
}
set_propagated_clock [all_clocks]

# Read the top's parasitics again
# A load set after the parasitics is timed wrongly until they are read again;
# the port nets are all in the top's file.
read_spef $::env(FLAT_TOP_SPEF)

# Parasitic annotation
# Drivers whose output has no net or no load (unused adder carries, unused
# macro read bits) have nothing to time; any other unannotated driver fails.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set listed [open $out/unannotated_loaded.txt w]
set unannotated 0
set loaded 0
set partial 0
set annotation [open $out/unannotated.txt]
foreach line [split [read $annotation] \n] {
  if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr unannotated
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      puts $listed $name
    }
  }
}
close $annotation
close $listed
result unannotated_drivers $unannotated
result unannotated_loaded $loaded
result partially_annotated $partial

# Clocks reach every register
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup.txt
set setup_check [open $out/check_setup.txt]
result check_setup_lines [llength [lsearch -all -inline -not [split [string trim [read $setup_check]] \n] ""]]
close $setup_check

# Slack by path group
proc ps {value} {
  format %.1f $value
}
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach {kind delay} {setup max hold min} {
  foreach group $groups {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set key [string map {" " _} $group]
    result ${kind}_wns_$key [ps [get_property [lindex $worst 0] slack]]
    result ${kind}_tns_$key [ps $tns]
    result ${kind}_failing_$key [llength $failing]
  }
}

# Worst paths, and worst paths across a slice edge
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clocks "[get_name [get_property $path startpoint_clock]]>[get_name [get_property $path endpoint_clock]]"
  format "%8s  %-6s>%-6s %-11s %s -> %s" [ps [get_property $path slack]] [level $start] [level $end] $clocks $start $end
}
set report [open $out/report.txt w]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set crossing [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  set crossing [lmap item [lsort -real -index 0 [lmap path $crossing {list [get_property $path slack] $path}]] {
    lindex $item 1
  }]
  puts $report "Worst $kind paths (slack ps, levels, clocks, start -> end)"
  foreach path [lrange $paths 0 4] {
    puts $report [path_line $path]
  }
  puts $report "Worst $kind paths across a slice edge"
  foreach path [lrange $crossing 0 4] {
    puts $report [path_line $path]
  }
  puts $report ""
  result ${kind}_worst_path [string trim [path_line [lindex $paths 0]]]
  if {[llength $crossing]} {
    result ${kind}_worst_crossing [string trim [path_line [lindex $crossing 0]]]
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -fields {slew capacitance fanout} > $out/${kind}_paths.txt
}

# Insertion delay and skew over the registers of both levels
# Arrival at each clock pin is midway between the early and the late one,
# as the port budgets take it; the spread is its maximum less its minimum.
foreach clock {mclk rclk} {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} continue
  puts $report "Clock $clock: rising-edge arrival at register clock pins (ps)"
  puts $report [format "  %-8s %6s %8s %8s %8s %8s %8s %8s" class sinks mid_min mid_mean mid_max spread early_min late_max]
  foreach class {all flops top slice macro} {
    switch $class {
      all { set chosen $sinks }
      flops { set chosen [lsearch -all -inline -not -index 1 $sinks macro] }
      default { set chosen [lsearch -all -inline -index 1 $sinks $class] }
    }
    if {![llength $chosen]} continue
    set mids [lmap sink $chosen {expr {([lindex $sink 2] + [lindex $sink 3]) / 2.0}}]
    set earlies [lmap sink $chosen {lindex $sink 2}]
    set lates [lmap sink $chosen {lindex $sink 3}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts $report [format "  %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $class [llength $chosen] $low $mean $high \
      [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    if {$class eq "all"} {
      result insertion_${clock}_min [ps $low]
      result insertion_${clock}_mean [ps $mean]
      result insertion_${clock}_max [ps $high]
      result spread_${clock} [ps [expr {$high - $low}]]
      result sinks_${clock} [llength $chosen]
    }
  }
  set ranked [lsort -real -index 2 $sinks]
  puts $report "  earliest [lindex $ranked 0 0], latest [lindex [lsort -real -index 3 $sinks] end 0]"
  puts $report ""
}

# Skew between registers joined by a path
foreach side {setup hold} {
  report_clock_skew -$side -clocks {mclk rclk} -digits 1 > $out/skew_$side.txt
  set skew [open $out/skew_$side.txt]
  foreach line [split [read $skew] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value]} {
      result skew_${side}_$clock $value
    }
  }
  close $skew
}
puts $report "report_clock_skew (setup, hold): skew_setup.txt, skew_hold.txt"
close $report

# Done
result seconds [expr {[clock seconds] - $started}]
result complete 1
close $results
puts "flat timing $corner $mode: [file join $out results.txt]"
