source flow/settings.tcl
source flow/corners.tcl
source flow/timing.tcl

# DESIGN
# CLOCK_STAGE names the stage's DEF: cts is timed on placement estimates, a routed
# stage on the parasitics that it extracted.
set stage $::env(CLOCK_STAGE)
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $results/$stage.def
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

# TREES
puts [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock [lsort [lmap found [all_clocks] { get_name $found }]] {
  set registers [clock_registers $clock]
  foreach scene {slow fast} {
    lassign [arrival_spread $registers $scene] low mean high
    puts [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $registers] $low $mean $high [expr {$high - $low}]]
  }
}

# SRAM OFFSET
# Mean macro clock pin arrival less the mean register arrival, so a lead is negative.
puts ""
puts [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner srams min mean max offset]
foreach clock [lsort [lmap found [all_clocks] { get_name $found }]] {
  set macros [macro_clock_pins $clock]
  if {![llength $macros]} continue
  set registers [clock_registers $clock]
  foreach scene {slow fast} {
    lassign [arrival_spread $macros $scene] low mean high
    lassign [arrival_spread $registers $scene] register_low register_mean register_high
    puts [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $macros] $low $mean $high [expr {$mean - $register_mean}]]
  }
}
