# Power of the top's own cells

# Read the routed top, the slices as their timing views
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design phe_top
puts "Reading parasitics of phe_top"
read_spef $::env(POWER_SPEF)

# Constrain as routed
set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Report the top with its activity
file mkdir $::env(POWER_OUT)
read_saif -scope phe_top $::env(POWER_ACTIVITY)/phe_top.saif
report_activity_annotation > $::env(POWER_OUT)/phe_top.annotation
report_power -format json -digits 6 > $::env(POWER_OUT)/phe_top.json
report_power -digits 6 > $::env(POWER_OUT)/phe_top.txt
