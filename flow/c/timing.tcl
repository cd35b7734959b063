# Unit of an instance: the first level of its flat name.
proc unit_of {inst} {
  lindex [split [string map {\\ ""} [$inst getName]] .] 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port above a clock net, and whether a clock gate lies on the way.
proc clock_source {net} {
  global clock_gate_cell
  set gated 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      set gated 1
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Clock leaves: nets of the tree whose loads are register clock pins, and those that the
# tree stage named after a unit. Each entry holds the net, its clock port, whether it is
# gated, the unit that owns it or most of its sinks, its load count and its driver's name.
proc clock_leaves {} {
  global clock_gate_cell
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && ![string match *_free_leaf_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
      lappend sinks $inst
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]]
    if {![regexp {^(.+)_free_leaf_\d+$} [$net getName] -> owner]} {
      if {![llength $sinks]} continue
      set count [dict create]
      foreach inst $sinks {
        dict incr count [unit_of $inst]
      }
      set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    }
    lassign [clock_source $net] port gated
    lappend leaves [list $net $port $gated $owner $loads [$driver getName]]
  }
  return $leaves
}

# Free sinks under the fanout limit on ungated leaves, by unit, for one clock.
proc free_sinks {clock} {
  global clock_fanout_limit
  set free [dict create]
  foreach leaf [clock_leaves] {
    lassign $leaf net port gated owner loads driver
    if {$port ne $clock || $gated} continue
    dict incr free $owner [expr {max(0, $clock_fanout_limit - $loads)}]
  }
  return $free
}

# Reserve sinks for a unit, spread along its ungated registers of the clock, or along
# its gated ones where it has none.
proc add_reserve_sinks {unit count clock} {
  global reserve_master clock_gate_cell
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set flops {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[unit_of $inst] ne $unit || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    lappend flops [list {*}[$inst getLocation] $inst]
  }
  set kind ungated
  if {![llength $flops]} {
    set kind gated
    foreach inst [$block getInsts] {
      if {[unit_of $inst] ne $unit || [$inst isBlock] || [$inst findITerm CLK] eq "NULL"} continue
      if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
      lappend flops [list {*}[$inst getLocation] $inst]
    }
  }
  if {![llength $flops]} {
    error "$unit has no register"
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set master [[ord::get_db] findMaster $reserve_master]
  set reserves {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $flops [expr {$index * [llength $flops] / $count}]] x y
    set reserve [odb::dbInst_create $block $master ${unit}_reserve_sink_$index]
    [$reserve findITerm CLK] connect $root
    $reserve setLocation $x $y
    $reserve setPlacementStatus PLACED
    lappend reserves $reserve
  }
  puts "reserve sinks: $count for $unit, beside its [llength $flops] $kind registers"
  return $reserves
}

# Registers that a clock net reaches through buffers and inverters.
proc registers_below {net} {
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL"} {
        lappend queue [$output getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

# Clock gates with the slack of their enable, setup at the slow corner and hold at the
# fast one, and the registers that each one clocks.
proc gate_enable_slacks {} {
  global clock_gate_cell
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set name [$inst getName]
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/GATE"]
    set sinks [registers_below [[$inst findITerm GCLK] getNet]]
    set figures {}
    foreach {scene side} {slow max fast min} {
      set paths [find_timing_paths -to $pin -path_delay $side -scene $scene -group_path_count 1]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    lappend rows [list $name [unit_of $inst] $sinks {*}$figures]
  }
  return $rows
}

# Takes the reserve sinks out. Each leaf that carried reserves is named after the unit
# with the most of them on it, and counts for that unit from then on.
proc remove_reserve_sinks {reserves} {
  set leaves [dict create]
  foreach reserve $reserves {
    set net [[$reserve findITerm CLK] getNet]
    regexp {^(.+)_reserve_sink_\d+$} [$reserve getName] -> unit
    if {$net eq "NULL"} continue
    set name [$net getName]
    set carried [expr {[dict exists $leaves $name units $unit] ? [dict get $leaves $name units $unit] : 0}]
    dict set leaves $name net $net
    dict set leaves $name units $unit [incr carried]
  }
  set index 0
  dict for {name entry} $leaves {
    set net [dict get $entry net]
    set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $entry units]] 0]
    $net rename ${owner}_free_leaf_$index
    incr index
  }
  foreach reserve $reserves {
    odb::dbInst_destroy $reserve
  }
}
