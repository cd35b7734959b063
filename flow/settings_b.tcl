# STEPPING B
# The ECO starts from stepping A's routed database and writes its own folder.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/anteater"}]
set sdc constraints/func_b.sdc
set sdc_hold_uncertainty 0.06      ;# as constraints/func_b.sdc sets it

# Sign-off times the slow corner with 1.12 times the extracted RC, and repair works on
# global-route estimates. With a 15% margin one long net still read 0.933 ns at
# sign-off, so the repair aims 25% under the 0.9 ns limit.
set slew_margin 25
# Sign-off's fast-corner hold on the SRAM inputs read 30 ps below the flow's, so
# every endpoint is mended to 50 ps.
set hold_margin 0.05

# At most 2% of the instances may move.
set move_limit_percent 2.0
