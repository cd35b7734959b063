# STEPPING A, RELEASE 1.1
# The functional ECO starts from release 1.0's routed database and writes its own folder.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/anteater"}]

# At most 0.5% of the instances may move.
set move_limit_percent 0.5
