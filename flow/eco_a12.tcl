source flow/settings.tcl
source flow/settings_a12.tcl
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

# REGISTERS OF THE CHANGE
# Release 1.2 changes the frame controller's sweep start beside a delayed frame and its
# late-sweep count. The registers it reads and writes are found by the names that
# synthesis gave them, and every one must be there.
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

proc q_of {register} {
  [[flop $register] findITerm Q] getNet
}

set wanted {
  la_valid_q la_user_q[0] la_user_q[1] dv_valid_q dv_user_q[0] dv_user_q[1] core_reset
  u_frame_ctrl.u_la_position.open_q u_frame_ctrl.u_dv_position.open_q u_frame_ctrl.la_sof_only_q
  u_frame_ctrl.next_valid_q u_frame_ctrl.close_wait_q u_frame_ctrl.running_q u_frame_ctrl.token_new_q
  u_frame_ctrl.beside_q u_frame_ctrl.look_q[283]
}
for {set bit 0} {$bit < 3} {incr bit} { lappend wanted u_frame_ctrl.token_wait_q\[$bit\] }
for {set bit 0} {$bit < 8} {incr bit} { lappend wanted u_frame_ctrl.late_count_q\[$bit\] }
for {set bit 0} {$bit < 11} {incr bit} {
  lappend wanted u_frame_ctrl.u_dv_position.y_q\[$bit\] u_frame_ctrl.next_geom_q\[[expr {154 + $bit}]\]
}
set net [dict create]
foreach register $wanted {
  dict set net $register [q_of $register]
}

# The open register's next state tells a counted end from an early close: it falls at
# the end and stays up at an early close.
dict set net la_open_next [[[flop u_frame_ctrl.u_la_position.open_q] findITerm D] getNet]

# GATES
set gate_pins {
  inv   {sg13g2_inv_1   {A}          Y}
  and2  {sg13g2_and2_1  {A B}        X}
  and3  {sg13g2_and3_1  {A B C}      X}
  or2   {sg13g2_or2_1   {A B}        X}
  or4   {sg13g2_or4_1   {A B C D}    X}
  nor3  {sg13g2_nor3_1  {A B C}      Y}
  nand2 {sg13g2_nand2_1 {A B}        Y}
  xor2  {sg13g2_xor2_1  {A B}        X}
  mux2  {sg13g2_mux2_1  {A0 A1 S}    X}
  and4  {sg13g2_and4_1  {A B C D}    X}
}
set place [[flop $register_anchor] getLocation]
set changed [dict create]
set added_cells {}

proc mark {args} {
  global changed
  foreach item $args { dict set changed [$item getName] 1 }
}

# Adds one gate named after its output net, which it returns. A cell's name differs
# from its output net's, which a netlist cannot share.
proc gate {kind signal args} {
  global block db gate_pins place net added_cells
  lassign [dict get $gate_pins $kind] master inputs output
  set inst [odb::dbInst_create $block [$db findMaster $master] u_frame_ctrl.${signal}_$kind]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  foreach pin $inputs source $args {
    set driver [expr {[dict exists $net $source] ? [dict get $net $source] : $source}]
    [$inst findITerm $pin] connect $driver
    mark $driver
  }
  set out [odb::dbNet_create $block u_frame_ctrl.$signal]
  [$inst findITerm $output] connect $out
  mark $out
  dict set net $signal $out
  return $out
}

# LOOK-AHEAD AND DELAYED EVENTS
gate inv   la_user1_n      la_user_q\[1\]
gate and2  la_active       la_valid_q la_user1_n
gate and2  la_start        la_active la_user_q\[0\]
gate and2  la_early        la_start u_frame_ctrl.u_la_position.open_q
gate or2   la_open         la_start u_frame_ctrl.u_la_position.open_q
gate inv   la_open_next_n  la_open_next
gate and3  la_end          la_active la_open la_open_next_n
gate or2   la_close        la_end la_early
gate inv   dv_user1_n      dv_user_q\[1\]
gate and3  dv_start        dv_valid_q dv_user1_n dv_user_q\[0\]
gate inv   reset_n         core_reset

# CLOSED EARLY
# The pending sweep's frame closed early: taken at every close.
set new_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] {u_frame_ctrl.closed_early_q$_DFFE_PP_}]
$new_flop setLocation {*}$place
$new_flop setPlacementStatus PLACED
lappend added_cells $new_flop
set closed_early [odb::dbNet_create $block u_frame_ctrl.closed_early_q]
[$new_flop findITerm Q] connect $closed_early
dict set net closed_early_q $closed_early
mark $closed_early
gate mux2  closed_early_next   closed_early_q la_early la_close
gate and2  closed_early_d      closed_early_next reset_n
[$new_flop findITerm D] connect [dict get $net closed_early_d]

