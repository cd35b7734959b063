source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

# INPUTS
# The tree's stage is timed on placement estimates, a routed stage on its extraction.
set stage [expr {[info exists ::env(FREE_SINKS_STAGE)] ? $::env(FREE_SINKS_STAGE) : "final"}]
if {[info exists ::env(FREE_SINKS_REQUIRED)]} {
  set free_sinks_required $::env(FREE_SINKS_REQUIRED)
}
read_db $results/$stage.odb
set ::clock_tree_built 1
# A later stepping names its own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
source $platform/setRC.tcl
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}
if {[info exists ::env(FREE_SINKS_AMEND)]} {
  source $::env(FREE_SINKS_AMEND)
}

set misses 0
proc verdict {ok what detail} {
  global misses
  puts "[expr {$ok ? "ok  " : "MISS"}]  $what: $detail"
  if {!$ok} {
    incr misses
  }
}

# FANOUT OF THE TREE
# Every net that a clock buffer, gate or port drives, at every level.
set widest 0
set widest_net ""
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet* [$net getName]] && [$net getSigType] ne "CLOCK"} continue
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
  if {$loads > $clock_fanout_limit} {
    incr over
  }
}
verdict [expr {$over == 0}] "tree fanout" "widest clock net $widest_net with $widest loads, $over nets over $clock_fanout_limit"

# FREE SINKS BY UNIT
# Sinks that a leaf can still take under the fanout limit, on ungated leaves of the
# clock whose sinks are mostly the unit's. Each leaf's mean sink arrival is set
# against the whole clock's register arrivals at the slow corner.
lassign [arrival_spread [clock_registers $reserve_clock] slow] clock_low clock_mean clock_high
puts [format "%s slow: register arrival %.3f to %.3f ns, mean %.3f" $reserve_clock $clock_low $clock_high $clock_mean]
puts [format "%-18s %6s %7s %6s %10s %10s" unit leaves sinks free earliest latest]
set free [dict create]
foreach leaf [clock_leaves] {
  lassign $leaf net port gated owner loads driver
  if {$port ne $reserve_clock || $gated || ![dict exists $free_sinks_required $owner] || $loads >= $clock_fanout_limit} continue
  set pins [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [get_pins "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] : [continue]}
  }]
  if {![llength $pins]} {
    set pins [get_pins "[string map {\\ \\\\} $driver]/X"]
  }
  lassign [arrival_spread $pins slow] low mean high
  dict lappend free $owner [list [expr {$clock_fanout_limit - $loads}] $loads $mean]
}
dict for {unit needed} $free_sinks_required {
  set leaves [expr {[dict exists $free $unit] ? [dict get $free $unit] : {}}]
  set count [tcl::mathop::+ 0 {*}[lmap leaf $leaves { lindex $leaf 0 }]]
  set sinks [tcl::mathop::+ 0 {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set inside 1
  set earliest -
  set latest -
  if {[llength $leaves]} {
    # A leaf of the clock's earliest or latest register has a mean equal to it, so
    # the comparison takes the unrounded times.
    set means [lmap leaf $leaves { lindex $leaf 2 }]
    set low [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    set inside [expr {$low >= $clock_low - 1e-6 && $high <= $clock_high + 1e-6}]
    set earliest [format %.3f $low]
    set latest [format %.3f $high]
  }
  puts [format "%-18s %6d %7d %6d %10s %10s" $unit [llength $leaves] $sinks $count $earliest $latest]
  verdict [expr {$count >= $needed && $inside}] "free sinks $unit" \
    "$count on [llength $leaves] ungated $reserve_clock leaves, at least $needed needed, within the clock's arrival range: [expr {$inside ? "yes" : "no"}]"
}

if {$misses} {
  puts "free_sinks: $misses misses on $stage"
  exit 1
}
puts "free_sinks: all units have their free sinks on $stage"
