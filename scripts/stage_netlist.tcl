# Netlist of a layout stage

# Write the stage's cells as Verilog
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
