source flow/c/settings.tcl

read_db $results/eco.odb
set block [ord::get_db_block]
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# CHANGED NETS
# Only the nets whose pins changed lose their wires. The router may still move other
# nets' wires to make way, which a change in the metal layers allows.
set in [open $results/changed_nets.txt]
set names [split [string trim [read $in]] \n]
close $in
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

global_route -start_incremental
set before [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  dict set before $name [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "route: [llength $names] nets unwired and routed again"

# DETAILED ROUTE
# No antenna repair runs, and a violation stops the run, since a diode or a moved cell
# would change the base layers. The cell check below also stops on any cell that the
# router itself might add.
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
set antennas [check_antennas -report_file $results/route_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  error "route: $antennas antenna violations, which only a diode or a moved cell would mend"
}

# WIRE ADDED
set added 0.0
foreach name $names {
  set length [wire_length [$block findNet $name]]
  puts [format "route: %s %.1f um, was %.1f um" $name $length [dict get $before $name]]
  set added [expr {$added + $length - [dict get $before $name]}]
}
puts [format "route: %.1f um of wire added on the changed nets" $added]

# BASE LAYERS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    error "route: $name was added"
  }
  if {[dict get $snapshot $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "route: $name was moved or resized"
  }
  dict unset snapshot $name
}
if {[dict size $snapshot]} {
  error "route: [dict size $snapshot] cells removed"
}

write_db $results/route.odb
write_def $results/route.def
