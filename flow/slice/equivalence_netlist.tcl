# Slice netlist for the equivalence check

# Read placed netlist without constraints
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_IN)
link_design $::env(FLOW_TOP)

# Take off the scan outputs
# The RTL ties the scan outputs low, so the check compares the slice with
# those ports taken off both sides.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_OUT)
