# Stepping C's settings with release 2.1's spares, or a later stepping's.
set settings_files [expr {[info exists ::env(SPARE_SETTINGS)] ? $::env(SPARE_SETTINGS) : "flow/c/settings.tcl flow/c21/settings.tcl"}]
foreach settings $settings_files {
  source $settings
}
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

# INPUTS
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "final"}]
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}
# A metal change lists the spares it used, whose ties are cut and outputs joined.
set spare_used {}
if {[info exists ::env(SPARE_USED)]} {
  set in [open $::env(SPARE_USED)]
  set spare_used [split [string trim [read $in]] \n]
  close $in
}
if {[info exists ::env(SPARE_AMEND)]} {
  source $::env(SPARE_AMEND)
}

set misses 0
proc verdict {ok what detail} {
  global misses
  puts "[expr {$ok ? "ok  " : "MISS"}]  $what: $detail"
  if {!$ok} {
    incr misses
  }
}

# PLACES
# Every spare cell stands where the placement step fixed it, with its orientation.
set listed [dict create]
set groups_listed [dict create]
set file [open $results/spare_cells.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign $line unit group name master x y
  dict set listed $name [list $unit $master $x $y]
  dict lappend groups_listed "$unit $group" $name
}
close $file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}
set moved {}
set by_unit [dict create]
dict for {name entry} $listed {
  lassign $entry unit master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name missing"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || abs([microns $inst_x] - $x) > 0.005 || abs([microns $inst_y] - $y) > 0.005} {
    lappend moved $name
  }
  dict lappend by_unit $unit $inst
}
verdict [expr {![llength $moved]}] "spare places" \
  "[dict size $listed] spare cells, [llength $moved] moved, resized or missing [lrange $moved 0 4]"

# CONNECTIONS
# A gate has every input on a tie of its group and its output open. A flop takes the
# clock tree, scan_en and its chain, with its reset on a tie-high and its data on a tie.
proc spare_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return [[$other getInst] getMaster]
    }
  }
  return [expr {[llength [$net getBTerms]] ? "port" : ""}]
}

# The port that drives a pin through buffers, if any.
proc spare_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set input [[$other getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc spare_tied {iterm master} {
  set driver [spare_driver $iterm]
  expr {$driver ne "" && $driver ne "port" && [$driver getName] eq $master}
}

# Units on other clocks than release 2.1's, where the stepping has them.
set units_checked $spare_units
set unit_clocks [dict create]
if {[info exists spare_units_d]} {
  lappend units_checked {*}$spare_units_d
  set unit_clocks $spare_unit_clocks
}
set spreads [dict create]
foreach clock [lsort -unique [concat $spare_clock [dict values $unit_clocks]]] {
  dict set spreads $clock [arrival_spread [clock_registers $clock] slow]
}
set owners [dict create]
foreach leaf [clock_leaves] {
  lassign $leaf net port gated owner
  dict set owners [$net getName] [list $port $gated $owner]
}
puts [format "%-18s %6s %6s %6s %8s %9s %9s %10s %10s" unit flops gates ties area earliest latest "own leaf" "free sinks"]
set free [free_sinks $spare_clock]

# The tree builder clusters sinks by place, so a spare flop shares its leaf with the
# registers nearest to it, and the leaf may count for another unit. A spare flop must
# stand within the reach of its own unit's registers.
set spare_reach 40.0
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match *.spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst isBlock]} continue
  if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
  dict lappend registers [unit_of $inst] [$inst getLocation]
}
foreach {unit groups flops_needed} $units_checked {
  set clock [expr {[dict exists $unit_clocks $unit] ? [dict get $unit_clocks $unit] : $spare_clock}]
  lassign [dict get $spreads $clock] clock_low clock_mean clock_high
  set flops {}
  set gates 0
  set ties 0
  set area 0.0
  set faults {}
  set own_leaves 0
  set used {}
  foreach inst [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {}}] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {$name in [list $spare_tie_high $spare_tie_low]} {
      incr ties
      continue
    }
    if {$name ne $spare_flop} {
      incr gates
      if {[$inst getName] in $spare_used} {
        lappend used [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm getIoType] eq "INPUT" && ![spare_tied $iterm $spare_tie_low] && ![spare_tied $iterm $spare_tie_high]} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] untied"
        }
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend faults "[$inst getName] output used"
        }
      }
      continue
    }
    lappend flops $inst
    if {![spare_tied [$inst findITerm RESET_B] $spare_tie_high]} {
      lappend faults "[$inst getName]/RESET_B not on a tie-high"
    }
    if {![spare_tied [$inst findITerm D] $spare_tie_low] && ![spare_tied [$inst findITerm D] $spare_tie_high]} {
      lappend faults "[$inst getName]/D untied"
    }
    if {[spare_port [$inst findITerm SCE]] ne $spare_scan_enable} {
      lappend faults "[$inst getName]/SCE not on $spare_scan_enable"
    }
    if {[spare_driver [$inst findITerm SCD]] eq "" || [llength [[[$inst findITerm Q] getNet] getITerms]] < 2
        && ![llength [[[$inst findITerm Q] getNet] getBTerms]]} {
      lappend faults "[$inst getName] not in a chain"
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [expr {[dict exists $owners [$leaf getName]] ? [dict get $owners [$leaf getName]] : {"" 1 ""}}] port gated owner
    if {$port ne $clock || $gated} {
      lappend faults "[$inst getName] on [$leaf getName] ($port, [expr {$gated ? "gated" : "ungated"}])"
    }
    if {$owner eq $unit} {
      incr own_leaves
    }
    lassign [$inst getLocation] x y
    set nearest [tcl::mathfunc::min {*}[lmap point [dict get $registers $unit] {
      expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
    }]]
    if {[microns $nearest] > $spare_reach} {
      lappend faults "[$inst getName] [format %.1f [microns $nearest]] um from its unit's registers"
    }
  }
  set earliest -
  set latest -
  set inside 1
  set pins [lmap inst $flops { get_pins "[string map {\\ \\\\} [$inst getName]]/CLK" }]
  if {[llength $pins]} {
    lassign [arrival_spread $pins slow] low mean high
    set earliest [format %.3f $low]
    set latest [format %.3f $high]
    set inside [expr {$low >= $clock_low - 1e-6 && $high <= $clock_high + 1e-6}]
  }
  set free_count [expr {[dict exists $free $unit] ? [dict get $free $unit] : 0}]
  puts [format "%-18s %6d %6d %6d %8.1f %9s %9s %10d %10s" $unit [llength $flops] $gates $ties $area $earliest $latest $own_leaves \
    [expr {[dict exists $free_sinks_required $unit] ? $free_count : "-"}]]
  verdict [expr {[llength $flops] >= $flops_needed && $inside && ![llength $faults]}] "spare cells $unit" \
    "[llength $flops] flops ($flops_needed needed), [llength $used] gates used, arrivals within the clock's [format "%.3f to %.3f" $clock_low $clock_high] ns: [expr {$inside ? "yes" : "no"}], [llength $faults] faults [lrange $faults 0 2]"
}

