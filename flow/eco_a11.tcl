source flow/settings.tcl
source flow/settings_a11.tcl
source flow/corners.tcl
source flow/timing.tcl

read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
read_spef $start/final.spef
report_corners start

# PLACEMENT BEFORE
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# CHANGED LOGIC
# Release 1.1 keeps the first cell's corner registers equal to word 0 of gain banks 0
# and 1. Each bit takes the write on the bank's pin registers under its mask, ahead of
# the read between frames:
#   first_wordB[i].D = (wen_q & addr_q == 0 & wmask_q[i]) ? wdata_q[i] : old D
# The pin registers and the corner registers are found by the names that synthesis
# gave them, tie cells aside, and every one must be there. A new cell's name differs
# from its output net's, which a netlist cannot share.
set pin_nets [dict create]
set corner_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_gain_ram\[([01])\]\.(wen_q|addr_q|wdata_q|wmask_q)(?:\[([0-9]+)\])?\$} $name -> bank signal bit]} {
    dict set pin_nets $bank,$signal,$bit [[$inst findITerm Q] getNet]
  } elseif {[regexp {^u_gain_interp\.first_word([01])\[([0-9]+)\]\$} $name -> bank bit]} {
    dict set corner_flops $bank,$bit $inst
  }
}
foreach bank {0 1} {
  set wanted [list $bank,wen_q,]
  for {set bit 0} {$bit < 8} {incr bit} { lappend wanted $bank,addr_q,$bit }
  for {set bit 0} {$bit < 32} {incr bit} { lappend wanted $bank,wdata_q,$bit $bank,wmask_q,$bit }
  foreach key $wanted {
    if {![dict exists $pin_nets $key]} { error "eco: no pin register $key of gain bank $bank" }
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $corner_flops $bank,$bit]} { error "eco: no corner register first_word$bank\[$bit\]" }
  }
}

proc add_cell {master name location} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set changed [dict create]
set reconnected 0
foreach bank {0 1} {
  set near [[lindex [[dict get $pin_nets $bank,wen_q,] getITerms] 0] getInst]
  set place [$near getLocation]

  # Word 0 written
  set low [add_cell sg13g2_nor4_1 u_gain_interp.corner_address_low_nor$bank $place]
  set high [add_cell sg13g2_nor4_1 u_gain_interp.corner_address_high_nor$bank $place]
  set write [add_cell sg13g2_and3_1 u_gain_interp.corner_write_and$bank $place]
  set low_net [add_net u_gain_interp.corner_address_low$bank]
  set high_net [add_net u_gain_interp.corner_address_high$bank]
  set write_net [add_net u_gain_interp.corner_write$bank]
  foreach pin {A B C D} bit {0 1 2 3} {
    join_pin $low $pin [dict get $pin_nets $bank,addr_q,$bit]
    join_pin $high $pin [dict get $pin_nets $bank,addr_q,[expr {$bit + 4}]]
  }
  join_pin $low Y $low_net
  join_pin $high Y $high_net
  join_pin $write A [dict get $pin_nets $bank,wen_q,]
  join_pin $write B $low_net
  join_pin $write C $high_net
  join_pin $write X $write_net

  # Each bit under its mask
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [dict get $corner_flops $bank,$bit]
    set place [$flop getLocation]
    set select [add_cell sg13g2_and2_1 u_gain_interp.corner_select_and${bank}_$bit $place]
    set mux [add_cell sg13g2_mux2_1 u_gain_interp.corner_mux${bank}_$bit $place]
    set select_net [add_net u_gain_interp.corner_select${bank}_$bit]
    set next_net [add_net u_gain_interp.corner_next${bank}_$bit]
    set data [$flop findITerm D]
    set old_net [$data getNet]
    join_pin $select A $write_net
    join_pin $select B [dict get $pin_nets $bank,wmask_q,$bit]
    join_pin $select X $select_net
    join_pin $mux A0 $old_net
    join_pin $mux A1 [dict get $pin_nets $bank,wdata_q,$bit]
    join_pin $mux S $select_net
    join_pin $mux X $next_net
    $data disconnect
    $data connect $next_net
    incr reconnected
    foreach net [list $select_net $next_net $old_net [dict get $pin_nets $bank,wmask_q,$bit] [dict get $pin_nets $bank,wdata_q,$bit]] {
      dict set changed [$net getName] 1
    }
  }
  foreach net [list $low_net $high_net $write_net [dict get $pin_nets $bank,wen_q,]] {
    dict set changed [$net getName] 1
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set changed [[dict get $pin_nets $bank,addr_q,$bit] getName] 1
  }
}
global_connect
puts "change: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $reconnected register inputs reconnected"
report_corners changed

# REPAIR
# The new nets run from the bank's pin registers to the interpolator. Repair may act
# only on the changed nets: elsewhere it would mend, to its margins on the extracted
# wires, nets that met their limits at sign-off. The clock nets are left as they are,
# since the tree is frozen.
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [dict keys $changed]]
puts "repair: [dict size $changed] nets open to repair"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_limits
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup
}
repair_hold
repair_limits
unset_dont_touch [get_nets *]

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
# Every net on a new, moved or resized cell loses its wires, so the router joins it
# again. The summary counts by unit, the instance name's first part.
set added 0
set moved 0
set resized 0
set touched [dict create]
set units [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    set kind added
  } elseif {[lrange $now 0 1] ne [lrange [dict get $before $name] 0 1]} {
    incr moved
    set kind moved
  } elseif {[lindex $now 2] ne [lindex [dict get $before $name] 2]} {
    incr resized
    set kind resized
  } else {
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "repair"}]
  dict incr units "$unit $kind"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} { incr removed }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set start_count [dict size $before]
set moved_percent [expr {100.0 * $moved / $start_count}]
foreach key [lsort [dict keys $units]] {
  puts "unit: $key [dict get $units $key]"
}
puts [format "eco: %d cells added, %d removed, %d moved (%.2f%% of %d), %d resized, %d nets rerouted" \
  $added $removed $moved $moved_percent $start_count $resized [dict size $touched]]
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

# CHANGED PATHS
report_checks -path_delay min -scene fast -through [get_nets u_gain_interp.corner_next*] -format end -group_path_count 4
report_checks -path_delay max -scene slow -through [get_nets u_gain_interp.corner_next*] -format end -group_path_count 4
report_checks -path_delay min -scene fast -through [get_nets u_gain_interp.corner_next*]
