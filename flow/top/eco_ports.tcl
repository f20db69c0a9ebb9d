# Top repair of input-port paths behind shared hold buffers

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set started [clock seconds]
set name $::env(FLOW_STAGE_NAME)

# Time the routed layout as extracted
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_layout_for_timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_before.txt

# Move every minimum input delay by the given amount
proc move_min_input_delays {delta file} {
  write_sdc -no_timestamp $file
  set moved 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_input_delay\s+(-?[0-9.]+)\s+(.*-min.*)$} $line -> delay rest]} {
      eval "set_input_delay [expr {$delay + $delta}] $rest"
      incr moved
    }
  }
  close $handle
  if {!$moved} {
    error "no minimum input delay to move"
  }
}

# Pad the input ports' hold in shift as the repair did
# The shift run of this stage only checks: each minimum input delay is lowered by the ports' extra
# margin, as in the shift repair, and hold must keep that repair's margin.
set mode $::env(SIGNOFF_MODE)
if {$mode eq "shift"} {
  move_min_input_delays [expr {-$eco_shift_port_hold_margin}] $reports/${name}_shift_constraints.sdc
}
set hold_margin [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "%s: before, setup %.1f ps at slow, hold %.1f ps at fast in %s" $name \
  [sta::worst_slack -max -corner slow] $hold_before $mode]

# Find the long branches behind each input port's hold buffers
# The shift repair pads an input port's hold at the port itself, ahead of the point where its net splits
# into a short path to a register and a long one through logic. The long branch then carries the
# padding that only the short one needs: in run T20b five such buffers took 145 ps from dmd_addr[324]'s
# path through the lane's address hash, which missed setup by 74.9 ps. Each long branch on a path that
# misses the target here is moved to the port's side of the buffers, and the short branches keep them.
proc pin_inst_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}
set moves [dict create]
if {$mode eq "func"} {
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint \
    -slack_max $eco_port_setup_target] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port] != 1} continue
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  # The net into the first hold buffer, or out of it where that buffer is the port's own, and the input
  # pin after the last buffer of the chain, whichever repair put those buffers in
  set trunk ""
  set branch ""
  set in_chain 0
  set trunk_at_output 0
  foreach pin $pins {
    if {[get_property $pin is_port] == 1} continue
    set cell [pin_inst_name $pin]
    set buffer [string match BUF* [get_property [get_cells $cell] ref_name]]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin direction] eq "input"} {
      if {[regexp {^hold[0-9]+$} $cell] && !$in_chain} {
        set in_chain 1
        if {[llength [[$block findNet $net] getBTerms]]} {
          set trunk_at_output 1
        } else {
          set trunk $net
        }
      } elseif {$in_chain && !$buffer} {
        set branch [get_full_name $pin]
        break
      }
    } elseif {$trunk_at_output} {
      set trunk $net
      set trunk_at_output 0
    }
  }
  if {$trunk eq "" || $branch eq ""} continue
  set branch_net [get_nets -of_objects [get_pins $branch]]
  if {[llength [get_pins -quiet -of_objects $branch_net -filter "direction == input"]] < 2} continue
  dict set moves $branch [list [pin_inst_name [get_pins $branch]] [get_property [get_pins $branch] lib_pin_name] $trunk]
}
}
puts "$name: [dict size $moves] long branches to move ahead of their ports' hold buffers"

