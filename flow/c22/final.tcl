source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl
source flow/eco_steps.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# CHECKS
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
dict for {unit count} [free_sinks $reserve_clock] {
  if {[dict exists $free_sinks_required $unit]} {
    puts "free sinks: $unit $count on ungated $reserve_clock leaves, [dict get $free_sinks_required $unit] needed"
  }
}

# TRANSITION ON SIGN-OFF'S PARASITICS
signoff_parasitics final
sta::with_output_to_variable report {report_check_types -max_slew -digits 4}
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report -> pin limit slew slack]} {
  error "final: no transition in the report"
}
puts [format "final: worst transition %.3f ns at %s on sign-off's parasitics, target %.3f ns" $slew $pin $transition_target]
if {$slew > $transition_target} {
  error [format "final: worst transition %.3f ns over the target of %.3f ns" $slew $transition_target]
}

# CHANGED PATHS
# The worst path through each changed net at the slow corner, setup and hold.
set in [open $results/changed_nets.txt]
set names [split [string trim [read $in]] \n]
close $in
foreach name $names {
  puts "changed path: $name"
  report_checks -path_delay max -through [get_nets $name] -fields {slew cap} -digits 3 -corner slow
  report_checks -path_delay min -through [get_nets $name] -fields {slew cap} -digits 3 -corner fast
}
