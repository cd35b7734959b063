source flow/c/settings.tcl
source flow/open.tcl

read_db $results/place.odb
read_sdc $sdc
source $platform/setRC.tcl

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is reported, not fatal, so the congestion map can be looked at. The router
# writes no report without overflow, so an empty one stands for that.
file delete -force $results/congestion.rpt
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose
if {![file exists $results/congestion.rpt]} {
  close [open $results/congestion.rpt w]
}

estimate_parasitics -global_routing
report_wns
report_tns

# PATHS
# The worst path of each endpoint group, read before the tree is built.
sta::with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3}
set file [open $results/groute_paths.rpt w]
puts $file $paths
close $file

write_db $results/groute.odb
write_guides $results/groute.guide
