source [file join [file dirname [info script]] func.sdc]

# STEPPING B
# The long-life grade adds aging margin to hold and tightens the transition limit.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.9 [current_design]
