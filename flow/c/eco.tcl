source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl
source flow/eco_steps.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# ROUTED TIMING
# Judged on sign-off's parasitics, whose slow corner read 0.38 ns less setup slack
# than the flow's own extraction on the first routed layout.
define_process_corner -ext_model_index 0 X
signoff_parasitics start
sta::with_output_to_variable text {report_check_types -max_slew -violators}
puts "start: [regexp -all {VIOLATED} $text] pins over the transition limit"
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $eco_setup_limit} {
  error [format "eco: setup WNS %.3f ns on the routed layout, beyond the ECO's reach of %.3f ns" $worst $eco_setup_limit]
}

# REPAIR
# The tree stays as built: repair sizes and buffers data nets only.
set before [placement_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_limits
if {$worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_hold
repair_limits
legalize_changed $before
set rerouted [unwire_changed $before]
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
report_hold_buffers repaired
route_changed

# TRANSITION ON SIGN-OFF'S PARASITICS
# The routed layout is extracted as sign-off extracts it, each pin over the repair's
# aim is mended, and the mended nets are routed again.
proc worst_transition {label} {
  signoff_parasitics $label
  sta::with_output_to_variable report {report_check_types -max_slew -digits 4}
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report -> pin limit slew slack]} {
    error "eco: no transition in the report"
  }
  puts [format "transition %s: worst %.3f ns at %s, limit %.3f ns" $label $slew $pin $limit]
  return $slew
}

set worst [worst_transition routed]
if {$worst > 0.9 * (1.0 - $transition_margin / 100.0)} {
  set placed [placement_snapshot]
  global_route -start_incremental
  set slew_margin $transition_margin
  repair_limits
  legalize_changed $placed
  set rerouted_again [unwire_changed $placed]
  incr rerouted $rerouted_again
  puts "transition: $rerouted_again nets rerouted"
  global_route -end_incremental
  route_changed
  set worst [worst_transition repaired]
}
if {$worst > $transition_target} {
  error [format "eco: worst transition %.3f ns over the target of %.3f ns" $worst $transition_target]
}
check_placement
eco_summary $before 0 $rerouted 100.0

write_db $results/eco.odb
write_def $results/eco.def
