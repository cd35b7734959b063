source flow/settings.tcl

puts [join [list $tech_lef $cell_lef {*}$macro_lefs]]
