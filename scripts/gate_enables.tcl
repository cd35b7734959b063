source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

set floor [expr {[info exists ::env(GATE_SLACK_FLOOR)] ? $::env(GATE_SLACK_FLOOR) : 0.0}]
read_db $results/final.odb
set ::clock_tree_built 1
# A later stepping names its own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
read_spef $results/final.spef

# ENABLE PATHS
# The clock gating check at each gate's enable: setup at the slow corner, hold at the
# fast one. An enable that no path reaches is held constant and has no check.
set rows [lsort -real -index end [lmap row [gate_enable_slacks] {
  list {*}$row [expr {[lindex $row 3] eq "none" ? 1e9 : [lindex $row 3]}]
}]]
puts [format "%-50s %-18s %9s %9s %9s" gate unit registers setup hold]
set failing 0
set setups {}
set holds {}
foreach row $rows {
  lassign $row name unit registers setup hold
  set figures {}
  foreach slack [list $setup $hold] kind {setups holds} {
    if {$slack eq "none"} {
      lappend figures [format %9s none]
      continue
    }
    lappend $kind $slack
    lappend figures [format %9.3f $slack]
    if {$slack < $floor} {
      incr failing
    }
  }
  puts [format "%-50s %-18s %9d %s" [string map {\\ ""} $name] $unit $registers [join $figures " "]]
}
proc worst {slacks} {
  if {![llength $slacks]} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}
puts [format "gate_enables: %d gates, worst enable setup %s ns, worst hold %s ns, %d checks below %.3f ns" [llength $rows] \
  [worst $setups] [worst $holds] $failing $floor]
if {$failing} {
  exit 1
}
