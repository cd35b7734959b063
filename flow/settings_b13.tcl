# STEPPING B, RELEASE 1.3
# The ECO starts from stepping A's routed database at 1.3 and writes its own folder.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/anteater_a13"}]
set sdc constraints/func_b.sdc
set sdc_hold_uncertainty 0.06      ;# as constraints/func_b.sdc sets it

# The first repair works on global-route estimates and aims 25% under the 0.9 ns limit.
set slew_margin 25
# Sign-off's fast-corner hold on the SRAM inputs read 30 ps below the flow's, so
# every endpoint is mended to 50 ps.
set hold_margin 0.05

# At most 2% of the instances may move.
set move_limit_percent 2.0

# TRANSITION ON SIGN-OFF'S PARASITICS
# The routed layout is extracted as sign-off extracts it: the PDK's cut resistances, and
# the slow corner's capacitance scaled by 1.12. Every pin over 0.8 ns there is mended, and
# the target that the specification derives for stepping B is 0.85 ns.
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set signoff_slow_cap_scale 1.12
set transition_margin 11           ;# percent under the 0.9 ns limit, so 0.80 ns
set transition_target 0.85
