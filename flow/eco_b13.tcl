source flow/settings.tcl
source flow/settings_b13.tcl
source flow/corners.tcl
source flow/timing.tcl

read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
read_spef $start/final.spef
report_corners start
sta::with_output_to_variable text {report_check_types -max_slew -violators}
puts "start: [regexp -all {VIOLATED} $text] pins over the transition limit"

# PLACEMENT BEFORE
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The clock nets are left as they are, since the tree is frozen.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_limits
repair_hold
repair_limits

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, moved or resized cell loses its wires, so the router joins it again.
set added 0
set moved 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lrange $now 0 1] ne [lrange [dict get $before $name] 0 1]} {
    incr moved
  } elseif {[lindex $now 2] ne [lindex [dict get $before $name] 2]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set start_count [dict size $before]
set moved_percent [expr {100.0 * $moved / $start_count}]
puts [format "eco: %d cells added, %d moved (%.2f%% of %d), %d resized, %d nets rerouted" \
  $added $moved $moved_percent $start_count $resized [dict size $touched]]
if {$moved_percent > $move_limit_percent} {
  error [format "eco: %.2f%% of the instances moved, limit %.1f%%" $moved_percent $move_limit_percent]
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
report_hold_buffers repaired

# DETAILED ROUTE
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
if {[check_antennas -report_file $results/route_antenna.rpt] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
    -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
  check_antennas -report_file $results/route_antenna.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/final_antenna.rpt
drt::check_drc -output_file $results/final_drc.rpt

# TRANSITION ON SIGN-OFF'S PARASITICS
# Repair on global-route estimates left a net 3 ps under the limit at sign-off, so the
# routed layout is extracted as sign-off extracts it and each pin over the repair target
# is mended. The repaired nets are then routed again.
proc signoff_transition {label} {
  global signoff_cut_ohms signoff_slow_cap_scale platform results
  foreach {layer ohms} $signoff_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $results/transition.spef
  set text [read [set in [open $results/transition.spef]]]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $signoff_slow_cap_scale PF" text]} {
    error "eco: no capacitance unit in $results/transition.spef"
  }
  set out [open $results/transition.spef w]
  puts -nonewline $out $text
  close $out
  read_spef $results/transition.spef
  sta::with_output_to_variable report {report_check_types -max_slew -digits 4}
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report -> pin limit slew slack]} {
    error "eco: no transition in the report"
  }
  puts [format "transition %s: worst %.3f ns at %s, limit %.3f ns" $label $slew $pin $limit]
  return $slew
}

set worst [signoff_transition routed]
if {$worst > 0.9 * (1.0 - $transition_margin / 100.0)} {
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set slew_margin $transition_margin
  repair_limits
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $placed $name] 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set retouched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set retouched [$net getName] $net
    }
  }
  foreach net [dict values $retouched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "transition: [dict size $retouched] nets rerouted"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
    -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
  if {[check_antennas -report_file $results/route_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
      -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
    check_antennas -report_file $results/route_antenna.rpt
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  check_antennas -report_file $results/final_antenna.rpt
  drt::check_drc -output_file $results/final_drc.rpt
  set worst [signoff_transition repaired]
}
if {$worst > $transition_target} {
  error [format "eco: worst transition %.3f ns over the target of %.3f ns" $worst $transition_target]
}

# SUMMARY AGAINST STEPPING A
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $before $name]} {
    incr added
  } elseif {[list {*}[$inst getLocation]] ne [lrange [dict get $before $name] 0 1]} {
    incr moved
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 2]} {
    incr resized
  }
}
set moved_percent [expr {100.0 * $moved / $start_count}]
puts [format "eco: overall %d cells added, %d moved (%.2f%% of %d), %d resized" $added $moved $moved_percent $start_count $resized]
if {$moved_percent > $move_limit_percent} {
  error [format "eco: %.2f%% of the instances moved, limit %.1f%%" $moved_percent $move_limit_percent]
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners final
report_hold_buffers final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
