source flow/settings.tcl
source flow/settings_b.tcl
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
