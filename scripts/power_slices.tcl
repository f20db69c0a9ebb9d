# Power of each slice instance

# Read the routed slice
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
puts "Reading parasitics of $::env(POWER_TOP)"
read_spef $::env(POWER_SPEF)

# Constrain as routed
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Report each instance with its own activity
file mkdir $::env(POWER_OUT)
foreach instance $::env(POWER_INSTANCES) {
  puts "Power of $instance"
  read_saif -scope $instance $::env(POWER_ACTIVITY)/$instance.saif
  report_activity_annotation > $::env(POWER_OUT)/$instance.annotation
  report_power -format json -digits 6 > $::env(POWER_OUT)/$instance.json
  report_power -digits 6 > $::env(POWER_OUT)/$instance.txt
}
