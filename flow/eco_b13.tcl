source flow/settings.tcl
source flow/settings_b13.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/eco_steps.tcl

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
set before [placement_snapshot]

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
legalize_changed $before

# CHANGED NETS
set rerouted [unwire_changed $before]
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
report_hold_buffers repaired

# DETAILED ROUTE
route_changed

# FILL
filler_placement $fill_cells
global_connect

# TRANSITION ON SIGN-OFF'S PARASITICS
# Repair on global-route estimates left a net 3 ps under the limit at sign-off, so the
# routed layout is extracted as sign-off extracts it and each pin over the repair target
# is mended. The repaired nets are then routed again.
proc worst_transition {label} {
  signoff_parasitics $label
  sta::with_output_to_variable report {report_check_types -max_slew -digits 4}
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report -> pin limit slew slack]} {
    error "eco: no transition in the report"
  }
  puts [format "transition %s: worst %.3f ns at %s, limit %.3f ns" $label $slew $pin $limit]
  return $slew
}

define_process_corner -ext_model_index 0 X
set worst [worst_transition routed]
if {$worst > 0.9 * (1.0 - $transition_margin / 100.0)} {
  set placed [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set slew_margin $transition_margin
  repair_limits
  legalize_changed $placed
  set rerouted_again [unwire_changed $placed]
  incr rerouted $rerouted_again
  puts "transition: $rerouted_again nets rerouted"
  global_route -end_incremental
  route_changed
  filler_placement $fill_cells
  global_connect
  set worst [worst_transition repaired]
}
if {$worst > $transition_target} {
  error [format "eco: worst transition %.3f ns over the target of %.3f ns" $worst $transition_target]
}
check_placement
check_antennas -report_file $results/final_antenna.rpt
drt::check_drc -output_file $results/final_drc.rpt
eco_summary $before 0 $rerouted $move_limit_percent

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners final
report_hold_buffers final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
