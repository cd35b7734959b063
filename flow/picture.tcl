source flow/settings.tcl

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $results/place.def

# The supply straps would hide the cells.
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/place.png
