# Release 3.4's repair of two nets at the end of the eco stage (commit 16a9584, runs 95
# and 96), with the nets in flow/d/settings.tcl. Release 3.5's build does not run it.
source flow/d/settings.tcl
source flow/eco_steps.tcl

read_db $results/eco.odb
set block [ord::get_db_block]
set before [placement_snapshot]

# DIODES AT MACRO PINS
# The legalizer moves each new diode from its macro pin to the nearest free site.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco nets: no net $name"
  }
  set pin NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    error "eco nets: $name reaches no macro input"
  }
  set box [$pin getBBox]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
  $diode setOrient R0
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
legalize_changed $before
set rerouted [unwire_changed $before]

# NETS ROUTED AGAIN
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco nets: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
route_changed
set violations [check_antennas -report_file $results/eco_antenna.rpt]
foreach inst [$block getInsts] {
  if {[string match eco_antenna_* [$inst getName]]} {
    puts [format "eco nets: %s at %.2f %.2f um on %s" [$inst getName] {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}] \
      [[[$inst findITerm A] getNet] getName]]
  }
}
puts "eco nets: $diodes antenna diodes, $rerouted nets rerouted, $violations antenna violations"
if {$violations} {
  error "eco nets: $violations antenna violations"
}
check_placement
write_db $results/eco.odb
