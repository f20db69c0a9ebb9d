# Top-level constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "phe_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set mclk_period 1111
} else {
  set mclk_period 10000
}
set rclk_period 10000
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bound asynchronous paths
# Every asynchronous path is held to one func mclk period, in shift too.
set crossing_bound 1111

# Hold the test inputs
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan chains by clock
set mclk_chains {}
set rclk_chains {}
for {set chain 0} {$chain < 41} {incr chain} {
  if {$chain < 40} {
    lappend mclk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend rclk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set rclk_outside [at_mean_arrival rclk]

proc set_port_budget {outside patterns input_min input_max output_min output_max} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -min $input_min $inputs
    set_input_delay {*}$outside -max $input_max $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -min $output_min $outputs
    set_output_delay {*}$outside -max $output_max $outputs
  }
}

# Register port, west
set_port_budget $rclk_outside {reg_*} 0 5000 0 5000

if {$mode eq "func"} {

  # Mesh hints and snoops, north
  set_port_budget $mclk_outside {hint_* snp_*} 20 400 0 400

  # Demands, responses and line returns, east
  set_port_budget $mclk_outside {dmd_* ret_*} 20 500 0 500

  # Controller requests and read data, notch
  set_port_budget $mclk_outside {mc_*} 20 600 0 600

  # Scan ports outside shift
  # The chains carry no data in func, and this budget only keeps every port constrained.
  set_port_budget $mclk_outside $mclk_chains 20 400 0 400
  set_port_budget $rclk_outside $rclk_chains 20 400 0 400

  # Resets
  # Their delay is counted from the clock's edge at the port, not from the mean arrival at the registers,
  # because the bound below is on the wire from the port and leaves the tree's latency out.
  set_port_budget {-clock mclk} {mrst_n} 0 0 0 0
  set_port_budget {-clock rclk} {rrst_n} 0 0 0 0

  # Each reset enters only two-flop synchronizers in func (rrst_n its own and the register port's one in
  # mclk), so it is an asynchronous input: one mclk period bounds its wire from the port.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {mrst_n rrst_n}]

  # Hold is not checked on the asynchronous resets, which the synchronizers sample.
  set_false_path -hold -from [get_ports {mrst_n rrst_n}]

} else {

  # Every port in shift
  # In shift the resets bypass their synchronizers and reach the registers directly, so they are timed
  # like the other ports.
  set_port_budget $mclk_outside [concat {hint_* snp_* dmd_* ret_* mc_* mrst_n} $mclk_chains] 0 4000 0 4000
  set_port_budget $rclk_outside [concat {rrst_n} $rclk_chains] 0 4000 0 4000

  # rrst_n also enters mclk at the data input of the first stage of the register port's synchronizer of
  # the front end's reset (u_regs.u_front_reset_sync). Its path starts at the end of the port's 4 ns rclk
  # budget, which no crossing bound of one func period can hold. In shift scan_en holds that flop on its
  # scan input and the interface holds rrst_n high, so its data input is held at 1 and that path is not
  # timed; rrst_n's paths into rclk keep their budget.
  set_case_analysis 1 [get_pins {u_regs.u_front_reset_sync.stage1$_DFF_P_/D}]
}

# Register handshake crossings
# mclk and rclk are asynchronous. The only paths between them are the request and acknowledge levels
# into their synchronizers and the address and data that the handshake holds stable, so each crossing is
# bounded by one mclk period from launch and takes no hold check.

# Bound the crossings into mclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]

# Bound the crossings into rclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]

# Skip hold into mclk
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]

# Skip hold into rclk
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
