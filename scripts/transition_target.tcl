source flow/settings.tcl
source flow/settings_b13.tcl
source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS)
if {[info exists ::env(TRANSITION_TARGET)]} {
  set transition_target $::env(TRANSITION_TARGET)
}
set spef $::env(SPEF)
if {![file exists $spef]} { error "transition: $spef not found, run the sign-off command first" }
read_db $results/final.odb
set ::clock_tree_built 1
# A later stepping names its own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
read_spef $spef

# WORST TRANSITION
# The SPEF is sign-off's slow one, whose capacitance unit carries its scale. The report
# orders pins by slack, and a pin with a tighter limit of its own, such as an SRAM's
# clock, can come first with a low transition, so the largest transition of every pin
# is taken.
sta::with_output_to_variable report {report_check_types -max_slew -max_count 1000000 -digits 4}
set slew -1.0
foreach {all name limit value slack} [regexp -all -line -inline {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report] {
  if {$value > $slew} {
    set slew $value
    set pin $name
  }
}
if {$slew < 0} {
  error "transition: no transition in the report"
}
set margin [expr {$transition_target - $slew}]
puts [format "transition: worst %.4f ns at %s on %s, target %.3f ns, margin %.4f ns" $slew $pin [file tail $spef] \
  $transition_target $margin]
if {$margin < 0} {
  puts "TRANSITION FAIL"
  exit 1
}
puts "TRANSITION PASS"
