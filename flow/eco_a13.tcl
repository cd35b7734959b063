source flow/settings.tcl
source flow/settings_a13.tcl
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

# PLACEMENT BEFORE
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set before [placement_snapshot]

# REGISTERS
# Registers pair with the RTL's by the names that synthesis gave them.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z_]+_$} $name -> register]} {
    dict set flops $register $inst
  }
}

proc flop {register} {
  global flops
  if {![dict exists $flops $register]} { error "eco: no register $register" }
  dict get $flops $register
}

# CONES OF RTL 1.3
# Release 1.3 changes the frame controller's late-sweep count and adds the registers that
# pair delayed frames with look-ahead frames. The input cones of those registers in RTL
# 1.3's netlist are copied in, cut at register outputs and ports, and the old cones that
# lose their last load are removed.
source $cone_file
set changed [dict create]
set added_cells {}

proc mark {args} {
  global changed
  foreach item $args { dict set changed [$item getName] 1 }
}

# New registers are scan flops on the old names, each with a tie cell for its unused reset.
# The database keeps a bus bit's brackets escaped, as the netlist reader wrote them, and
# the extracted parasitics only match names in that form.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
set scan_of [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set place [[flop $register_anchor] getLocation]
set new_flops {}
set old_nets {}
set reconnected 0
foreach entry $eco_registers {
  lassign $entry register instance master data
  if {[dict exists $flops $register]} continue
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_of $master]] [db_name $instance]]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  lappend new_flops $inst
  set q [odb::dbNet_create $block [db_name $register]]
  [$inst findITerm Q] connect $q
  mark $q
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [db_name ${instance}_tie]]
  $tie setLocation {*}$place
  $tie setPlacementStatus PLACED
  lappend added_cells $tie
  set tie_net [odb::dbNet_create $block [db_name ${register}_tie]]
  [$tie findITerm L_HI] connect $tie_net
  [$inst findITerm RESET_B] connect $tie_net
  mark $tie_net
  dict set flops $register $inst
  puts "change: register $register added"
}

# Cut points are found by register or port name.
set net [dict create]
foreach entry $eco_cuts {
  lassign $entry key kind name
  if {$kind eq "register"} {
    set found [[[flop $name] findITerm Q] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set found [$bterm getNet]
  }
  if {$found eq "NULL"} { error "eco: cut point $key has no net" }
  dict set net $key $found
  mark $found
}

# Cells keep their netlist's output net names under an ECO prefix.
set serial 0
foreach entry $eco_cells {
  lassign $entry instance master pins
  foreach {pin key} $pins {
    set output [[[$db findMaster $master] findMTerm $pin] getIoType]
    if {$output eq "OUTPUT" && ![dict exists $net $key]} {
      dict set net $key [odb::dbNet_create $block u_frame_ctrl.eco13_net[incr serial]]
    }
  }
}
set serial 0
foreach entry $eco_cells {
  lassign $entry instance master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] u_frame_ctrl.eco13_cell[incr serial]]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  foreach {pin key} $pins {
    if {![dict exists $net $key]} { error "eco: net $key of $instance is neither cut nor driven in the cone" }
    [$inst findITerm $pin] connect [dict get $net $key]
    mark [dict get $net $key]
  }
}

# Every register's D takes its new cone. An old cone loses its load and is removed below.
foreach entry $eco_registers {
  lassign $entry register instance master data
  set d [[flop $register] findITerm D]
  set old [$d getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $d disconnect
  }
  $d connect [dict get $net $data]
  mark [dict get $net $data]
  incr reconnected
}
puts "change: [llength $eco_cells] cone cells, [llength $eco_cuts] cut points, [llength $new_flops] new registers"

