# Layout tool commands of its own

# The layout scripts in flow/ keep to OpenROAD's commands. Where a stage uses
# one of laypnr's own commands or options, it calls one of these procedures,
# so that another tool needs only this file changed.

# Extract the routed layout, with coupling pairs
proc extract_layout {} {
  extract_parasitics -pairs
}

# Extract the routed layout and hand the result to timing at once
proc extract_layout_for_timing {} {
  extract_parasitics -pairs -for_timing
}

# Even out a built clock tree within a skew bound
proc even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Write the worst late path of each failing register, as a table
proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# Repair setup and hold on the extracted layout in rounds
# Each round routes and extracts again and is taken back if it lost. The
# design repair is left out (-skip_design): it would also sharpen the edges
# of nets into or over hardened blocks, which no limit asks for.
proc repair_on_extraction {setup_margin hold_margin route_iterations route_seconds} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args {-pairs} -route_args [list -droute_end_iter $route_iterations -droute_time_limit $route_seconds]
}
