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
# Detailed routing starts only from a global route with at most 20 gcells over by a
# track after repair, against stepping C's 120, and none over its tracks without the
# reserve. Stepping D's builds left 3 to 13, and the trials 1 to 60, at the passage
# between the lower gain macros, the gain channel's mouths and the east history
# macros' corner by the corridor. No reserve, density, soft blockage or round of
# spreading took them all away (run 65), and detailed routing ended clean on each.
# A trial route, whose only aim is to read the timing, may name the overflow that it
# accepts.
set route_overflow_limit [expr {[info exists ::env(TRIAL_OVERFLOW_LIMIT)] ? $::env(TRIAL_OVERFLOW_LIMIT) : 20}]

# Long nets lose 0.9 to 1.2 ns of setup between the tree's placement estimates and
# the route (runs 65 and 66), more than stepping C's route stage mends when it repairs
# only below -0.10 ns. Stepping D's repairs on the global route's parasitics whenever
# a path is under +0.3 ns, and to that margin.
set route_setup_limit 0.3

# The spare group of each pass-through stage stands in the corridor's foot or head,
# which grows by its rows.
set corridor_spare_rows 4

# TIMING REPAIR
# Hold is mended to 20 ps over the 60 ps uncertainty, and into the SRAMs to the
# uncertainty alone, not stepping C's 40 and 100 ps over it. Release 3.3's trial layouts
# read at least +0.086 ns of hold at sign-off's fast corner with 40 ps everywhere, and
# +0.062 ns (+0.070 ns on SRAM inputs) with these figures and 580 fewer hold buffers,
# which leaves room in the 54% area budget for release 3.3's history epochs and
# per-frame parameters.
set hold_margin 0.02
set sram_hold_margin 0.0

# SPARE CELLS
# Release 2.1's groups on clk_core, and groups of the same gate set on clk_fab by the
# register block and on clk_fs at the pass-through stages. Groups and flops by unit.
set spare_units_d {
  u_ahb_regs 2 9
  u_fs_pipe 2 6
}
set spare_unit_clocks {u_ahb_regs clk_fab u_fs_pipe clk_fs}

# One group at each pass-through stage, in the grown end of the corridor nearest to
# where the stage's flops land.
set spare_stages {u_fs_pipe {u_fs_pipe.in_* u_fs_pipe.out_*}}

# GLOBAL ROUTE
# At 6.734 ns the trial routes of RTL 2.2 overflowed by a track in up to sixteen
# gcells after repair, at the gain channel's mouths, in the passage between the two
# gain macros of a row and at the east history macros' corner by the corridor. With
# less kept back on Metal3 than stepping C's 0.4, and soft blockages at the gain
# channel's mouths, one to four were left. Release 3.2 also reads the history's word B
# into the sweep, and with 0.4 on Metal2 two of its trial layouts left gcells over
# their tracks by the history macros and at the corridor's foot, which the route stage
# refuses. With 0.25, the fewest of run 74's trials, none were.
set layer_adjustment {Metal2 0.25 Metal3 0.25 Metal4 0.15 Metal5 0.15}

# Half width of the soft blockages at the gain channel's mouths.
set gain_mouth_depth 30.0

# ECO NETS
# Release 3.4's layout only (commit 16a9584), read by flow/d/eco_nets.tcl, which release
# 3.5's build does not run. Sign-off's antenna check read 205 against the limit of 200 on
# Metal3 of an SRAM address net where the router's check read 191, and sign-off's
# extraction read a spare tie net open between its driver and its loads where LVS joins
# them (run 95). The eco stage put a diode beside the first net's SRAM pin and routed the
# second again.
set diode_nets {net5504}
set reroute_nets {u_gain_ctrl.spare_4_tielo_3_net}
