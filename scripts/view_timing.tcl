# Port timing of the routed top, for comparison with its Liberty views

# Inputs from the environment
# One corner a session, in the func mode. VIEW_TIMING_SOURCE is flat (both
# netlists and every slice's parasitics), view (the top's netlist with the
# slice's Liberty view, as the top's own views are written) or model (the
# top's Liberty view alone, in a wrapper of the same ports).
set corner $::env(VIEW_TIMING_CORNER)
set source_kind $::env(VIEW_TIMING_SOURCE)
set out $::env(VIEW_TIMING_OUT)
set slices $::env(VIEW_TIMING_SLICES)
set started [clock seconds]
if {$source_kind ni {flat view model}} {
  error "unknown source $source_kind"
}
file mkdir $out

# Stop on a missing input
if {$source_kind eq "model"} {
  set inputs [concat $::env(VIEW_TIMING_LIBS) $::env(VIEW_TIMING_WRAPPER) $::env(VIEW_TIMING_SDC)]
} else {
  set inputs [concat $::env(VIEW_TIMING_LIBS) $::env(VIEW_TIMING_TECH_LEF) $::env(VIEW_TIMING_LEFS) \
    $::env(VIEW_TIMING_TOP_NETLIST) $::env(VIEW_TIMING_TOP_SPEF) $::env(VIEW_TIMING_SDC)]
}
if {$source_kind eq "flat"} {
  lappend inputs $::env(VIEW_TIMING_SLICE_NETLIST) $::env(VIEW_TIMING_SLICE_SPEF)
} elseif {$source_kind eq "view"} {
  lappend inputs $::env(VIEW_TIMING_SLICE_LEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read libraries and netlists
foreach lib $::env(VIEW_TIMING_LIBS) {
  read_liberty $lib
}
if {$source_kind eq "model"} {
  read_verilog $::env(VIEW_TIMING_WRAPPER)
  link_design phe_top_model
} else {
  read_lef $::env(VIEW_TIMING_TECH_LEF)
  foreach lef $::env(VIEW_TIMING_LEFS) {
    read_lef $lef
  }
  if {$source_kind eq "view"} {
    read_lef $::env(VIEW_TIMING_SLICE_LEF)
  }
  read_verilog $::env(VIEW_TIMING_TOP_NETLIST)
  if {$source_kind eq "flat"} {
    read_verilog $::env(VIEW_TIMING_SLICE_NETLIST)
  }
  link_design -hier phe_top
  read_spef $::env(VIEW_TIMING_TOP_SPEF)
  if {$source_kind eq "flat"} {
    foreach slice $slices {
      read_spef -path $slice $::env(VIEW_TIMING_SLICE_SPEF)
    }
  }
}

# Constraints of the views
# The views' constraints have no driving cell, so every port and the clock
# ports switch with no transition, which is the first point of the views'
# tables. The slices' memory macros get the slice constraints' derate, which
# their Liberty view already holds. The model keeps the constraints' derates
# too: its output arcs hold underated delays (without the derates they came
# out 5% short of flat timing), while its setup and hold arcs already hold the
# derated paths, to which a derate on cell delays does not apply.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(VIEW_TIMING_SDC)
if {$source_kind eq "flat"} {
  foreach macro $::env(VIEW_TIMING_MACROS) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}
set_propagated_clock [all_clocks]

# Port delays at the clock's edge on its port
# A timing view counts its arcs from the clock port, so each budget, which
# counts from the mean clock arrival inside, is replaced by a zero delay on
# the clock's edge at the port. Uncertainty is left out, as the views leave
# it out.
set period(mclk) [get_property [get_clocks mclk] period]
set period(rclk) [get_property [get_clocks rclk] period]
set_clock_uncertainty 0 [all_clocks]
proc port_clock {name} {
  if {[string match reg_* $name] || $name in {"scan_in\[40\]" "scan_out\[40\]"}} {
    return rclk
  }
  return mclk
}
set skipped {mclk rclk mrst_n rrst_n scan_en scan_mode}
set compared_inputs {}
set compared_outputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set clock [port_clock $name]
  unset_input_delay -clock [get_clocks $clock] $port
  set_input_delay 0 -clock [get_clocks $clock] $port
  lappend compared_inputs [list $name $clock $port]
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set clock [port_clock $name]
  unset_output_delay -clock [get_clocks $clock] $port
  set_output_delay 0 -clock [get_clocks $clock] $port
  lappend compared_outputs [list $name $clock $port]
}
if {$source_kind ne "model"} {
  read_spef $::env(VIEW_TIMING_TOP_SPEF)
}

# Delay of an output's net and load, as the views index it
proc total_capacitance {port} {
  set net [get_nets -of_objects $port]
  report_net -digits 4 [get_full_name $net] > $::out/net.txt
  set file [open $::out/net.txt]
  set text [read $file]
  close $file
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "Total capacitance:\\s+($number)(?:-($number))?" $text -> low high]} {
    error "no total capacitance for [get_full_name $port]"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Write the figures
# Inputs: setup is the period less the worst setup slack, hold the worst hold
# slack negated. Outputs: the latest arrival is the period less the worst
# setup slack, the earliest the worst hold slack; each comes with the total
# capacitance on the port's net.
set table [open $out/ports.txt w]
puts $table "# port direction clock setup_or_latest hold_or_earliest total_capacitance_fF"
set untimed 0
foreach item $compared_inputs {
  lassign $item name clock port
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if {$max eq "INF" || $min eq "INF" || abs($max) > 1e20 || abs($min) > 1e20} {
    puts $table "$name input $clock untimed untimed -"
    incr untimed
    continue
  }
  puts $table [format "%s input %s %.2f %.2f -" $name $clock [expr {$period($clock) - $max}] [expr {-$min}]]
}
foreach item $compared_outputs {
  lassign $item name clock port
  set max [get_property $port slack_max]
  set min [get_property $port slack_min]
  if {$max eq "INF" || $min eq "INF" || abs($max) > 1e20 || abs($min) > 1e20} {
    puts $table "$name output $clock untimed untimed -"
    incr untimed
    continue
  }
  puts $table [format "%s output %s %.2f %.2f %.3f" $name $clock [expr {$period($clock) - $max}] $min \
    [total_capacitance $port]]
}
close $table

# Clock latency at the registers, for the views' clock tree path
set latency [open $out/clock.txt w]
foreach clock [expr {$source_kind eq "model" ? {} : {mclk rclk}}] {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $latency [format "%s %d %.2f %.2f" $clock [llength $early] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late]]
}
close $latency

set done [open $out/done.txt w]
puts $done "corner $corner source $source_kind inputs [llength $compared_inputs] outputs [llength $compared_outputs] untimed $untimed seconds [expr {[clock seconds] - $started}]"
close $done
puts "view timing $corner $source_kind: $out/ports.txt"
