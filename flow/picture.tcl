source flow/settings.tcl

# PICTURE_STAGE names the DEF to draw: place (the default) or final.
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $results/$stage.def

# The supply straps would hide the cells.
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/$stage.png
