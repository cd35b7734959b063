source flow/settings.tcl

# Each view is written in a session of its own: a corner's timing view with only that
# corner's Liberty loaded, so no view takes another corner's delays, and each mode's
# constraints from a clean read. HANDOFF_VIEW is slow, fast or shift.
set view $::env(HANDOFF_VIEW)
set func_sdc [expr {[info exists ::env(HANDOFF_FUNC_SDC)] ? $::env(HANDOFF_FUNC_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(HANDOFF_SHIFT_SDC)] ? $::env(HANDOFF_SHIFT_SDC) : "constraints/shift.sdc"}]
set out $results/handoff
file mkdir $out

read_db $results/final.odb
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1

if {$view eq "shift"} {
  # SHIFT MODE
  read_sdc $shift_sdc
  write_sdc $out/anteater_shift.sdc
} else {
  # TIMING VIEW
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
  write_timing_model -library_name anteater_$corner $out/anteater_$corner.lib
}

# ABSTRACT AND FUNCTIONAL CONSTRAINTS
if {$view eq "slow"} {
  write_abstract_lef $out/anteater.lef
  write_sdc $out/anteater_func.sdc
}
