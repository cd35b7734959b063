# Stepping C's stage scripts run here unchanged but for their first line, which
# sources stepping D's settings in place of stepping C's. flow/c stays as releases 2.0
# to 2.2 read it.
set stage_script flow/c/$::env(STAGE).tcl
set file [open $stage_script]
set text [read $file]
close $file
if {![regsub {^source flow/c/settings.tcl\n} $text "source flow/d/settings.tcl\n" text]} {
  error "$stage_script does not begin by sourcing flow/c/settings.tcl"
}
eval $text
