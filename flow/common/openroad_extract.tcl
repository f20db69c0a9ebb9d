# Extraction of a routed DEF by OpenROAD's extractor
# Run by openroad, not by the layout tool, with RCX_LEFS, RCX_DEF and RCX_SPEF in the environment. The
# technology LEF gives the cut layers no resistance: each via takes the platform's value (setRC.tcl, in
# kilohm). One process corner of the kit's rules serves every timing corner.

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistances from the platform's values
set cuts 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "openroad_extract: the platform's via $via is no layer of the technology"
    }
    $layer setResistance [expr {$kilohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "openroad_extract: no via resistance in the platform's setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "openroad_extract: $cuts via resistances, SPEF written"
