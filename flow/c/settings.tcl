source flow/settings.tcl

# STEPPING C, RELEASE 2.0
# A full layout of its own from the main line's RTL, with stepping B's constraints.
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/anteater_c"}]
set sdc constraints/func_b.sdc
set sdc_hold_uncertainty 0.06      ;# as constraints/func_b.sdc sets it

# FLOORPLAN
# The outline follows from stepping C's own synthesis, as stepping A's did.
set die_area_limit 3600000.0

# The history and lane channels ran one or two Metal3 tracks over their reserve where
# they open toward the corridor, at 140 and 110 um. The band above the stacks had over
# 400 um to spare.
set north_channel 160.0
set south_channel 125.0

# PLACEMENT
# Half width of the soft blockage over each corridor-side channel mouth.
set mouth_depth 30.0

# CLOCK GATES
set clock_gate_cell sg13g2_slgcp_1

# CLOCK TREE
# Free sinks kept on ungated leaves of clk_core in each control unit, for registers
# that a later metal ECO adds. The tree is built with reserve sinks of the ECO
# register's own master on the root, beside the unit's registers, and they are taken
# out once it stands. Each unit gets half as many again as it needs, since a leaf that
# carries reserves of two units counts for one of them.
set free_sinks_required {u_frame_ctrl 16 u_gain_ctrl 8 u_flash_predictor 4 u_reg_bridge 8}
set reserve_share 1.5
set reserve_master sg13g2_sdfrbpq_1
set reserve_clock clk_core
set clock_fanout_limit 8

# TIMING REPAIR
# Hold is mended to 40 ps over the 60 ps uncertainty, and 100 ps more into the SRAMs.
set hold_margin 0.04
set sram_hold_margin 0.10

# ROUTING
# Detailed routing starts only where no gcell needs more tracks than it has, counted
# without the reserve of the layer adjustment, and with a setup miss that the ECO can
# mend. Gcells one track into the reserve stay, as in stepping A.
set route_track_overflow_limit 0
set route_setup_stop -0.15

# TRANSITION ON SIGN-OFF'S PARASITICS
# The routed layout is extracted as sign-off extracts it, and every pin over 0.80 ns is
# mended there. The specification's target for the 0.9 ns limit is 0.85 ns.
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set transition_margin 11
set transition_target 0.85

# ECO ON THE ROUTED LAYOUT
# Setup on the routed layout is mended to this slack on sign-off's parasitics, which
# read within 10 ps of sign-off's own timing.
set eco_setup_margin 0.05
# A routed layout that misses setup by more than this goes back to placement.
set eco_setup_limit -0.30
