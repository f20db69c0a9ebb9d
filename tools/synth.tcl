# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build netlist
synthesize -stages $out/stages
write_netlist $out/$top.v
report_results
report_cell_usage -flat

# Count cells
set cells [get_cells *]
set macros [llength [get_cells -filter "is_macro == true" *]]
set flops [expr {[llength [all_registers -cells -edge_triggered]] - $macros}]
set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
set total [llength $cells]
set logic [expr {$total - $flops - $macros}]
set counts [open $out/counts.txt w]
puts $counts "flops $flops"
puts $counts "logic $logic"
puts $counts "macros $macros"
puts $counts "total $total"
puts $counts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
close $counts
puts "cell counts: flops $flops logic $logic macros $macros total $total slvt $slvt"
