# Slice partition constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "phe_slice.sdc: unknown mode $mode"
}

# Clock mclk
set period [dict get {func 1111 shift 10000} $mode]
create_clock -name mclk -period $period [get_ports mclk]
set_clock_uncertainty -setup 33 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks mclk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate macros further
# The memory macros come with a typical view only, so their delays get 10%
# each way in place of the cells' 5%.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Hold scan enable per mode
# Shift mode times the chains with every scan flop on its scan input and every
# clock gate open; functional mode times the data inputs with scan off.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Port drive and load
# The longest slice output at the top runs from slices 6 and 7 over slices 4
# and 5 to the spine: about 126 um of M7 at 0.147 fF/um (18.5 fF) and the
# input of the top's receiving buffer (about 1 fF). The load is rounded up to
# 25 fF for coupling to the neighbouring wires of the bus, so that the slice
# sizes its output drivers for what the top sees.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 25 [all_outputs]

# Port budgets
# The slice's inputs go to registers and its outputs come from registers, so
# each side of a slice port gets 40% of the period and the top keeps the last
# 20% for the wire across the spine. Both budgets are 60% of the period,
# counted from the mean clock arrival at the slice's registers. wake and
# rd_valid also drive clock-gate enables, whose clock pins sit above the
# registers in the tree; the same budget leaves them about 250 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mclk]
set budget [expr {0.6 * $period}]
set port_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
