source [file join [file dirname [info script]] shift.sdc]

# STEPPING B
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