# PENDING SWEEP OF A COUNTED END
# A look-ahead beat comes ahead of a delayed beat of the same cycle.
gate or2   pending             u_frame_ctrl.next_valid_q u_frame_ctrl.close_wait_q
gate inv   closed_early_n      closed_early_q
gate and2  counted_pending     pending closed_early_n
gate inv   la_early_n          la_early
gate mux2  counted_after       counted_pending la_early_n la_close

# QUIET LOOK-AHEAD SIDE
gate inv   la_active_n         la_active
gate and2  la_sof_quiet        u_frame_ctrl.la_sof_only_q la_active_n
gate inv   la_open_q_n         u_frame_ctrl.u_la_position.open_q
gate or4   la_quiet            la_open_q_n la_start la_end la_sof_quiet

# DELAYED FRAME PAST THE PENDING HEIGHT
# y >= height as a ripple from the lowest bit: where the bits differ, y's bit decides.
gate inv   past_height_n0      u_frame_ctrl.next_geom_q\[154\]
gate or2   past_ge0            u_frame_ctrl.u_dv_position.y_q\[0\] past_height_n0
for {set bit 1} {$bit < 11} {incr bit} {
  set y u_frame_ctrl.u_dv_position.y_q\[$bit\]
  set height u_frame_ctrl.next_geom_q\[[expr {154 + $bit}]\]
  gate xor2 past_differ$bit $y $height
  gate mux2 past_ge$bit past_ge[expr {$bit - 1}] $y past_differ$bit
}
gate inv   dv_start_n          dv_start
gate and3  dv_past             u_frame_ctrl.u_dv_position.open_q dv_start_n past_ge10

# BESIDE
gate inv   la_open_n           la_open
gate and3  beside_pass         dv_past counted_pending la_open_n
gate or2   beside_hold         u_frame_ctrl.beside_q beside_pass
gate inv   la_close_n          la_close
gate and2  beside_kept         beside_hold la_close_n
gate and2  beside_set          counted_after la_quiet
gate mux2  beside_next         beside_kept beside_set dv_start
gate and2  beside_d            beside_next reset_n

# LATE SWEEPS
# An early close counts at the close, so a delayed SOF counts nothing for a running sweep
# once a newer frame has closed, and the two never count in one cycle. Taken apart:
#   late = dv_start & token_hidden & ~la_early & (la_end | counted_pending | running & ~pending)
# The counted end comes last in the cycle, through the open register's next state, so
# each count bit is made for both of its values and la_end picks one at the register.
gate nor3  token_wait_zero     u_frame_ctrl.token_wait_q\[0\] u_frame_ctrl.token_wait_q\[1\] u_frame_ctrl.token_wait_q\[2\]
gate nand2 token_hidden        u_frame_ctrl.token_new_q token_wait_zero
gate and3  late_open           dv_start token_hidden la_early_n
gate inv   pending_n           pending
gate and2  running_alone       u_frame_ctrl.running_q pending_n
gate or2   late_reason         counted_pending running_alone
gate and2  late_known          late_open late_reason
gate and2  late_early          la_early u_frame_ctrl.look_q\[283\]
gate or2   late_step           late_known late_early
gate or2   late_step_end       late_step late_open

# Each bit takes the step through a product of the lower count bits, which the
# registers give early.
gate and2  late_ones01         u_frame_ctrl.late_count_q\[0\] u_frame_ctrl.late_count_q\[1\]
gate and2  late_ones23         u_frame_ctrl.late_count_q\[2\] u_frame_ctrl.late_count_q\[3\]
gate and2  late_ones45         u_frame_ctrl.late_count_q\[4\] u_frame_ctrl.late_count_q\[5\]
gate and3  late_prefix3        u_frame_ctrl.late_count_q\[0\] u_frame_ctrl.late_count_q\[1\] u_frame_ctrl.late_count_q\[2\]
gate and2  late_prefix4        late_ones01 late_ones23
gate and3  late_prefix5        late_ones01 late_ones23 u_frame_ctrl.late_count_q\[4\]
gate and3  late_prefix6        late_ones01 late_ones23 late_ones45
gate and4  late_prefix7        late_ones01 late_ones23 late_ones45 u_frame_ctrl.late_count_q\[6\]
set prefix [dict create 1 u_frame_ctrl.late_count_q\[0\] 2 late_ones01 3 late_prefix3 4 late_prefix4 \
  5 late_prefix5 6 late_prefix6 7 late_prefix7]