if {[dict size $moves]} {
  # The extraction holds no wire for a moved pin: estimates stand in until the next extraction.
  estimate_parasitics -placement
  global_route -start_incremental
  dict for {branch move} $moves {
    lassign $move inst_name pin_name trunk
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set old_net [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet $trunk]
    puts "$name: $branch moved from $old_net to $trunk"
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
    -output_drc $reports/${name}_route_drc.rpt -verbose 1
  extract_layout_for_timing
}

# Move hold buffers on a late path onto the input that needs them
# The hold repair pads a register at its data pin or between the last gates, which delays every path into
# the gate ahead of the buffers, the late ones too: in run T20c five hold buffers sat at the data pin of lane 6's demand
# queue head behind the mux whose select comes late from dmd_valid, and that path missed setup by 40 ps.
# Where a path that misses the target passes such a chain, its last chain is moved to the input by which
# the worst hold path into the register leaves the late path, at the gate where the two part (run T21:
# five buffers between the two mux gates of lane 7's demand queue head, -79.5 ps).
proc is_port {name} {
  return [expr {[[ord::get_db_block] findBTerm $name] ne "NULL"}]
}
proc chain_to_input {pins} {
  set endpoint [lindex $pins end]
  # the last hold buffer on the path, and the pin that its chain drives
  set index -1
  for {set at [expr {[llength $pins] - 2}]} {$at > 0} {incr at -1} {
    if {[is_port [lindex $pins $at]]} break
    set pin [get_pins [lindex $pins $at]]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      set index $at
      break
    }
  }
  if {$index < 0} {
    return {}
  }
  set end [lindex $pins [expr {$index + 1}]]
  set chain {}
  while {$index > 0 && ![is_port [lindex $pins $index]]} {
    set cell [get_cells -of_objects [get_pins [lindex $pins $index]]]
    set cell_name [get_full_name $cell]
    if {![string match hold* $cell_name]} break
    set out_net [get_nets -of_objects [get_pins [lindex $pins $index]]]
    if {[llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]] != 1} {
      return {}
    }
    set chain [linsert $chain 0 $cell_name]
    incr index -2
  }
  if {![llength $chain]} {
    return {}
  }
  if {[is_port [lindex $pins $index]]} {
    return {}
  }
  set gate_out [get_pins [lindex $pins $index]]
  if {[get_property $gate_out direction] ne "output"} {
    return {}
  }
  set gate [get_full_name [get_cells -of_objects $gate_out]]
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $gate_out] -filter "direction == input"]] != 1} {
    return {}
  }
  # Walk back along the late path and the worst hold path through the chain to the gate where they enter by
  # different inputs
  set hold_path [find_timing_paths -path_delay min -corner fast -through $gate_out -to [get_pins $endpoint] \
    -group_path_count 1]
  set hold_pins [lmap point [get_property $hold_path points] { get_full_name [get_property $point pin] }]
  set late_index $index
  set hold_index [lsearch -exact $hold_pins [get_full_name $gate_out]]
  if {$hold_index < 1} {
    return {}
  }
  while {$late_index > 0 && $hold_index > 0 && [lindex $pins $late_index] eq [lindex $hold_pins $hold_index]} {
    incr late_index -1
    incr hold_index -1
  }
  if {$late_index < 1 || $hold_index < 1} {
    return {}
  }
  set late_input [lindex $pins $late_index]
  set early_input [lindex $hold_pins $hold_index]
  if {[is_port $late_input] || [is_port $early_input]} {
    return {}
  }
  if {$late_input eq $early_input || [get_property [get_pins -quiet $early_input] direction] ne "input"} {
    return {}
  }
  set split [get_full_name [get_cells -of_objects [get_pins $early_input]]]
  if {$split ne [get_full_name [get_cells -of_objects [get_pins $late_input]]]} {
    return {}
  }
  return [list $end $gate [get_property [get_pins $gate_out] lib_pin_name] $split \
    [get_property [get_pins $early_input] lib_pin_name] $chain]
}
set chains {}
if {$mode eq "func"} {
  # the late paths are read first, as the timing changes while each is looked at
  set late_paths [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $eco_port_setup_target] {
    lmap point [get_property $path points] { get_full_name [get_property $point pin] }
  }]
  foreach pins $late_paths {
    set move [chain_to_input $pins]
    if {[llength $move]} {
      lappend chains $move
    }
  }
}
puts "$name: [llength $chains] hold chains to move from a late path to the gate input that needs them"
if {[llength $chains]} {
  estimate_parasitics -placement
  global_route -start_incremental
  foreach move $chains {
    lassign $move end gate gate_out_name split early_name chain
    set first [lindex $chain 0]
    set last [lindex $chain end]
    # the hold buffers are held against the repairs; they move as they are
    foreach cell $chain {
      [$block findInst $cell] setDoNotTouch 0
    }
    set end_iterm [$block findITerm $end]
    set gate_inst [$block findInst $gate]
    set gate_net [[$gate_inst findITerm $gate_out_name] getNet]
    set early_iterm [[$block findInst $split] findITerm $early_name]
    set early_net [$early_iterm getNet]
    set first_iterm [lindex [lmap iterm [[$block findInst $first] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set last_net [[lindex [lmap iterm [[$block findInst $last] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    $end_iterm disconnect
    $end_iterm connect $gate_net
    $first_iterm disconnect
    $first_iterm connect $early_net
    $early_iterm disconnect
    $early_iterm connect $last_net
    foreach cell $chain {
      [$block findInst $cell] setDoNotTouch 1
    }
    puts "$name: the hold chain $first to $last moved from $end to $split/$early_name"
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
    -output_drc $reports/${name}_chains_route_drc.rpt -verbose 1
  extract_layout_for_timing
  puts [format "%s: after the chains, setup %.1f ps at slow, hold %.1f ps at fast" $name \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Take out buffers that only drive the next buffer beside them
# The design repair on the slew misses can leave pairs of buffers side by side on a long net, the first
# driving only the second's pin: in run T20b the snoop address from lane 7's steering register to slice 7
# crossed fifteen buffers, four of them such pairs, and missed setup by 20 ps. On the paths that still
# miss the target, the first buffer of each such pair goes; the hold buffers stay.
set pair_reach [expr {round($eco_buffer_pair_reach * [$block getDbUnitsPerMicron])}]
set paired {}
if {$mode eq "func"} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $eco_port_setup_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] == 1 || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[string match hold* $cell_name] || ![string match BUF* [get_property $cell ref_name]]} continue
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} continue
      set load [get_cells -of_objects $loads]
      if {[string match hold* [get_full_name $load]] || ![string match BUF* [get_property $load ref_name]]} continue
      set here [[$block findInst $cell_name] getLocation]
      set there [[$block findInst [get_full_name $load]] getLocation]
      if {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1]) > $pair_reach} continue
      if {$cell_name ni $paired} {
        lappend paired $cell_name
      }
    }
  }
}
puts "$name: [llength $paired] buffers that only drive the next buffer beside them"
if {[llength $paired]} {
  # no net may come nearer the slew limit than the repair left it, as fill still adds load
  set_max_transition [expr {$kit_max_slew * (100 - $slew_margin) / 100.0}] [current_design]
  set slew_misses_before [sta::max_slew_violation_count]
  estimate_parasitics -placement
  global_route -start_incremental
  remove_buffers {*}$paired
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
    -output_drc $reports/${name}_pairs_route_drc.rpt -verbose 1
  extract_layout_for_timing
  puts [format "%s: after the pairs, setup %.1f ps at slow, %d slew misses against %d before" $name \
    [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count] $slew_misses_before]
  if {[sta::max_slew_violation_count] > $slew_misses_before} {
    error "$name: taking out the buffer pairs broke the slew limit less the margin"
  }
}

# Rebuild the buffer chains into slice pins
# A long net from a steering register to a slice pin gathers buffers from each repair that meets a slew
# miss on it, each placed where its own round found room, and the chain can wind back and forth along the
# spine's edge: in run T29a the snoop address from lane 7's steering register to slice 7 (snp_addr[27])
# crossed twelve buffers that went 47 um east, back 47 um west and east again at the spine's south edge,
# pairs 3 to 6 um apart among them, and missed setup by 0.7 ps, where its straight course is about 245 um.
# On each path that still misses the target and ends at a slice pin behind a chain of single-load buffers,
# the chain is taken out and two buffers go in: one at the legal row nearest the slice pin, which drives
# the last stretch, and one beside the chain's driver, which drives the wire to it. The slew rounds below
# then read the new nets as sign-off does.
proc slice_pin_chain {pins} {
  set end [lindex $pins end]
  if {[is_port $end]} {
    return {}
  }
  set end_cell [get_cells -of_objects [get_pins $end]]
  if {[get_property $end_cell ref_name] ne "phe_slice"} {
    return {}
  }
  set chain {}
  set index [expr {[llength $pins] - 2}]
  while {$index > 0} {
    set out [lindex $pins $index]
    if {[is_port $out]} break
    set out_pin [get_pins $out]
    if {[get_property $out_pin direction] ne "output"} break
    set cell [get_cells -of_objects $out_pin]
    set cell_name [get_full_name $cell]
    if {[string match hold* $cell_name] || ![string match BUF* [get_property $cell ref_name]]} break
    if {[[$::block findInst $cell_name] isDoNotTouch]} break
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"]] != 1} break
    set chain [linsert $chain 0 $cell_name]
    incr index -2
  }
  if {[llength $chain] < $::eco_chain_min_buffers} {
    return {}
  }
  # the chain's first buffer, whose input net keeps its driver and any other loads
  return [list $end [lindex $chain 0] $chain]
}

# The point of a legal row nearest the given point, in database units
proc nearest_row_point {x y} {
  set best {}
  set best_distance -1
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set px [expr {max([$box xMin], min($x, [$box xMax] - 2 * $::eco_chain_row_inset))}]
    set px [expr {max($px, [$box xMin] + $::eco_chain_row_inset)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

set rebuilt {}
if {$mode eq "func"} {
  set late_paths [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $eco_chain_setup_target] {
    lmap point [get_property $path points] { get_full_name [get_property $point pin] }
  }]
  set taken [dict create]
  foreach pins $late_paths {
    set found [slice_pin_chain $pins]
    if {![llength $found]} continue
    lassign $found end first chain
    if {[dict exists $taken $end]} continue
    dict set taken $end 1
    lappend rebuilt $found
  }
}
puts "$name: [llength $rebuilt] buffer chains into slice pins to rebuild"
if {[llength $rebuilt]} {
  set setup_before_chains [sta::worst_slack -max -corner slow]
  set_max_transition [expr {$kit_max_slew * (100 - $slew_margin) / 100.0}] [current_design]
  set slew_misses_before [sta::max_slew_violation_count]
  set units [$block getDbUnitsPerMicron]
  set ::eco_chain_row_inset [expr {round(2.0 * $units)}]
  estimate_parasitics -placement
  global_route -start_incremental
  set count 0
  foreach found $rebuilt {
    lassign $found end first chain
    # the chain's driver, where the near buffer goes
    set first_input [lindex [lmap iterm [[$block findInst $first] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set driver [lindex [lmap iterm [[$first_input getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    if {$driver eq ""} {
      error "$name: the chain at $end has no driving cell"
    }
    set driver_location [[$driver getInst] getLocation]
    remove_buffers {*}$chain
    set end_iterm [$block findITerm $end]
    set pin_box [$end_iterm getBBox]
    set far [nearest_row_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    incr count
    insert_buffer -buffer_cell $eco_chain_cell -load_pins [list [get_pins $end]] \
      -location [list [expr {[lindex $far 0] / double($units)}] [expr {[lindex $far 1] / double($units)}]] \
      -buffer_name eco_chain_far_$count -net_name eco_chain_far_$count
    set far_driver [lindex [lmap iterm [[$end_iterm getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    set far_input [lindex [lmap iterm [[$far_driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    insert_buffer -buffer_cell $eco_chain_cell -load_pins [list [get_pins [$far_input getName]]] \
      -location [list [expr {[lindex $driver_location 0] / double($units)}] \
        [expr {[lindex $driver_location 1] / double($units)}]] \
      -buffer_name eco_chain_near_$count -net_name eco_chain_near_$count
    puts [format "%s: %d buffers into %s rebuilt as two, the far one at (%.1f, %.1f) um" $name \
      [llength $chain] $end [expr {[lindex $far 0] / double($units)}] [expr {[lindex $far 1] / double($units)}]]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
    -output_drc $reports/${name}_rebuilt_route_drc.rpt -verbose 1
  extract_layout_for_timing
  set setup_after_chains [sta::worst_slack -max -corner slow]
  puts [format "%s: after the rebuilt chains, setup %.1f ps at slow (%.1f before), %d slew misses against %d before" \
    $name $setup_after_chains $setup_before_chains [sta::max_slew_violation_count] $slew_misses_before]
  if {[sta::max_slew_violation_count] > $slew_misses_before} {
    error "$name: the rebuilt chains broke the slew limit less the margin"
  }
  if {$setup_after_chains < $setup_before_chains} {
    error "$name: the rebuilt chains made setup worse"
  }
  set_max_transition $kit_max_slew [current_design]
}

# Route again the nets that come near the slew limit as sign-off's extractor reads them
# The layout tool's extraction cuts a long wire into short pieces, each with its own coupling. OpenROAD's
# extractor, which sign-off uses, keeps a straight run in one piece and puts much of its coupling at the
# far end: on a net from slice 6 over slice 4 (load_slew33022/A, run T21d) the first read 257 ps of slew
# and the second 321 ps, over the kit's 320 ps limit. That net ran 270 um on a detour up the channel
# between slices 4 and 5, against 140 um straight. Each round here writes the layout as DEF, has OpenROAD
# extract it as sign-off does (flow/common/openroad_extract.tcl) and times it at the slow corner. Each
# net within eco_wide_slew_margin percent of the limit, or over it, is routed again alone under a rule of
# twice the width and spacing, so that the global router finds it room on a shorter path; the router
# draws its wires at the default width (TAPER in the DEF), so the gain is the path. The fill and the
# decap clearance that follow move no signal wire.
proc extract_by_openroad {folder} {
  set ::env(RCX_LEFS) [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)]
  set ::env(RCX_DEF) $folder/openroad_extract.def
  set ::env(RCX_SPEF) $folder/openroad_extract.spef
  write_def $::env(RCX_DEF)
  exec openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_COMMON)/openroad_extract.tcl \
    > $folder/openroad_extract.log 2>@1
  if {![file exists $::env(RCX_SPEF)]} {
    error "OpenROAD's extraction wrote no SPEF (see $folder/openroad_extract.log)"
  }
  read_spef -corner slow $::env(RCX_SPEF)
  read_spef -corner fast $::env(RCX_SPEF)
}

# Nets with a load or port over the given slew at the slow corner, read from a violator report
proc nets_over_slew {slew file} {
  set_max_transition $slew [current_design]
  report_check_types -max_slew -violators -corner slow > $file
  set nets [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      set bterm [$::block findBTerm $pin]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      }
      if {$net eq "NULL"} {
        error "no net at the slew violator $pin"
      }
      if {[$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "unread line in the slew violators: $line"
    }
  }
  close $handle
  set_max_transition $::kit_max_slew [current_design]
  return [dict keys $nets]
}

if {$mode eq "func"} {
  set near_slew [expr {$kit_max_slew * (100 - $eco_wide_slew_margin) / 100.0}]
  set rerouted [dict create]
  for {set round 1} {1} {incr round} {
    extract_by_openroad $reports
    set near [nets_over_slew $near_slew $reports/${name}_openroad_near_${round}.txt]
    set over [nets_over_slew $kit_max_slew $reports/${name}_openroad_over_${round}.txt]
    set fresh [lmap net $near { if {[dict exists $rerouted $net]} continue; set net }]
    puts [format "%s: round %d, OpenROAD's extraction: %d nets within %s%% of the slew limit, %d over it, %d not yet routed again" \
      $name $round [llength $near] $eco_wide_slew_margin [llength $over] [llength $fresh]]
    if {![llength $fresh] || $round > $eco_wide_rounds} {
      break
    }
    if {[$block findNonDefaultRule eco_wide] eq "NULL"} {
      create_ndr -name eco_wide -width *2 -spacing *2
    }
    estimate_parasitics -placement
    global_route -start_incremental
    foreach net_name $fresh {
      dict set rerouted $net_name 1
      assign_ndr -ndr eco_wide -net $net_name
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
      -output_drc $reports/${name}_wide_route_drc_${round}.rpt -verbose 1
  }
  puts "$name: [dict size $rerouted] nets routed again: [lsort [dict keys $rerouted]]"
  if {[llength $over]} {
    error "$name: OpenROAD's extraction still reads [llength $over] nets over the slew limit: $over"
  }
  # Back to the layout tool's extraction for the reports and the checks below
  extract_layout_for_timing
  puts [format "%s: after the rerouted nets, setup %.1f ps at slow" $name [sta::worst_slack -max -corner slow]]
}

# Report and save
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_limits.txt
# The moved branches and chains must keep the repair's hold margin in func. In shift, checked by the
# stage's second run, the worst hold path into a moved chain's register can enter the gate by a third
# input, from a port: there hold may not fall below zero with the ports' extra margin, which leaves
# those paths 20 ps against the 10 to 15 ps by which sign-off reads them worse (run T20c: 0.2 ps).
set hold_after [sta::worst_slack -min -corner fast]
puts [format "%s: after, setup %.1f ps at slow, hold %.1f ps at fast in %s" $name \
  [sta::worst_slack -max -corner slow] $hold_after $mode]
if {$hold_after < ($mode eq "shift" ? 0 : min($hold_margin, $hold_before))} {
  error "$name: hold in $mode fell to $hold_after ps"
}

write_summary $name $started
write_db $::env(FLOW_OUT)