# DEAD CELLS
# A cell of an old cone goes when none of its outputs has a load left, and its inputs
# are then looked at in turn.
set removed_cells {}
set destroyed [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  if {[dict exists $destroyed $current] || [$current getBTerms] ne ""} continue
  set loads [lmap iterm [$current getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] > 0} continue
  set drivers [lmap iterm [$current getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[$inst findITerm Q] ne "NULL"} { error "eco: register [$inst getName] would lose its last load" }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      lappend inputs $input_net
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
    foreach input_net $inputs { mark $input_net }
  }
  dict set destroyed $current 1
  odb::dbNet_destroy $current
}
foreach cell $removed_cells {
  puts "change: removed [lindex $cell 0] ([lindex $cell 1])"
}

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the mean of the cells that it connects to, a few times over, so
# that the gates sit between the registers they join before legalization.
proc settle {cells passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour_inst [$other getInst]
          if {$neighbour_inst eq $inst} continue
          set box [$neighbour_inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
}
settle $added_cells 8

# CLOCK LEAVES AND SCAN CHAINS
# The leaves near the frame controller are full, so each new register takes the clk_core
# leaf nearest to it that drives fewer than the fanout limit. It goes ahead of the
# nearest clk_core scan flop in that flop's chain, on its scan enable.
set leaves {}
foreach clock_net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$clock_net getName]]} continue
  set sinks [llength [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  set driver [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  lappend leaves [list $clock_net $sinks {*}[$driver getLocation]]
}
set scan_flops {}
foreach inst [dict values $flops] {
  if {[lsearch -exact $new_flops $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} continue
  if {[string match clknet_leaf_*_clk_core [[[$inst findITerm CLK] getNet] getName]]} { lappend scan_flops $inst }
}

proc nearest {place items} {
  set best ""
  set best_distance 0
  foreach item $items {
    lassign $item object x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  list $best $best_distance
}

foreach new_flop $new_flops {
  set place [$new_flop getLocation]
  set open_leaves [lmap leaf $leaves { expr {[lindex $leaf 1] < $leaf_fanout_limit ? [list $leaf {*}[lrange $leaf 2 3]] : [continue]} }]
  if {[llength $open_leaves] == 0} { error "eco: no clk_core leaf with fewer than $leaf_fanout_limit sinks" }
  lassign [nearest $place $open_leaves] leaf leaf_distance
  set clock_net [lindex $leaf 0]
  set sinks [lindex $leaf 1]
  set index [lsearch -exact $leaves $leaf]
  lset leaves $index 1 [expr {$sinks + 1}]
  lassign [nearest $place [lmap inst $scan_flops { list $inst {*}[$inst getLocation] }]] neighbour distance
  set scan_in [[$neighbour findITerm SCD] getNet]
  [$new_flop findITerm CLK] connect $clock_net
  [$new_flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  [$new_flop findITerm SCD] connect $scan_in
  [$neighbour findITerm SCD] disconnect
  [$neighbour findITerm SCD] connect [[$new_flop findITerm Q] getNet]
  set scan_delay [insert_buffer -buffer_cell $scan_hold_cell -load_pins [list "[string map {\\ {}} [$neighbour getName]]/SCD"] \
    -buffer_name scan_hold -net_name scan_hold]
  lappend added_cells $scan_delay
  mark [[$neighbour findITerm SCD] getNet]
  lappend scan_flops $new_flop
  mark $scan_in
  $new_flop setLocation {*}[lrange $leaf 2 3]
  puts [format "change: register %s on clock leaf %s (%d sinks before, driver %.1f um away), ahead of %s (%.1f um away)" \
    [$new_flop getName] [$clock_net getName] $sinks [expr {$leaf_distance / 1000.0}] [$neighbour getName] [expr {$distance / 1000.0}]]
}

# A short leaf wire keeps the leaf's other sinks, clock gates among them, on time, so
# each new register sits at its leaf's driver and the gates settle again around it.
set cone_cells [lmap inst $added_cells { expr {[lsearch -exact $new_flops $inst] < 0 ? $inst : [continue]} }]
settle $cone_cells 8

global_connect
puts "change: [llength $added_cells] cells added, [llength $removed_cells] removed, $reconnected register inputs reconnected"
report_corners changed

# REPAIR
# Repair may act only on the changed nets: elsewhere it would mend, to its margins on
# the extracted wires, nets that met their limits at sign-off. The clock nets are left
# as they are, since the tree is frozen.
# Each step's new cells are listed with the net on their input.
set open_nets [lmap name [dict keys $changed] { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $open_nets]
puts "repair: [llength $open_nets] nets open to repair"

# Cells that were there before keep their size too: resizing them for hold or setup
# slowed unrelated paths that share a cut point.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}

proc repair_step {kind command} {
  global block
  set known [dict create]
  foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
  uplevel #0 $command
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    set served {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend served [[$iterm getNet] getName] }
    }
    puts "repair: $kind [$inst getName] [[$inst getMaster] getName] on [join $served { }]"
    incr count
  }
  puts "repair: $kind $count cells"
  return $count
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_step limits repair_limits
# The late count's registers sit far from the inputs of their new cone, and one round of
# setup repair may stop short, so it runs again while the estimate is under the margin.
for {set round 0} {$round < 3 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {incr round} {
  repair_step setup "repair_timing -setup -setup_margin $setup_margin"
}
repair_step hold repair_hold

# Hold repair leaves a few endpoints short of the margin on the scan inputs that follow
# the new registers, whose leaves are early. Each gets a delay cell ahead of its pin.
proc mend_hold {} {
  global hold_mend_margin hold_mend_cell
  set mended 0
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $hold_mend_margin] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      puts "repair: hold short at $name, net closed to repair"
      continue
    }
    insert_buffer -buffer_cell $hold_mend_cell -load_pins [list $name] -buffer_name hold_mend -net_name hold_mend
    incr mended
  }
  return $mended
}
for {set round 0} {$round < 3} {incr round} {
  if {[repair_step hold_mend mend_hold] == 0} break
}
repair_step limits repair_limits
unset_dont_touch [get_nets *]
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# LEGALIZATION
legalize_changed $before

# CHAINS AFTER
# Each chain is walked from its head through the scan inputs, across the buffers and
# inverter pairs that repair put on the scan nets, and its length is written to the new chain list.
proc next_in_chain {inst} {
  set found {}
  set nets [list [[$inst findITerm Q] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $load
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[llength $found] > 1} { error "eco: [$inst getName] feeds [llength $found] scan inputs" }
  return [lindex $found 0]
}

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set chain_growth 0
set chain_list [open $start_chains]
set chain_out [open $results/scan_chains.txt w]
while {[gets $chain_list line] >= 0} {
  lassign [string map {\\ {}} $line] index clock length first last
  if {![dict exists $by_name $first]} { error "eco: chain $index head $first not found" }
  set head [dict get $by_name $first]
  set count 1
  set inst $head
  while {[set next [next_in_chain $inst]] ne ""} {
    set inst $next
    incr count
  }
  if {[string map {\\ {}} [$inst getName]] ne $last} {
    error "eco: chain $index ends at [$inst getName], not at $last"
  }
  puts "chain: $index $clock $length -> $count"
  if {$count < $length || $count > $length + [llength $new_flops]} { error "eco: chain $index changed length from $length to $count" }
  incr chain_growth [expr {$count - $length}]
  regsub {^(\S+\s+\S+\s+)\d+} $line "\\1$count" line
  puts $chain_out $line
}
close $chain_list
close $chain_out
if {$chain_growth != [llength $new_flops]} { error "eco: the chains grew by $chain_growth flops for [llength $new_flops] new registers" }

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
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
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
route_changed

# FILL
filler_placement $fill_cells
global_connect

# SETUP ON SIGN-OFF'S PARASITICS
# The flow's own extraction read the late count's path 0.15 ns better than sign-off, so
# the routed layout is timed as sign-off times it, and setup is repaired again on the
# changed nets when it is short.
define_process_corner -ext_model_index 0 X
signoff_parasitics routed
set rerouted_again 0
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $routed_setup_margin} {
  set routed_before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets [dict keys $touched]]
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  repair_step setup_routed "repair_timing -setup -setup_margin $routed_setup_margin"
  unset_dont_touch [get_nets *]
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  legalize_changed $routed_before
  set rerouted_again [unwire_changed $routed_before]
  puts "repair: $rerouted_again nets rerouted after the routed repair"
  global_route -end_incremental
  route_changed
  filler_placement $fill_cells
  global_connect
  signoff_parasitics rerouted
}
eco_summary $before $removed [expr {[dict size $touched] + $rerouted_again}] $move_limit_percent

check_placement
check_antennas -report_file $results/final_antenna.rpt
drt::check_drc -output_file $results/final_drc.rpt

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

# CHANGED PATHS
set data_nets [lmap entry $eco_registers { [[[flop [lindex $entry 0]] findITerm D] getNet] getName }]
report_checks -path_delay min -scene fast -through [get_nets $data_nets] -format end -group_path_count 8
report_checks -path_delay max -scene slow -through [get_nets $data_nets] -format end -group_path_count 8
report_checks -path_delay max -scene slow -through [get_nets $data_nets]
