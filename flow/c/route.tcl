source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Gcells over their adjusted capacity, as the congestion report lists them.
proc overflowed {report} {
  set file [open $report]
  set count [regexp -all {congestion:[1-9]} [read $file]]
  close $file
  return $count
}
# The router writes the report only when a gcell is congested, so it starts empty.
close [open $results/route_congestion.rpt w]
global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt -verbose
puts "groute: [overflowed $results/route_congestion.rpt] gcells overflow"
estimate_parasitics -global_routing
report_corners groute

# REPAIR AFTER GLOBAL ROUTE
# Setup is repaired only beyond the limit, because the repair also resizes cells on
# paths that meet, and its buffers crowd the routes. Hold repair touches only the
# ends under their margins.
global_route -start_incremental
repair_limits
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_limit} {
  repair_timing -setup -setup_margin $route_setup_limit
}
repair_hold
# The delay cells of hold repair have slow edges, and the SRAMs' inputs allow 0.6 ns.
repair_limits
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
report_hold_buffers repaired
# Kept for the congestion map, also when the stage stops below.
write_db $results/groute_repaired.odb
write_def $results/groute_repaired.def

# Overflow beyond the limit stops the stage here, before any detailed routing.
set overflow [overflowed $results/route_congestion.rpt]
puts "repaired: $overflow gcells overflow"
if {$overflow > $route_overflow_limit} {
  error "global route: $overflow gcells overflow after repair, see route_congestion.rpt"
}

# So does a gcell whose usage exceeds its capacity without the reserve. The report
# names no layer, so the smallest adjustment gives the least capacity it can have had.
proc over_tracks {report} {
  global layer_adjustment
  set least [tcl::mathfunc::min {*}[dict values $layer_adjustment]]
  set file [open $report]
  set count 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
    if {$usage > $capacity / (1.0 - $least)} {
      incr count
    }
  }
  close $file
  return $count
}
set over [over_tracks $results/route_congestion.rpt]
puts "repaired: $over gcells over their tracks without the reserve"
if {$over > $route_track_overflow_limit} {
  error "global route: $over gcells over their tracks, see route_congestion.rpt"
}

# So does a setup miss that an ECO on the routed layout could not be expected to mend.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_setup_stop} {
  error [format "global route: setup WNS %.3f ns after repair, stop at %.3f ns" $worst $route_setup_stop]
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1

# ANTENNAS
# Each repair is followed by another detailed route, which also joins the new diodes.
if {[check_antennas -report_file $results/route_antenna.rpt] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
    -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
  check_antennas -report_file $results/route_antenna.rpt
}

write_db $results/route.odb
write_def $results/route.def
