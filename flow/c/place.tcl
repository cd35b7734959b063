source flow/c/settings.tcl
source flow/open.tcl

read_db $results/pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# CHANNEL MOUTHS
# The history and lane channels overflowed by a track or two where they open toward the
# corridor. Soft blockages there keep the placer's logic out and leave room for buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($mouth_depth * $dbu)}]
foreach pair {{u_hist_ram 0 u_hist_ram 2} {u_hist_ram 1 u_hist_ram 3} {u_lin_ram 1 u_lin_ram 0} {u_lin_ram 3 u_lin_ram 2}} {
  lassign $pair upper_group upper_index lower_group lower_index
  set upper [[macro $upper_group $upper_index] getBBox]
  set lower [[macro $lower_group $lower_index] getBBox]
  set west_of_corridor [expr {[$upper xMax] < [[$block getCoreArea] xMax] / 2}]
  set edge [expr {$west_of_corridor ? [$upper xMax] : [$upper xMin]}]
  set mouth [odb::dbBlockage_create $block [expr {$edge - $depth}] [$lower yMax] [expr {$edge + $depth}] [$upper yMin]]
  $mouth setSoft
}

# GLOBAL PLACEMENT
# Routability-driven, because the first full-size run left cells packed at the
# channel mouths while the die's corners stayed empty.
global_placement -density $place_density -routability_driven

# CLOCK GATES
# Each gate goes to the centre of the registers that it clocks, so the tree reaches
# its bank through it and its output net stays short.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  incr moved
}
puts "clock gates: $moved placed at their banks"

# PIN CHANNELS
# The gaps between facing macro rows, taken from the placed macros.
proc gap {upper lower} {
  set top [$upper getBBox]
  set bottom [$lower getBBox]
  list [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]
}
set channels {}
foreach pair {{u_hist_ram 0 u_hist_ram 2} {u_hist_ram 1 u_hist_ram 3} {u_lin_ram 1 u_lin_ram 0}
              {u_lin_ram 3 u_lin_ram 2} {u_gain_ram 0 u_gain_ram 2} {u_gain_ram 1 u_gain_ram 3}} {
  lassign $pair upper_group upper_index lower_group lower_index
  lappend channels [gap [macro $upper_group $upper_index] [macro $lower_group $lower_index]]
}
set crowded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      lappend crowded [$inst getName]
      break
    }
  }
}
puts "pin channels: [llength $crowded] cells padded"
set_placement_padding -instances $crowded -left $channel_padding -right $channel_padding

# SPARE CELLS
# Only a release that carries spare cells names the step that adds them.
if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(SPARE_CELLS)
}

# SCAN STITCH
# Each flop's domain is the clock port that its clock pin traces back to through
# buffers and clock gates.
set block [ord::get_db_block]
proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage is stitched just ahead of the flop that it feeds, so
# that it feeds nothing else and no chain ends on it.
set scan_masters [lmap {plain scan} $scan_flops { set scan }]
set flops_all [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]}
}]
array set follower {}
array set taken {}
foreach inst $flops_all {
  if {![string match *stage1_q* [string map {\\ ""} [$inst getName]]]} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "synchronizer stage [$inst getName] feeds more than one flop"
  }
  set next [[lindex $loads 0] getInst]
  set follower([$inst getName]) $next
  set taken([$next getName]) 1
}
array set units {}
foreach inst $flops_all {
  if {[info exists taken([$inst getName])]} continue
  set clock [clock_of [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    error "scan flop [$inst getName] has no known clock ($clock)"
  }
  lappend units($clock) [list {*}[centre $inst] $inst]
}

# Orders a group of flops in a serpentine of horizontal bands.
proc serpentine {group} {
  set band_count [expr {max(1, int(sqrt([llength $group] / 8.0)))}]
  set by_y [lsort -integer -index 1 $group]
  set per_band [expr {int(ceil([llength $by_y] / double($band_count)))}]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set members [lsort -integer -index 0 {*}[expr {$band % 2 ? "-decreasing" : ""}] $members]
    lappend order {*}[lmap member $members { lindex $member 2 }]
  }
  return $order
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $results/scan_chains.txt w]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set by_x [lsort -integer -index 0 $units($clock)]
  set per_chain [expr {int(ceil([llength $by_x] / double([llength $chains])))}]
  set part 0
  foreach chain $chains {
    set group [lrange $by_x [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    incr part
    set flops {}
    foreach inst [serpentine $group] {
      lappend flops $inst
      if {[info exists follower([$inst getName])]} {
        lappend flops $follower([$inst getName])
      }
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $previous
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    # The RTL ties scan_out low: the chain's buffer takes over the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set out [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    lassign [centre [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set drivers [$tied getITerms]
      if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
      }
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      }
    }
    puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
}
close $report

# REPAIR AND LEGALIZE
# Repair buffers the high fan-out nets, scan_en among them, then sizes and buffers the
# setup paths with placement parasitics, before the clock tree exists.
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns -max_utilization $place_max_utilization
detailed_placement
check_placement
report_worst_slack -max
report_tns

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
