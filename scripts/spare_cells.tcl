source flow/c/settings.tcl
source flow/c21/settings.tcl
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
set file [open $results/spare_cells.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign $line unit group name master x y
  dict set listed $name [list $unit $master $x $y]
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

lassign [arrival_spread [clock_registers $spare_clock] slow] clock_low clock_mean clock_high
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
foreach {unit groups flops_needed} $spare_units {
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
    if {$port ne $spare_clock || $gated} {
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

if {$misses} {
  puts "spare_cells: $misses misses on $stage"
  exit 1
}
puts "spare_cells: every unit has its spare cells in place on $stage"
