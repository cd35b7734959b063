# STEPPING A, RELEASE 1.3
# The functional ECO starts from stepping A's routed database at release 1.2 and writes
# its own folder. The start's chain list names the chain heads.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/anteater_a12"}]
set start_chains [expr {[info exists ::env(ECO_CHAINS)] ? $::env(ECO_CHAINS) : "build/anteater_a12/scan_chains.txt"}]
set cone_file [expr {[info exists ::env(ECO_CONES)] ? $::env(ECO_CONES) : "build/anteater_a13/eco_cones.tcl"}]

# At most 0.5% of the instances may move.
set move_limit_percent 0.5

# The new cells start beside the late-sweep counter. Each added register joins the nearest
# clk_core flop whose clock leaf drives fewer than the fanout limit: it takes that leaf
# and goes ahead of that flop in its chain.
set register_anchor u_frame_ctrl.late_count_q\[0\]
set leaf_fanout_limit 8

# Delay cell for the hold endpoints that repair leaves short of the margin.
set hold_mend_cell sg13g2_dlygate4sd3_1
# The scan inputs behind the new registers are mended to 80 ps at the fast corner, which
# leaves room for stepping B's 20 ps of extra hold uncertainty and for routing.
set hold_mend_margin 0.08
# A new register's clock leaf is one of the early ones that drive clock gates, so the scan
# input after it gets a delay cell for hold at the fast corner, with room for stepping B.
set scan_hold_cell sg13g2_dlygate4sd3_1
# Setup is repaired to 0.15 ns on global-route estimates, and again to 0.15 ns on the
# routed layout extracted as sign-off extracts it.
set setup_margin 0.15
set routed_setup_margin 0.15
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
