# Top scan flop swap

source $::env(FLOW_COMMON)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

# Replace one flop, keeping its name, nets and place
proc replace_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Swap each of the top's own flops for its scan twin
# The slices are hardened blocks with their own chains, and clock gates keep
# their cells. Every other register must be a rising-edge DFFHQN, whose twin
# SDFH has the same drive and output polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive flavor]} {
    error "scan_swap: flop [$inst getName] of kind $name has no scan twin"
  }
  set twin [$db findMaster SDFH${drive}_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin SDFH${drive}_$flavor"
  }
  replace_flop $inst $twin $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

write_db $::env(FLOW_OUT)