for {set bit 0} {$bit < 8} {incr bit} {
  set count u_frame_ctrl.late_count_q\[$bit\]
  foreach case {step step_end} {
    if {$bit == 0} {
      set carry late_$case
    } else {
      set carry [gate and2 late_${case}_carry$bit late_$case [dict get $prefix $bit]]
    }
    gate xor2 late_${case}_sum$bit $count $carry
    gate and2 late_${case}_d$bit late_${case}_sum$bit reset_n
  }
  gate mux2 late_d$bit late_step_d$bit late_step_end_d$bit la_end
}

# RECONNECTED INPUTS
# Each old input cone loses its last load and is removed below.
set old_nets {}
proc reconnect {register signal} {
  global net old_nets reconnected
  set data [[flop $register] findITerm D]
  lappend old_nets [$data getNet]
  $data disconnect
  $data connect [dict get $net $signal]
  incr reconnected
}
set reconnected 0
reconnect u_frame_ctrl.beside_q beside_d
for {set bit 0} {$bit < 8} {incr bit} {
  reconnect u_frame_ctrl.late_count_q\[$bit\] late_d$bit
}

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

# SCAN CHAIN
# The new register goes ahead of its neighbour in that flop's chain, on the neighbour's
# clock leaf, scan enable and a tie cell of its own for the unused reset. The neighbour
# is the nearest clk_core flop on a leaf with room for one more sink.
set neighbour ""
set best_distance 0
foreach inst [dict values $flops] {
  if {$inst eq $new_flop || [$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![string match clknet_leaf_*_clk_core [$clock_net getName]]} continue
  set sinks [llength [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$sinks >= $leaf_fanout_limit} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
  if {$neighbour eq "" || $distance < $best_distance} {
    set neighbour $inst
    set best_distance $distance
    set neighbour_sinks $sinks
  }
}
if {$neighbour eq ""} { error "eco: no clk_core leaf with fewer than $leaf_fanout_limit sinks" }
set chain_neighbour [$neighbour getName]
foreach pin {CLK SCE SCD} {
  dict set neighbour_net $pin [[$neighbour findITerm $pin] getNet]
}
[$new_flop findITerm CLK] connect [dict get $neighbour_net CLK]
[$new_flop findITerm SCE] connect [dict get $neighbour_net SCE]
[$new_flop findITerm SCD] connect [dict get $neighbour_net SCD]
[$neighbour findITerm SCD] disconnect
[$neighbour findITerm SCD] connect $closed_early
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] {u_frame_ctrl.closed_early_q$_DFFE_PP__tie}]
$tie setLocation {*}$place
$tie setPlacementStatus PLACED
lappend added_cells $tie
set tie_net [odb::dbNet_create $block u_frame_ctrl.closed_early_tie]
[$tie findITerm L_HI] connect $tie_net
[$new_flop findITerm RESET_B] connect $tie_net
mark $tie_net [dict get $neighbour_net SCD]
puts [format "change: register u_frame_ctrl.closed_early_q on clock leaf %s (%d sinks before), scan enable %s, ahead of %s, %.1f um from %s" \
  [[dict get $neighbour_net CLK] getName] $neighbour_sinks [[dict get $neighbour_net SCE] getName] $chain_neighbour \
  [expr {$best_distance / 1000.0}] $register_anchor]

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the mean of the cells that it connects to, a few times over, so
# that the gates sit between the registers they join before legalization.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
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
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_step limits repair_limits
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_step setup {repair_timing -setup}
}
repair_step hold repair_hold
repair_step limits repair_limits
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
  if {$count != $length && $count != $length + 1} { error "eco: chain $index changed length from $length to $count" }
  regsub {^(\S+\s+\S+\s+)\d+} $line "\\1$count" line
  puts $chain_out $line
}
close $chain_list
close $chain_out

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
report_checks -path_delay min -scene fast -through [get_nets {u_frame_ctrl.beside_d u_frame_ctrl.late_d* u_frame_ctrl.closed_early_d}] -format end -group_path_count 4
report_checks -path_delay max -scene slow -through [get_nets {u_frame_ctrl.beside_d u_frame_ctrl.late_d* u_frame_ctrl.closed_early_d}] -format end -group_path_count 4
report_checks -path_delay max -scene slow -through [get_nets {u_frame_ctrl.beside_d u_frame_ctrl.late_d* u_frame_ctrl.closed_early_d}]