# SPARES ON EVERY CLOCK
# Only a stepping whose spares stand on more than one clock checks the chains, the
# reach to the pass-through stages and the register block, and the corridor's ends.
if {[info exists spare_stages]} {
  # Each spare flop's clock port, and the clock that its unit's groups take.
  set spare_flops [dict create]
  dict for {name entry} $listed {
    lassign $entry unit master
    set inst [$block findInst $name]
    if {$master ne $spare_flop || $inst eq "NULL"} continue
    set own [expr {[dict exists $unit_clocks $unit] ? [dict get $unit_clocks $unit] : $spare_clock}]
    dict set spare_flops $name [list $inst $own [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]]
  }

  # CHAINS
  # Each chain is followed from its scan input to the scan input of one flop after
  # another, through the buffers and inverter pairs that repair put in, and must hold
  # the flops that the stitch listed.
  proc scan_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found $inst
          continue
        }
        if {$pin ne "A"} continue
        set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
        foreach {kind output} {is_buffer X is_inverter Y} {
          if {[get_property $cell $kind] && [$inst findITerm $output] ne "NULL"} {
            lappend queue [[$inst findITerm $output] getNet]
          }
        }
      }
    }
    return $found
  }

  set file [open $results/scan_chains.txt]
  set chain_lines [split [string trim [read $file]] \n]
  close $file
  set chain_of [dict create]
  set chain_faults {}
  foreach line $chain_lines {
    lassign $line chain chain_clock count first last
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [set next [scan_next $net]]] == 1} {
      set inst [lindex $next 0]
      if {[dict exists $chain_of [$inst getName]]} break
      lappend members $inst
      dict set chain_of [$inst getName] [list $chain $chain_clock]
      set net [[$inst findITerm Q] getNet]
    }
    set ends [lmap inst [concat [lrange $members 0 0] [lrange $members end end]] { string map {\\ ""} [$inst getName] }]
    if {[llength $next] > 1 || [llength $members] != $count || $ends ne [list $first $last]} {
      lappend chain_faults "chain $chain: [llength $members] flops followed, $count listed"
    }
  }
  set by_chain [dict create]
  dict for {name entry} $spare_flops {
    lassign $entry inst own actual
    if {![dict exists $chain_of $name]} {
      lappend chain_faults "$name in no chain"
      continue
    }
    lassign [dict get $chain_of $name] chain chain_clock
    dict incr by_chain "$chain $chain_clock"
    if {$chain_clock ne $own || $actual ne $own} {
      lappend chain_faults "$name in chain $chain ($chain_clock), clocked by $actual, its own clock $own"
    }
  }
  verdict [expr {![llength $chain_faults]}] "spare chains" \
    "[dict size $spare_flops] spare flops, [join [lmap {key count} [lsort -stride 2 -dictionary $by_chain] { format "%d in chain %s" $count $key }] ", "], [llength $chain_faults] faults [lrange $chain_faults 0 2]"

  # CLOCKS
  set clock_counts [dict create]
  dict for {name entry} $spare_flops {
    dict incr clock_counts [lindex $entry 2]
  }
  set bare [lmap clock [lsort -unique $chain_clocks] { expr {[dict exists $clock_counts $clock] ? [continue] : $clock} }]
  verdict [expr {![llength $bare]}] "spare clocks" \
    "[join [lmap {clock count} $clock_counts { format "%d flops on %s" $count $clock }] ", "][expr {[llength $bare] ? ", none on $bare" : ""}]"

  # REACH
  # Every pass-through stage and the register block have a group of their own clock
  # whose flops all stand within the reach of the stage's or block's own flops.
  foreach {unit groups flops_needed} $spare_units_d {
    set clock [dict get $unit_clocks $unit]
    foreach pattern [expr {[dict exists $spare_stages $unit] ? [dict get $spare_stages $unit] : "$unit.*"}] {
      set targets {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *.spare_* $name] || [$inst isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        if {[[$inst getMaster] getName] eq $clock_gate_cell || ![string match $pattern [string map {\\ ""} $name]]} continue
        lappend targets [$inst getLocation]
      }
      set best {}
      set spans {}
      for {set group 0} {$group < $groups && [llength $targets]} {incr group} {
        set members [expr {[dict exists $groups_listed "$unit $group"] ? [dict get $groups_listed "$unit $group"] : {}}]
        set farthest 0.0
        set clocked 1
        foreach name $members {
          if {![dict exists $spare_flops $name]} continue
          lassign [dict get $spare_flops $name] inst own actual
          set clocked [expr {$clocked && $actual eq $clock}]
          lassign [$inst getLocation] x y
          set nearest [tcl::mathfunc::min {*}[lmap point $targets { expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)} }]]
          set farthest [expr {max($farthest, [microns $nearest])}]
        }
        lappend spans [format "%d %.1f um%s" $group $farthest [expr {$clocked ? "" : " (off $clock)"}]]
        if {$clocked && (![llength $best] || $farthest < [lindex $best 1])} {
          set best [list $group $farthest]
        }
      }
      if {[llength $best]} {
        lassign $best group farthest
        verdict [expr {$farthest <= $spare_reach}] "spare reach $pattern" \
          "group $group of $unit on $clock within [format %.1f $farthest] um of the [llength $targets] flops ([format %.1f $spare_reach] allowed), farthest spare flop by group: [join $spans ", "]"
      } else {
        verdict 0 "spare reach $pattern" "no group of $unit on $clock beside [llength $targets] flops"
      }
    }
  }

  # CORRIDOR ENDS
  # The room left between each corridor blockage and the core's edge, by cell area.
  # Filler cells take the empty sites of a finished layout and are not counted.
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box dx] != round($corridor_width * $dbu)} continue
    set foot [expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2}]
    set low [expr {$foot ? [$core yMin] : [$box yMax]}]
    set high [expr {$foot ? [$box yMin] : [$core yMax]}]
    set cells 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set height [expr {min([$cell yMax], $high) - max([$cell yMin], $low)}]
      if {$width <= 0 || $height <= 0 || [$inst isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
      set area [expr {[microns $width] * [microns $height]}]
      set cells [expr {$cells + $area}]
      if {[string match *.spare_* [$inst getName]]} {
        set spares [expr {$spares + $area}]
      }
    }
    set room [expr {[microns [$box dx]] * [microns [expr {$high - $low}]]}]
    puts [format "corridor %s: %.2f x %.2f um, cells %.1f um2 (%.1f%%) with %.1f um2 of spares, %.1f um2 free" \
      [expr {$foot ? "foot" : "head"}] [microns [$box dx]] [microns [expr {$high - $low}]] $cells [expr {100 * $cells / $room}] \
      $spares [expr {$room - $cells}]]
  }
}

if {$misses} {
  puts "spare_cells: $misses misses on $stage"
  exit 1
}
puts "spare_cells: every unit has its spare cells in place on $stage"
