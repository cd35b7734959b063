# STEPPING A, RELEASE 1.2
# The functional ECO starts from stepping A's routed database at release 1.1 and writes
# its own folder. The start's chain list names the chain heads.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/anteater_a11"}]
set start_chains [expr {[info exists ::env(ECO_CHAINS)] ? $::env(ECO_CHAINS) : "build/anteater/scan_chains.txt"}]

# At most 0.5% of the instances may move.
set move_limit_percent 0.5

# The added register is placed beside the register that it works with, and joins the
# nearest clk_core flop whose clock leaf drives fewer than the fanout limit: it takes
# that leaf and goes ahead of that flop in its chain.
set register_anchor u_frame_ctrl.beside_q
set leaf_fanout_limit 8
