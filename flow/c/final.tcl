source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement

# SUPPLY PINS
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "final: $floating supply pins on no net"
if {$floating} {
  error "$floating supply pins on no net"
}

# CHECKS
check_antennas -report_file $results/final_antenna.rpt
drt::check_drc -output_file $results/final_drc.rpt

# The router's patches are written before extraction, which drops them.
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
