source flow/settings.tcl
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
# Overflow is reported, not fatal, so the congestion map can be looked at.
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns
report_tns

write_db $results/groute.odb
write_guides $results/groute.guide
