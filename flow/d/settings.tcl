source flow/c/settings.tcl

# STEPPING D, RELEASE 3.0
# Stepping C's die, core, macros, pins and grid, with clk_core at 6.734 ns.
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/anteater_d"}]
set sdc constraints/func_d.sdc

# FLOORPLAN
# Stepping C's floorplan and grid, which release 2.0's clean build made and release 2.1
# and 2.2 keep.
set frame_def [expr {[info exists ::env(FRAME_DEF)] ? $::env(FRAME_DEF) : "build/anteater_c21/pdn.def"}]

# ROUTING
# Detailed routing starts only from a global route with no overflow.
set route_overflow_limit 0

# The spare group of each pass-through stage stands in the corridor's foot or head,
# which grows by its rows.
set corridor_spare_rows 4
