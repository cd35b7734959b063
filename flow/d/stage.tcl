# Stepping C's stage scripts, and release 2.2's metal-change steps, run here unchanged
# but for their first line, which sources stepping D's settings in place of stepping
# C's. flow/c and flow/c22 stay as releases 2.0 to 2.2 read them.
set stage_script [expr {[string match */* $::env(STAGE)] ? $::env(STAGE) : "flow/c/$::env(STAGE).tcl"}]
set file [open $stage_script]
set text [read $file]
close $file
if {![regsub {^source flow/c/settings.tcl\n} $text "source flow/d/settings.tcl\n" text]} {
  error "$stage_script does not begin by sourcing flow/c/settings.tcl"
}
eval $text
